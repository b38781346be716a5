Nyeri-LBR specification
=======================

Nyeri-LBR is the layered render-target broadcast router of a desktop GPU. It
sits between a graphics cluster's clip-and-cull unit and four raster setup
units. It accepts one primitive per core cycle, holds it in a 128-entry FIFO
and broadcasts it over credit links to the partitions that own the layers in
its layer mask. Layer n belongs to partition n mod 4. Each partition stores the
primitive body once, queues it for every local layer named in the mask, and for
each primitive-layer applies the layer's viewport scale and offset, snaps x and
y to signed 16.8 fixed point, tests the bounding box against the layer's
scissor and sends a 384-bit record to its setup unit. The GPU contains eight of
these blocks.

The block is built in ASAP7 on the approved cell view (the installed kit less
logic cells below unit drive, AND-OR and OR-AND cells with more than six
inputs, full-adder and majority cells, and every SLVT sequential cell and clock
gate). The core clock runs at 1.40 GHz at the SS corner (0.63 V, 100 C) with
OCV, and hold closes at FF as well.

The ports, formats, arithmetic and registers are given in the interface
specification. This document gives the structure, the budgets and the physical
plan.

Levels and size
---------------

=========== ================= =============== ============ ============ ========= ==============================
Level       Module            Instances       Logic cells  Placed cells Ceiling   Macros
=========== ================= =============== ============ ============ ========= ==============================
Top         ``nyeri_lbr``     1               16,600       33,176       56,000    4 ``fakeram7_64x256`` (FIFO)
Partition   ``lbr_partition`` 4 (``u_part0``  67,955 each  84,957 each  144,000   4 ``fakeram7_64x256`` (store)
                              north to
                              ``u_part3``
                              south)
Design                                        288,420      373,004                20
=========== ================= =============== ============ ============ ========= ==============================

Logic cells are the synthesized cells less buffers and tie cells (16,605 and
68,263 with them), as the sign-off runs of the release build of commit
e0ef373 count them. Placed cells are those of runs T30 and P22, without
taps, fill cells and macros, and the design's placed figure is derived from
them (33,176 + 4 x 84,957). The ceilings are the locked limits of the two
sign-off configurations, set at twice the plan's estimates.

The partition is hardened once and placed four times. Its size is set by the
parameter ``LANES`` (vertex lanes, 1 to 3, planned 3). ``LANES`` is fixed at
the first synthesis to the value whose cell count comes nearest the plan's
estimate of 72,000, which gave 2 (the run record *Partition sizing by vertex
lanes*), and the partition's identification register returns it, so that the
testbench takes the expected rate from the design itself.

Estimate and design
~~~~~~~~~~~~~~~~~~~

The plan estimated 28,000 cells for the top and 72,000 for each partition.
These are the statement of work's figures, and they sum to its total of about
316,000 placed cells, of which the top's is what is left after four
partitions. Neither document builds it up from the top's units. Apart from its
counters the top does no arithmetic. Its 16,600 logic cells are 6,277 flops on
the 448-bit geometry path, the 576-bit return bus and the status counters,
with one or two gates for each bit (table below). Its layout adds 16,571 cells
net, 8,952 of them hold buffers and 3,260 port buffers, which brings the
placed top of T30 to 33,176, 18% above the estimate. The partition's estimate
was for three lanes, which synthesize to 83,952 cells against 68,178 for two
in the sizing runs, about 16,000 cells a lane. With two lanes the partition
has 67,955 logic cells, 4,045 under the estimate, and P22 places 84,957,
11,248 of them hold buffers. The design's 288,420 logic cells are 27,580 under
316,000, of which the top accounts for 11,400 and the four partitions for
16,180.

============================== ====== ========== =============================================
Top unit                       Flops  Cells      Largest contents
============================== ====== ========== =============================================
``prim_fifo``                  3,210  7,528      four 448-bit prefetch entries and their head
                                                 select, 896 SRAM input flops, the 448-bit
                                                 write buffer
``pass_bus``                   1,152  2,886      two 576-bit stages, a reset gate for each
                                                 flop, an inverter at each output
``top_status``                 359    2,218      five 32-bit saturating counters, sixteen
                                                 8-bit layer counts, the read multiplexer
``geo_in``                     899    1,819      448-bit main and skid registers and their
                                                 multiplexer
``bcast``                      468    1,496      432-bit body register, inverters driving the
                                                 four links, credit counters
``ahb_slave``, ``cfg_bridge``  182    641        request and acknowledge handshake, held data
============================== ====== ========== =============================================

The flops are those of the synthesis report of the release build. Its netlist
is flat, so a cell is counted with the unit whose flops or outputs it drives,
by a trace of that netlist made once outside the flow, and a cell that feeds
several units is split evenly among them. The remaining 17 of the 16,605
cells are the reset synchronizers, the partition reset flop, two gates at
the ports, four buffers and a tie cell.

The shared wrappers in ``rtl/common`` (``lbr_clock_gate``, ``lbr_sync``,
``lbr_reset_sync``, ``lbr_sram_64x256``) are the only way to instantiate a
clock gate, a synchronizer, a reset synchronizer or an SRAM. The models in
``rtl/models`` are for simulation only.

Clocks, resets and modes
------------------------

============== ===================== ============================================
Name           Period                Domain
============== ===================== ============================================
``core_clk``   0.714 ns (1.40 GHz)   top core logic and every partition
``fab_clk``    1.111 ns (900 MHz)    AHB slave, fabric side of the bridge,
                                     pass-through bus
``core_rst_n`` active low            core domain
``fab_rst_n``  active low            fabric domain
============== ===================== ============================================

The two clocks are asynchronous. Every signal that crosses between them goes
through ``lbr_sync`` or is held stable by the bridge's request and acknowledge
handshake while it is sampled.

Each reset pin goes through its own ``lbr_reset_sync`` in its own domain, which
synchronizes both assertion and release. Every flop with a reset uses the
synchronized reset synchronously (no ASAP7 scan flop has an asynchronous
reset), and datapath registers qualified by a valid bit have no reset. Every
clock gate is held open while its domain is in reset (``enable = stage_enable |
~rst_n``), so one edge of the synchronized reset clears every valid bit whatever
the stall state. The handshake outputs (``geo_ready``, ``setN_valid``,
``bc_credit``, ``ahb_hreadyout``) come from flops cleared by the synchronized
reset (``geo_ready`` and the AHB outputs are also ANDed with the synchronized
reset flop itself, so they fall one edge earlier), and they change only at
clock edges. The partition's ``rst_n`` comes from a flop of the top's
synchronized core reset, so it is a synchronous input at the partition. The
partition registers it once more because it arrives late and reaches every
unit, so a partition enters and leaves reset two core cycles after the top.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset pin must be held low for at least 16 core_clk cycles and at least 16
fab_clk cycles (17.8 ns at the nominal clocks), whether it is asserted alone or
together with the other. The length covers the longest chain that a core reset
must clear:

=========================================================== ================
Step                                                        Time (nominal)
=========================================================== ================
two synchronizer stages and the two partition reset flops   4 core cycles
partition configuration latency (one request in flight)     2 core cycles
core-in-reset flag into the fabric domain (two stages,      3 fab cycles
one cycle of phase)
abort of a waiting access, request dropped                  1 fab cycle
request drop seen by the core side (two stages and phase)   3 core cycles
Total                                                       9 core and 4 fab
                                                            cycles (10.9 ns)
=========================================================== ================

A fabric reset needs the mirror image of the same chain. Sixteen cycles of the
slower clock (17.8 ns) cover the sum with about 64% margin. The rule is given in
cycles of both clocks so that it still holds when one clock runs slower than
nominal.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone, while fab_clk and AHB keep running, clears all core state:
the FIFO is empty, every credit counter returns to 6, the partitions are empty,
the per-layer state returns to its reset values and every counter is 0. A flag
that the core domain is in reset crosses into the fabric domain through
``lbr_sync``. While it is set, every AHB transfer gets an ERROR response, and an
access still waiting for the core side ends with ERROR, within the bound that
the interface specification gives in section Core reset alone. The
pass-through bus keeps running.

A fabric reset alone, while the core keeps running and traffic flows, clears
the AHB slave, the fabric side of the bridge and the pass-through registers. A
synchronized copy of the fabric reset clears the core side of the bridge, so
that no half-finished handshake is taken for a new request. Geometry traffic is
not disturbed. On leaving a fabric reset the slave starts with an ERROR
response so that an interrupted data phase fails visibly.

The cycle-exact behaviour of both resets at the ports is given in the interface
specification, section Resets.

Modes
~~~~~

===== ============= ============== ==============================================
Mode  ``scan_en``   ``test_mode``  Clocks
===== ============= ============== ==============================================
func  0             0              core_clk 0.714 ns, fab_clk 1.111 ns
shift 1             1              both 10 ns, each on its own pin
===== ============= ============== ==============================================

In shift mode the reset synchronizers pass the raw reset pins, and the tester
holds both reset pins high while the chains shift.

Data flow
---------

A primitive enters on the geometry port through a two-entry skid buffer and
is written to the FIFO. At the FIFO head the broadcast unit decodes the layer
mask into target partitions and sends the body to all of them in one cycle,
which requires a credit on every target link. The head leaves the FIFO only in
that cycle, so the FIFO never reorders and a primitive waits at the head until
every target has credit (head-of-line wait). A primitive whose mask is zero has
no target, and it is released at the head without a send.

In a partition the body lands in a six-slot landing buffer and is written once
into the store, and its entry number is pushed into the queue of every local
layer that the mask names. Each cycle the pick chooses one layer with a
non-empty queue, reads the entry at the head of that queue and registers the
layer's eight state words with the pick. The store entry is released when the
read for its last pending layer has been captured. The datapath transforms the
three vertices, snaps x and y, forms the bounding box and drops the
primitive-layer if the box lies wholly outside the scissor. Surviving records
leave through a two-entry output buffer.

A stalled setup port fills the partition pipeline, then the read buffer, so
that no picks are made. The store and then the landing buffer fill, the link's
credits stop and the FIFO head waits. A partition retires one primitive-layer
per ``ceil(3 / LANES)`` cycles, so k layers landing in one partition limit the
input to one primitive every ``k * ceil(3 / LANES)`` cycles.

Top units
---------

============== =================================================================
Unit           Function
============== =================================================================
``geo_in``     registered ``geo_ready``, two-entry skid buffer; ``geo_ready`` is
               0 while in reset
``prim_fifo``  128 x 448 bits in two banks (bank 0 holds even entries, bank 1 odd
               entries), each bank two ``lbr_sram_64x256`` side by side (256 and
               192 bits used of 512), one-entry write buffer, four-entry flop
               prefetch buffer
``bcast``      mask decode, per-partition credit counters (reset value 6), one
               shared body register to all four links with a valid per link
``ahb_slave``  AHB-Lite slave in the fabric domain
``cfg_bridge`` request and acknowledge handshake with held data into the core
               domain; core-side master to the top registers and the partitions'
               configuration ports
``pass_bus``   two fab_clk register stages for the 576-bit return bus
``top_status`` FIFO_STALLS, CREDIT_STALLS_p and LAYER_BUSY (16 per-layer counts
               of primitives held at the top, raised at acceptance and lowered at
               release)
``nyeri_lbr``  reset synchronizers, partition reset register, ``u_part0`` to
               ``u_part3``, scan port wiring
============== =================================================================

FIFO
~~~~

Entries alternate between the banks, so consecutive writes and consecutive
reads use alternate banks. Each cycle allows one write and one read. A write
that meets a read in the same bank is held in the write buffer and written in
the next cycle, when the read has moved to the other bank. In steady state at
one primitive per cycle the write buffer stays occupied and never overflows,
and writes reach the SRAM in acceptance order. An entry is read only after its
own SRAM write, so the write buffer needs no bypass.

Every SRAM read is captured into the prefetch buffer at the next edge without
condition, and a read is issued only when the buffer has room, counting reads
in flight. The room check uses the occupancy held in flops at the start of the
cycle. A read holds its slot for four cycles (issue, SRAM cycle, capture,
dequeue to the broadcast register), so a buffer of B entries allows B reads
per four cycles. Four entries give one read per cycle. The FIFO is full at
128 entries written and not yet released at the head, which is what FIFO_LEVEL
counts.

Partition units and pipeline
----------------------------

====== ================ ===============================================================
Stage  Unit             Work
====== ================ ===============================================================
1      ``land``         six-slot landing buffer, in arrival order
2      ``store``        write into the bank not read in that cycle; two free lists of
                        64 entries; per-entry count of pending layers
2      ``layer_queues`` four in-order queues of 128 7-bit entry numbers
P1     ``pick``         round robin among local layers with a non-empty queue; one
                        store read per cycle when the read buffer has room, counting
                        reads in flight; the layer's eight state words registered
                        with the pick
P2     ``store``        SRAM read
P3     ``read_sel``     bank select into a four-entry read buffer that captures every
                        read at the next edge without condition; entry released when
                        its last layer's data is captured
P4-P6  ``fp_mul``       24 x 24 mantissa multiply in three stages, compressor tree of
                        XOR, AOI and OAI cells, rounding
P7-P9  ``fp_add``       alignment, addition, normalization with rounding
P10    ``snap``         x and y to signed 16.8 with saturation
P11    ``bbox``         minimum and maximum over the three vertices
P12    ``scissor``      comparison and drop
P13    ``out_buf``      two-entry skid buffer on the setup port
====== ================ ===============================================================

With ``LANES`` = L a primitive-layer passes the datapath in ``ceil(3 / L)``
beats, a pick is made at most once every ``ceil(3 / L)`` cycles, and the record
is reassembled before ``out_buf``. The approved view has no full-adder or
majority cell, so the multiplier's compressors are built from XOR, AOI and OAI
cells.

Store
~~~~~

The store holds 128 entries of 432 bits in two banks of 64 entries. Each bank
is two macros side by side (256 and 176 bits used of 512), and the bank is bit
6 of the entry number. The store takes at most one write and one read per
cycle. The pick is made first in a cycle, and the landing buffer's write then
goes to the other bank. When no read is issued the write goes to the bank with
more free entries, bank 0 on a tie. If the chosen bank has no free entry the
body waits in the landing buffer, and its slot and credit are held.

Each entry has a count of pending layers (0 to 4), set to the number of layers
in its local mask when it is written and lowered by one each time a read of the
entry is captured in the read buffer. The entry returns to its bank's free list
when the count reaches 0, that is, when the read for its last layer has been
captured. It is never released at a pick, because the SRAM row must hold its
data until the read data has been captured.

An entry number is pushed into the layer queues no earlier than the cycle in
which its write is decided. Its first read then samples the SRAM at least one
edge after the write, so a pick never needs a bypass from the landing buffer.

Pick and read buffer
~~~~~~~~~~~~~~~~~~~~

The pick chooses round robin among the local layers with a non-empty queue,
starting after the layer picked last. It issues a read only if the read buffer
has room, counting reads in flight, with the occupancy taken from flops at the
start of the cycle (a slot freed in a cycle is not reused in the same cycle).
A read holds its slot from the pick (P1) through the SRAM cycle (P2) and the
capture (P3) to the cycle in which it leaves the buffer for P4, four cycles in
all, so the four-entry buffer allows one pick per cycle while the pipeline
advances. LAYER_STALLS_k counts the cycles in which layer k's queue is
non-empty and no pick is made for want of room.

The pick registers the picked layer's eight state words and carries them down
the pipeline with the read. A configuration write therefore never waits for
the pipeline, and the state used for a primitive-layer is the state held in
its pick cycle.

Pipeline advance
~~~~~~~~~~~~~~~~

The SRAM and the read buffer never stall. From the read buffer on, the
pipeline advances, through its clock gates, while the output buffer has room
for what the last stage holds, which is computed from the output buffer's own
flops. ``set_ready`` only pops the output buffer, so a setup unit that raises
``set_ready`` only after it sees ``set_valid`` cannot deadlock the partition.

Memories
--------

Every SRAM is one ``fakeram7_64x256`` (64 words of 256 bits, one port, 33.25 x
46.8 um, pins on one vertical edge on M4) behind ``lbr_sram_64x256``. Read data
appears after the edge that samples the address and is valid only until the
next edge of that macro: a write returns the row's old data and an edge with
``chip_enable`` low makes the output unknown. A read that is not captured at
the next edge is therefore lost, and if the capturing register were gated by a
stall a later write or idle edge would hand it another primitive's data or X.
Every read of the FIFO and of the store is captured at the next edge without
condition, into the prefetch buffer or the read buffer, and the room for it is
reserved when the read is issued.

The kit ships a typical-corner Liberty view of the macro only. Its arcs carry a
10% derate at SS, and every figure that rests on them is an estimate. The
macro's 50 ps hold applies at every corner, and the approved view has no delay
cell, so every SRAM input is driven straight from a flop placed in the pin
channel, with hold buffers and no logic between flop and macro pin. Each
SRAM clock pin hangs on the register tree, clocked ahead of the flops that
launch into it so that its inputs need fewer hold buffers (section
Clocking).

Configuration and ordering rules
--------------------------------

The AHB slave carries each valid access to the core domain over the bridge and
inserts wait states until the core side acknowledges. The core-side master
performs one access at a time, either on a top register or on one partition's
configuration port, which answers at a fixed latency of two cycles.

A primitive-layer uses the layer state held in the cycle of its pick. To change
a viewport safely, software stops geometry for the layer, waits until
LAYER_BUSY bit n reads 0, writes the words and resumes. LAYER_BUSY combines the
top's per-layer counts and link valids, registered once more, with each
partition's registered BUSY bits, so that a primitive in transit between the
two is never missed.

Within one layer, records leave in the order the primitives were accepted.
Across the layers of one partition and across partitions the order is free.
The exact rules are in the interface specification, sections Ordering and
Requests that meet.

Scan and clock gating
---------------------

Flip-flops are replaced by ``SDFH`` scan flops after the floorplan and stitched
by location after the first global placement. Chains never mix clocks. The top
has three core chains (``scan_in[2:0]``) and one fabric chain (``scan_in[3]``),
and each partition has eight core chains on ``scan_in[4+8p+7:4+8p]``.
Synchronizer and reset-synchronizer flops stay out of the chains, and so do
the spare flops (section Floorplan), which are plain flops with clock and
data tied low. Scan ports are declared in the RTL with outputs tied low and
are connected by scan insertion.

A clock's flops are cut into bands of equal count from south to north, and
the bands take that clock's chains in the order of their ports along the
west edge. Each chain runs east through the lower half of its band and back
west through the upper half. Within a half band the flops are taken in
columns 20 um wide, and within a column the flops on one clock net follow
each other, so that a shift path mostly stays under one clock gate.
Neighbours under different gates have branches that part near the root, and
in P22, whose chains followed location alone, the shift paths took 5,639 of
the partition's 11,248 hold buffers. Each chain starts on the ungated flop
(one on the clock port's own net) nearest its ``scan_in`` port and ends on
the ungated flop nearest its ``scan_out`` port, where its half band has
one. A first flop behind a late clock gate needs hold buffers on its scan
input, and in a partition these take the setup room that the top's wire to
the ``scan_in`` pin needs.

Clock gates are ``ICGx*`` cells (not SLVT) behind
``lbr_clock_gate``, with the test enable on ``scan_en`` and the enable forced
on while the domain is in reset.

``scan_en`` reaches every scan flop and clock gate through a buffer tree that
the placement stage builds once the chains are stitched, after taking out the
buffers that the timing-driven placement had put on the net. The tree is
grown from its root outwards: a buffer takes a group of pins and splits it
by location into compact groups, each with a buffer at its centre, until a
group fits one leaf buffer of at most 32 pins. A buffer that would stand
more than 80 um of wire from its driver is reached through repeaters 80 um
apart. Every buffer and net of the tree is kept from later repair, since the
functional mode, in which the enable is constant, would otherwise take the
tree apart for area and rebuild it as long chains.

In shift mode the enable's bound of one core period (714 ps from the top's
pin to every flop and clock gate) is shared between the levels: 244 ps from
the top's pin to each partition's ``scan_en`` pin, and 470 ps from there to
every flop of the partition.

* The top's pin stands on M6 midway between the four partitions' pins, a
  ``BUFx16f`` at the pin drives the tree, and a chain of ``BUFx12f``
  repeaters runs from it north and south past each partition's pin, with a
  buffer beside the pin. The top's own registers hang on a tree of four-way
  groups of ``BUFx12f`` with ``BUFx6f`` leaves.
* In the partition a ``BUFx16f`` at the pin starts a trunk of ``BUFx12f``
  along the partition's middle, a buffer every 80 um. Each 80 um slice of
  the partition takes its own tree from its node of the trunk, in groups of
  eight, with ``BUFx10`` leaves.
* At both levels the nets between buffers of the tree are routed in the
  clock nets' layers (M4 and up), whose wires are about half as resistive as
  the lowest signal layers'. The nets into the flops stay with the signals.

Floorplan
---------

The die is square. The four partitions are stacked north to south, ``u_part0``
north, with their west edges against a top column along the die's west edge and
their east edges against a top strip along the east edge.

=========================== =====================================================
Region                      Contents
=========================== =====================================================
west column, about 45 um    geometry pins and input register, the four FIFO SRAMs
                            stacked at mid-height with their pins facing the
                            logic, the broadcast register at mid-height, the AHB
                            slave and bridge at the north end, reset
                            synchronizers, top scan chains
middle strip, about 9 rows  both pass-through register stages and their port
                            buffers, between ``u_part1`` and ``u_part2``
east strip, a few um        a buffer for every setup-port bit
=========================== =====================================================

In each partition the store SRAMs stand in a row along the south edge of the
western half, in pairs whose pin edges face a shared logic channel of about 12
um, and the datapath runs east from them to the setup pins on the east edge.
The link and configuration pins are on the west edge, and the ``core_clk`` pin
is at the middle of the west edge.

At both levels a ``BUFx12f`` clock buffer stands beside each SRAM's clock
pin (``*_clock_pin_buffer``), placed by the clock-tree stage, so that the
pin sees a sharp edge and not the end of a long wire. It is driven by a copy
of a tree buffer further up the tree (section Clocking).

The return bus enters on the north edge over ``u_part0`` and ``u_part1``, runs
south on M7 over them to the middle strip, and leaves on M7 over ``u_part2``
and ``u_part3`` to the south edge. Partitions route on M1 to M6 and leave M7 to
the top. The top routes on M1 to M7, and M8 and M9 carry power. Channels
between partitions are 2 um wide and hold no cells.

Every row segment shorter than 14 um beside a macro (the strip beside the FIFO
SRAMs, the middle and east strips and the SRAM pin channels) gets tap cells
from the floorplan script, because the stock tap insertion skips such rows and
the 30 um tap rule still applies there.

Each level carries a lattice of spare cells for metal-only changes. At each
lattice point a group of six spare cells stands side by side in one row with
a tie cell: ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and
``DFFHQNx1``, all RVT, and a ``TIELOx1``. Every input of a spare cell, the
flop's clock included, is tied low by its group's tie cell. The lattice is
centred on the core. A point whose group would come within the clearance of
a macro is left out rather than moved, so the groups keep one pitch and none
stands in an SRAM pin channel, whose rows the hold buffers fill. The spares
are then legalized with every other cell held in place. The stage stops if
the lattice does not hold the count below or if a spare ends more than two
pitches from its point. The gates, the tie cells and the tie nets are kept
from optimization. The flops are not, since a kept flop stops the tree
builder (the design review, section Release 1.1 clock plan review, CR-4).

=============================== ============================ ============================
Lattice                         Partition                    Top
=============================== ============================ ============================
pitch, x by y                   16 by 16 um                  36 by 30 um
clearance                       12 um from the store SRAMs   6 um from the FIFO SRAMs
                                                             and the partitions
spare cells                     402 in 67 groups             168 in 28 groups
placed by                       the ECO stage, in its last   the clock-tree stage, after
                                round, on the repaired and   the tree and its repair
                                routed layout
=============================== ============================ ============================

The partition's lattice waits for the routed layout because its cells change
the routes at the SRAM pin edges. Placed after the clock tree (P26, P27) or
in the ECO stage's first round (P31c, P31d), it kept the ECO stage's routing
there from converging, and placed last it routed with no marker (P29, P30),
as the run record *Clock plan and hold recovery (P23 to P31, T31 to T37)*
gives. In release 1.1 the partition places
402 spare cells and 67 tie cells, none more than 3.40 um from its lattice point,
and the top
168 and 28, none more than 1.67 um from its point (P40 and T45).

Pins
~~~~

=========== ===================================================================
Edge        Pins
=========== ===================================================================
west        ``core_clk``, ``core_rst_n``, geometry port, scan
north       ``fab_clk``, ``fab_rst_n``, AHB-Lite, ``mfn_data``
east        setup ports 0 to 3
south       ``mfs_data``
=========== ===================================================================

The east edge carries 1,552 setup-port pins, one pin per 0.24 um of the
planned 370 um edge,
which the M4 and M6 track pitches (48 and 64 nm) hold with room to spare.
Every west and north port that has a load meets a buffer of its own, placed
as a ``BUFx6f`` at the pin, which repair may not remove, so that the port's
load and drive are those of one cell. The ECO stage may resize it for setup
or hold. In T30, as in T29, the 448 ``geo_data`` inputs meet 140
``BUFx6f``, 68 ``BUFx4`` and 240 ``BUFx2`` buffers, one each.

Clocking
--------

The core tree starts at the ``core_clk`` pin on the west edge and serves the
west column, the east strip and the four partition clock pins. It delivers the
clock to each partition pin early by the partition's insertion delay, taken
from the partition's timing model, so that the partition's flops line up with
the top's flops. Without this the setup-port paths, whose budget counts from
the top's mean register arrival, would lose the partition's tree latency
(about 250 to 300 ps in the plan, 332.7 ps at SS in P22's sign-off run) from a
333 ps window. Flat timing across the levels checks the alignment at SS and
FF. Each SRAM clock pin hangs on the register tree of its level, clocked
ahead of the flops that launch into it.

The partition's tree is built from its ``core_clk`` pin with LVT ``BUFx12f``
buffers, in sink clusters of 40 and with a skew limit of 40 ps. Clusters of
40 keep the leaf slew under 50 ps, against the 60 ps that sign-off allows at
clock pins, and gave 715 tree buffers in place of 895 in the trials. At a
skew limit of 25 ps the builder pads every branch for the skew that it
expects routing to add, which cost two levels of the tree, so the routed
spread is held by the ECO stage instead. After its repair rounds that stage
moves tree cells to a faster or slower threshold voltage, one at a time from
the root down, while the spread is over 25 ps and shrinks. A cell moves only
where each of its registers lies at least 6 ps inside the spread, and a swap
stands only if setup against the committed port budgets stays met or no
worse than before and hold keeps the ECO stage's 6 ps where it had it. The
swaps keep every footprint, so the routed wires stand. The first pass
balances the late arrivals at SS. Threshold voltages scale apart between
the corners, so a second pass balances the early arrivals at FF, and a swap
there stands only if the spread at SS stays within 25 ps or no wider than
the first pass left it. The routed tree spreads over 66 to 70 ps at SS
before the balance, its latest registers being the store's write-data
registers in the SRAM pin channels, and the balance mostly slows the
earlier branches, so the mean register arrival comes out near release
1.0's (the run record *Closing release 1.1 (P32 to P40, T38 to T45)*).

The broadcast inputs (``bc_valid``, ``bc_body``, ``bc_layers``) have a
minimum delay of 0 from the mean register arrival, and the landing registers
that capture them sit behind clock gates that the tree reaches late. In P22
the landing registers of ``bc_body`` took 2,050 hold buffers. Once the tree
stands, the clock-tree stage takes the clock gates of these registers off
the tree one buffer higher. A whole level leads by 35 to 49 ps and would
spread the tree over its limit (P25), so one buffer goes back in front of a
gate where that brings the gate's lead over its place in the built tree
nearer 12 ps at SS. The buffer is the best of ``BUFx12f`` and ``BUFx6f`` in
SLVT and ``BUFx12f`` and ``BUFx4f`` in LVT, and a lead more than 5 ps over
12 ps counts as a miss. The lead comes out of the inputs' setup budget, and
at 25 ps the top's paths into ``bc_body`` missed setup by up to 11.4 ps
(T37b). In release 1.1 the landing gates lead by
11.6 ps (slot 0) and 1.5 to 4.8 ps (slots 1 to 5) on the clock-tree stage's placement estimate (P40).

Each store SRAM is clocked 20 ps at FF ahead of the earliest flop that
launches into it, against the macro's fixed 50 ps hold. Its clock comes from
a copy of the leaf buffer of its chip-enable flop, fed from that buffer's
input. The copy moves up the tree one buffer at a time, and stands beside
the buffer that it copies, until the SRAM leads by 20 ps or the next cell up
is no tree buffer. It drives the wire to the buffer beside the SRAM's clock
pin (section Floorplan). An SRAM whose chip-enable flop hung straight on a
clock gate's net would be put on that net, with neither copy nor pin buffer,
and the clock-tree stage's log names it. The write paths have time to spare
for the lead. In P22 each SRAM clock pin came about 30 ps after the
write-data registers, and the SRAM inputs took 2,737 hold buffers. In
release 1.1 the store SRAMs lead by
21.9 to 37.4 ps on the clock-tree stage's estimate (P40).

In the layout a buffer beside the top's ``core_clk`` pin
(``core_clk_partition_root``) drives the four partition pins through a small
balanced tree of their own, built apart from the top's register tree. The
top's tree (LVT ``BUFx12f`` buffers, clusters of 32, skew limit 25 ps) hangs
on the same buffer's net, behind a delay line of buffers that stand side by
side at its root, common to every top flop. The partitions' set outputs and
the top's flops thus share the port and that buffer. The line's length sets
the mean arrival at the top's flops equal to the partitions' pin arrival
plus the partition's mean register clock arrival behind its pin, which the
partition's views carry for pin slews of 20 to 80 ps.

The clock-tree stage sets the line by whole stages, first on the placement
estimate and then on global routes of the partitions' tree, and the
global-route stage sets it again on its own routes. The global routes put
the partitions' flops later than extraction of the routed top does (in T34,
581.8 ps at the clock-tree stage and 567.4 ps at global route against
513.0 ps in the ECO stage), so both stages take 55 ps off the partitions' arrival
(``partition_estimate_error``). Hold is then repaired before routing against
the clock that the ECO stage will level on the extracted wires. In T30,
without this correction, both stages repaired hold against a partition clock
about 50 ps later than the extracted one, and the partitions' set outputs
took 2,479 hold buffers. On the views of release 1.1's partition the
estimate came out 33 ps late, so the correction overshot by 22 ps, and the
global-route stage set 10 stages where the ECO stage set 13 (T45). The ECO
stage sets the line again on the extracted
wires, to within half a stage, and then moves its stages to a faster or
slower threshold voltage until the top's flops lie within 4 ps of the
partitions' flops. In release 1.1 the line has
13 stages (16 in T30), and the ECO stage's
log puts the top's flops at
516.0 ps and the partitions'
at 515.3 ps (T45). These
arrivals rest on the partition's views and are estimates, which flat timing
checks.

The geometry inputs (``geo_valid``, ``geo_data``) also have a minimum delay
of 0 from the mean register arrival, and in T30 they took 3,678 hold buffers
against registers about 45 ps behind the reference register. The clock gates
of their registers are taken one level higher and given a lead buffer as in
the partition, so that they lead by about 20 ps at SS, inside the clock
report's 35.7 ps window for port registers. In release 1.1 they lead by
10.1 and 8.4 ps on the clock-tree stage's estimate (T45).

Each FIFO SRAM is clocked 25 ps at FF ahead of the earliest flop that
launches into it, through a copy of a tree buffer as in the partition, and
the copy drives the buffer beside the SRAM's clock pin. In T30 the copy
drove the pin itself, and the pin of ``u_fifo.u_odd_low``, whose copy stood
far up the tree, read 220.9 ps of slew at SS over about 240 um of wire. The
clock report limits the slew at every SRAM clock pin to 80 ps.

The ECO stage balances the top's routed trees as it does the partition's,
at SS and then at FF, and holds each clock's spread within 30 ps at both
corners, against the clock report's 35.7 ps for ``core_clk``. The aim is
wider than the partition's 25 ps because the geometry registers lead the
rest of the tree by about 20 ps on purpose.

The fabric tree starts at the ``fab_clk`` pin on the north edge and serves the
north end of the column (AHB slave and bridge) and the middle strip.

Release 1.1 against release 1.0 (P22, T30):

========= ================================= ============== ================================================
Level     Figure                            Release 1.0    Release 1.1
========= ================================= ============== ================================================
partition mean register arrival, SS         329.3 ps       309.6 ps
partition spread, SS and FF                 25.5, 24.2 ps  23.2, 27.2 ps
partition hold buffers                      11,248         5,882
partition largest SRAM clock-pin slew, SS   29.6 ps        26.4 ps
partition clock network power, TT           11.35 mW       10.02 mW
top       mean register arrival, SS         491.1 ps       472.1 ps
top       spread, SS and FF                 20.7, 13.0 ps  27.5, 20.7 ps
top       hold buffers                      8,952          3,570
top       largest SRAM clock-pin slew, SS   220.9 ps       27.4 ps
top       clock network power, TT           4.69 mW        4.67 mW
========= ================================= ============== ================================================

Arrivals and spreads are those of ``core_clk``. The release 1.0 figures are
those of the clock report (the integration notes, section Spread), the hold
trace, the SRAM clock-pin slews and the power split of P22 and T30 (the run
record *Hold buffers, power and SRAM clocks of release 1.0 (P22, T30)*). The
release 1.1 figures come from
the same checks on P40 and T45, the release 1.1 build of commit 12c4ef9 (the run record *Release 1.1 build*).

Power grid
----------

The partition grid uses the standard-cell rails, M5 straps that also reach the
SRAMs' M4 power pins, and M6 straps that are the partition's power pins. The
top grid has M7 straps down to those pins and an M8 and M9 mesh fed from a bump
array modelled as source areas on M9.

The static drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between the
levels because their drops add: 1% (6.3 mV) inside a partition and 2% (12.6
mV) at the top. Each SRAM is taken at 2.5 mW (about 4.0 mA at 0.63 V), 50 mW
for the 20 macros, which is an estimate since the macro has no power model.
Every static drop figure rests on that assumption and is an estimate too.

A partition's current enters its M6 straps through its M5 straps all along
their length. The sign-off drop analysis takes a block's current in at the
middle of each shape of its supply pins, so the partition's abstract gives
each M6 strap as 30 pieces, cut midway between the top's M7 straps (10.8 um
pitch, cuts at partition x = 9.154 + k x 10.8 um) and overlapping by 0.1 um
at each cut. The top's analysis then takes the current in along the straps,
where the M7 vias land. The top's power grid stage fails if an M7 strap
crosses a cut. T30's sign-off reads 0.86% on VDD and 1.27% on VSS at the
top, and with P22's 0.22% and 0.26% the rails come to 1.08% and 1.53%
against 3%. ``make ir-spread``, the project's own analysis with each piece
cut again at the M5 strap pitch, reads 1.31% and 0.98% on T30 as a second
check.

Sizes and margins
-----------------

The outline and die sections give the plan's derivations, made before the
first synthesis, and then the figures that the synthesis and layout runs
gave, each with its run.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is ``(cell area + 6,224 um2) / 0.63``, where 6,224 um2 is the four
store macros (4 x 33.25 x 46.8 um) and the cell area comes from the first
synthesis, counting scan flops. The plan took about 12,500 scan flops at
0.3645 um2 (``SDFHx1``), 4,556 um2, and nine 24-bit multipliers of about
2,860 um2. The synthesis of the release build holds 19,212 flops and two
lanes of multipliers, and its figures give the outline in section RTL freeze
and outlines.

============================= ============== ======================
Planned case                  Cell area      Outline at 63%
============================= ============== ======================
estimate before scan          10,500 um2     26,600 um2
with scan flops counted       12,000 um2     29,000 um2 (323 x 90 um)
============================= ============== ======================

The row of four macros with two pin channels needs 4 x 33.25 + 2 x 12 = 157 um,
which fits the western half (161 um) of a 323 um partition, and the 46.8 um
macro height leaves 43 um of rows above it.

Die
~~~

================================================ ===========
North to south                                   Height
================================================ ===========
four partitions                                  360.0 um
two channels (``u_part0``/``u_part1``,           4.0 um
``u_part2``/``u_part3``)
middle strip, 9 rows of 0.27 um, with a 2 um     6.4 um
channel on each side
total                                            370.4 um
================================================ ===========

West to east the die holds the 45 um column, a 2 um channel, the 323 um
partition, a 2 um channel and the east strip, about 372 um, so the die is
about 372 um square. As built, the column is wider than this plan. In T16 the
routes between the FIFO SRAMs' pins, the broadcast register and the partition
pins overflowed the 10 um of rows beside the SRAM stack, and T17 widened the
column by 24 um (the run record *Top closure*, section Column width). The
middle strip then grows to 96 rows to keep the die square, while the
partition's outline stays as the plan gives it. The release build's floorplan
log reads a die of 403.920 um square, a column of 70.360 um and a middle strip
of 96 rows (25.9 um).

In the plan the column holds 45 x 370 - 6,224 = about 10,400 um2 of rows
beside the FIFO macros, for an estimated 4,500 um2 of top cells (under 50%
utilization), and the middle strip (323 x 2.43 um, 785 um2) holds 1,152
pass-through flops (420 um2) and their buffers (about 85 um2), about 64%.
T30 places 4,782 um2 of standard cells in all, by its sign-off run.

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of both levels is frozen at commit ``bbb31e7``, the last change to
``rtl/``. The runs since then called for no RTL change. The outlines, with
63% starting utilization over the first synthesis with scan flops counted,
are given below. The partition's 10,836.5 um2 is the cell area of its
synthesis, which the release build repeats, and 1,400.6 um2 is what the
swap of its 19,212 flops for scan flops adds.

============== =============================================== ================ ==============
Level          Derivation                                      Outline          die_area_um2
============== =============================================== ================ ==============
lbr_partition  (10,836.5 + 1,400.6 + 6,224.4 um2) / 0.63       324.108 x 91.800  29,753
               for the core, with 1.08 um margins
nyeri_lbr      four partitions, channels and the middle        403.92 square    163,151
               strip north to south, the widened column, the
               partition and the east strip west to east
============== =============================================== ================ ==============

The plan's own column of 45 um gives a die of about 372 um square (138,400
um2). The as-built die is the one that the layout reached, and is the figure
offered as the goal on ``die_area_um2``.

Stage budget
~~~~~~~~~~~~

======================================================= =========
Item                                                    ps
======================================================= =========
core_clk period                                         714
setup uncertainty                                       -21
clock-to-output, RVT ``SDFH`` at SS, 40 ps slew, 3-6 fF -115
setup                                                   -35
5% derate on the launch path (about 540 ps)             -27
local skew                                              -36
logic and wire                                          480
======================================================= =========

The budget is planned. At about 32 ps per RVT level with its wire at SS it
allows about 15 levels. The multiplier's three stages are cut against 480 ps,
and the slack that the runs reached is in the run record *Layout runs*. SLVT
cells may be used on long paths within the cap of 25% of instances per level.

The store read stage starts at the macro's clock pin. The read takes 218 ps at
the typical corner, 240 ps with the 10% derate (estimate). After 21 ps of
uncertainty, 35 ps of setup and 36 ps of skew, about 380 ps remain for the
bank select, the read-buffer entry select and the wire from the macro pins.
The design target for that logic is 280 ps, which keeps about 100 ps against
the typical-only macro model. Every slack on a path from an SRAM rests on
that model and is an estimate.

The paths from the SRAM input flops to the macro pins hold about three hold
buffers (about 90 ps at SS) and no logic, so the pick and landing logic has the
full 480 ps up to those flops.

Credit loop
~~~~~~~~~~~

The loop, given cycle by cycle in the interface specification, section Credit
link, is four cycles from a send to the cycle in which its credit can be spent
again (the top's send flop, the landing register, the partition's credit flop
and the top's credit register), and five from one send to the next send that
the returned credit allows, which is what the credit-loop bench measures.
In the release build of commit e0ef373 it measured 5 cycles on every link
(``make credit-loop``). The limit is six, so one relay stage can be added each way if
the layout needs it. None was added. A link sustains one body per cycle when
its credits at least equal its loop length. Six credits, equal to the six
landing slots, cover the loop even with both relay stages, and leave two slots
of slack at four cycles.

Throughput
~~~~~~~~~~

A partition retires ``1000 / ceil(3 / LANES)`` primitive-layers per 1,000 core
cycles: 1,000 with three lanes, 500 with two and 333 with one. The sustained
workload gives each partition at most one layer per primitive, so its input
rate is the same figure in primitives per 1,000 cycles. The testbench prints
``FIGURE accept_per_kcycle`` and ``FIGURE stated_per_kcycle``, and the goal
holds their ratio at 0.98 or more. With two lanes the ``workload`` run of
T30's sign-off run printed 500 and 500.

Reaching that rate needs one read per cycle from both the FIFO and the store,
which the four-entry prefetch and read buffers give (a buffer of B entries
allows B / 4 reads per cycle).

Storage
~~~~~~~

======================== ======================================= ============
Store                    Size                                    Held in
======================== ======================================= ============
FIFO                     128 x 448 bits                          4 macros
FIFO write buffer        1 x 448 bits                            flops
FIFO prefetch buffer     4 x 448 bits                            flops
geometry skid buffer     2 x 449 bits                            flops
landing buffer           6 x 436 bits (body and local mask)      flops
store                    128 x 432 bits                          4 macros
free lists               2 x 64 entry numbers of 6 bits          flops
pending-layer counts     128 x 3 bits                            flops
layer queues             4 x 128 entry numbers of 7 bits         flops
read buffer              4 x (432 + 256 state + 2 layer) bits    flops
layer state              4 layers x 8 words x 32 bits            flops
output buffer            2 x 386 bits                            flops
======================== ======================================= ============

Each layer queue holds 128 entry numbers because every store entry may be
pending on every layer. A queue therefore never overflows, and the store is
the only resource that can refuse a body.

Protocol models
---------------

The credit broadcast and the partition's store and pick pipeline are checked
with two explicit-state Murphi models in ``model/``. ``make model`` generates
their verifiers, compiles them (``-O2 -mcx16``), runs them with two threads and
then runs each fault switch, which must fail. Idle fields are undefined so that
equal states compare equal, and the sizes are the smallest at which requests
collide and the run stays under five minutes.

Data and order are checked with a tracked primitive. Any one primitive can be
chosen as tracked, its body carries a 1 and every primitive accepted after it
carries a 2, while it is in flight. A record must carry the value of the body
that its queue entry names, the tracked primitive must leave exactly once on
each layer it names, and no later primitive may leave on one of those layers
before it. Deadlock freedom is a liveness property: from every reachable state
a state with the block empty can be reached once the source stops and the
setup ports drain.

Credit broadcast model
~~~~~~~~~~~~~~~~~~~~~~

``model/credit_broadcast.m`` is a message model of the FIFO with its
head-of-line broadcast, the per-partition credit counters, two partitions with
two layers each, the landing buffers, the credit messages in flight, the store
taking bodies and freeing entries, the layer queues and the setup ports. A
message that the receiving state cannot take is an error: a body arriving at a
full landing buffer, a credit arriving at a full counter, or a body with no
local layer.

======================== ==========================================================
Check                    Property
======================== ==========================================================
credits within the slot  no counter goes above the slot count (its type bounds it
count                    below at 0)
every slot is owned once counter + landing occupancy + credits in flight = slots
data                     the tracked primitive leaves exactly once on each of its
                         layers and on no other
order                    no later primitive overtakes it on a layer
no record left behind    an empty block has no tracked record outstanding
the block can drain      liveness, from every state
======================== ==========================================================

Sizes: FIFO 3, 2 credits and 2 landing slots per partition, 2 layers per
partition, 1 store entry per partition. All 16 layer masks are used, the zero
mask included. The model leaves out the cycle timing of the link (a send is a
message, and a credit is a message that can be delayed without bound), the
FIFO's banks and prefetch buffer, and the pipeline between the pick and the
setup port (a pick is the record leaving). A store of two entries per
partition did not finish within five minutes, so the multi-entry store, its
banks and its free lists are checked by the pipeline model instead. The mask of
a FIFO entry is chosen when the entry becomes the head and is then held, which
keeps head-of-line waiting exact, because nothing reads a mask before the head.

Partition pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~

``model/partition_pipeline.m`` steps one partition one core cycle per rule. It
holds the top's credit counter and send flop, the credit pulse and credit
register, the landing buffer, two store banks with their free lists and
pending-layer counts, the layer queues, the round-robin pick, the SRAM input
flops, the macro outputs, the four-entry read buffer with its reservation
count, one datapath stage, the two-entry output buffer and a setup unit that
raises ready only in the cycle after it sees valid. A macro output holds the
read data for the one cycle after the read and is unknown otherwise, also after
a write, and the read buffer captures it without condition. A released entry's
contents are unknown, so any read of a released entry is caught.

=============================== =====================================================
Check                           Property
=============================== =====================================================
ownership                       no entry is allocated while a queue, the read flop
                                or the read on the macro outputs names it; no read
                                is captured from a free entry; no read and write
                                meet in one bank
data                            every record carries its own primitive's body
order                           as in the credit model, per layer
rate                            after a cycle in which the pipeline advanced, the
                                read buffer has room for a pick
overflow                        landing buffer, read buffer and output buffer never
                                overrun
credits                         counter within the slot count, every slot owned once
the partition can drain         liveness, from every state, and no deadlock
=============================== =====================================================

Sizes: 1 credit and 1 landing slot, 2 layers, 2 banks of 1 entry, read buffer 4,
one datapath stage for P4 to P12, output buffer 2, ``LANES`` = 3. The model
leaves out the arithmetic, the scissor drop, lanes below three, the layer
state and configuration writes, and stages P5 to P12, which advance with P4.
With 2 landing slots, or with 2 entries per bank, the run did not finish in
five minutes (17 million states without the liveness pass). The landing
buffer's second slot is therefore checked only in the credit model, which has
two slots but no cycle timing, and the free-list order with several free
entries only by the testbench, whose ``capacity`` run uses every store entry
three times.

Results
~~~~~~~

The results below are those recorded with the models in commit 400e22d, run
by ``make model`` with two threads. The models have not changed since, and
``make model`` is outside CI and the release build.

===================== ========== ============ ======== ======
Model                 States     Rules fired  Time     Result
===================== ========== ============ ======== ======
credit broadcast      5,415,984  25,432,485   126 s    pass
partition pipeline    3,839,180  10,346,868   117 s    pass
===================== ========== ============ ======== ======

Each fault switch makes its model fail, which shows that the checks can fail:

======================== ================================== =====================================
Switch                   Fault                              Failure
======================== ================================== =====================================
``CREDIT_EXTRA`` = 1     counters reset one above the slot  "credits within the slot count", in
                         count                              the reset state
``EARLY_CREDIT``         credit returned when the body      "every slot is owned once", after
                         lands, not when it leaves          one send
``RELEASE_AT_FIRST``     entry released at the capture of   "read captured from a free store
                         its first layer                    entry", in cycle 7
``ADVANCE_ON_READY``     pipeline enabled by the registered deadlock: the read buffer fills while
                         ``set_ready``                      the setup unit waits for valid
``READ_BUFFER`` = 2      two-entry read buffer              "no pick possible after a cycle in
                                                            which the pipeline advanced", in
                                                            cycle 5
======================== ================================== =====================================

The last row is the finding of review case R2-5. One primitive with both
layers is stored, its two layers are picked in consecutive cycles, and in the
cycle after the second pick the pipeline is empty and advancing, yet both slots
are still held by reads in flight, so no pick can be made. A two-entry buffer
allows one pick every two cycles.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The models needed these rules, which the sections above state:

* The read-buffer and prefetch-buffer room is taken from the occupancy at the
  start of the cycle, and a slot freed in a cycle is not reused in that cycle.
  A read then holds its slot for four cycles.
* The pick is decided first, and the store write goes to the other bank. With
  no read the write goes to the bank with more free entries, bank 0 on a tie.
  If the chosen bank is full the body waits, even when the other bank has room.
* An entry number enters the layer queues no earlier than the cycle of its
  write decision, so the first read samples the SRAM after the write.
* An entry is released when the read for its last pending layer is captured,
  and can be allocated from the next cycle.
* ``bc_credit`` is pulsed only after a body leaves its landing slot, never when
  it lands.
* The broadcast sends to all targets of the head in one cycle or to none.
* The pipeline's enable comes from the output buffer's flops, and
  ``set_ready`` only pops the output buffer.

Sources of figures
------------------

Measured figures in this document come from the release build of commit
e0ef373 (partition P22, rebuilt bit for bit, and top T30) unless another run
or build is named. The sections Clocking and Scan and clock gating and the
spare-cell lattice describe release 1.1, whose figures come from
commit 12c4ef9, runs P40 and T45. Trial runs of release
1.1 (P23 to P31d, T31 to T37b) are those of the run record *Clock plan and
hold recovery (P23 to P31, T31 to T37)*. The run record *Static drop at the
top* gives the change to the partition's supply pins that T30 is built with.
Estimates and derivations of the plan are marked as planned, and figures
that rest on the SRAM's typical-only model, its assumed power or the
partition's views are marked as estimates. Not run: the protocol models in
the release build, timing with an SRAM model of any corner but typical,
static drop with a measured SRAM power, and any test on silicon.