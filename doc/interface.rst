Nyeri-LBR interface specification
=================================

Nyeri-LBR takes primitives on a 448-bit valid/ready geometry port on its west
edge and sends records on four 384-bit valid/ready setup ports on its east
edge, all on core_clk. Its registers are reached over an AHB-Lite slave on
fab_clk, and a 576-bit return bus of the memory fabric passes through it from
north to south. Inside, four partitions are fed over credit links. This
document gives what is seen at these ports and registers, to the detail a
testbench needs, including the outcome wherever two requests can meet on one
address or resource.

Top-level ports
---------------

Ports are listed in the order of the module header of ``nyeri_lbr``. The
budget is the external delay on each side of a port, in both directions of its
handshake.

================================ === ======== ===== ===== ============
Port                             Dir Width    Clock Edge  Budget
================================ === ======== ===== ===== ============
``core_clk``                     in  1              west
``core_rst_n``                   in  1        async west
``fab_clk``                      in  1              north
``fab_rst_n``                    in  1        async north
``geo_valid``                    in  1        core  west  290 ps
``geo_ready``                    out 1        core  west  290 ps
``geo_data``                     in  448      core  west  290 ps
``set0_valid`` .. ``set3_valid`` out 1 each   core  east  360 ps
``set0_ready`` .. ``set3_ready`` in  1 each   core  east  360 ps
``set0_layer`` .. ``set3_layer`` out 2 each   core  east  360 ps
``set0_data`` .. ``set3_data``   out 384 each core  east  360 ps
``ahb_hsel``                     in  1        fab   north 500 ps
``ahb_haddr``                    in  32       fab   north 500 ps
``ahb_htrans``                   in  2        fab   north 500 ps
``ahb_hwrite``                   in  1        fab   north 500 ps
``ahb_hsize``                    in  3        fab   north 500 ps
``ahb_hburst``                   in  3        fab   north 500 ps
``ahb_hprot``                    in  4        fab   north 500 ps
``ahb_hwdata``                   in  32       fab   north 500 ps
``ahb_hready``                   in  1        fab   north 500 ps
``ahb_hreadyout``                out 1        fab   north 500 ps
``ahb_hresp``                    out 1        fab   north 500 ps
``ahb_hrdata``                   out 32       fab   north 500 ps
``mfn_data``                     in  576      fab   north 555 ps
``mfs_data``                     out 576      fab   south 555 ps
``scan_en``                      in  1        async west  static
``test_mode``                    in  1              west  3 ns (shift)
``scan_in``                      in  36             west  3 ns (shift)
``scan_out``                     out 36             west  3 ns (shift)
================================ === ======== ===== ===== ============

``ahb_hburst`` and ``ahb_hprot`` are not used by any function. ``setN_*`` are
wired straight to ``u_partN.set_*``. ``scan_in[4+8p+i]`` drives chain i of
partition p and ``scan_out[4+8p+i]`` comes from it. Bits 0 to 2 are the top's
core chains and bit 3 its fabric chain. In the RTL every ``scan_out`` bit is 0.
In func mode ``scan_en`` and ``test_mode`` are held at 0. In shift mode
``scan_en`` is held at 1 from before the first shift edge to after the last,
and reaches every flop and clock gate of either clock within 714 ps of the
pin: each partition's ``scan_en`` pin within 244 ps, and every flop and clock
gate inside the partition within 470 ps of that pin.

Partition ports
---------------

Ports of ``lbr_partition`` in header order. All are in the core_clk domain.

=================== ====== ===== ===============================================
Port                Dir    Width Meaning
=================== ====== ===== ===============================================
``core_clk``        in     1
``rst_n``           in     1     synchronous reset from the top's reset register
``bc_valid``        in     1     one body this cycle
``bc_body``         in     432   ``geo_data[431:0]``
``bc_layers``       in     4     local layer mask, never 0 when ``bc_valid``
``bc_credit``       out    1     one-cycle pulse for each landing slot freed
``cfg_req``         in     1     one-cycle request
``cfg_write``       in     1     1 for a write
``cfg_addr``        in     8     register offset
``cfg_wdata``       in     32    write data
``cfg_ack``         out    1     one-cycle completion
``cfg_rdata``       out    32    read data, valid with ``cfg_ack``
``cfg_busy``        out    4     registered BUSY bits
``set_valid``       out    1
``set_ready``       in     1
``set_layer``       out    2     local layer k
``set_data``        out    384   record
``scan_en``         in     1     static in shift, 470 ps to every flop
``test_mode``       in     1
``scan_in``         in     8
``scan_out``        out    8     0 in the RTL
=================== ====== ===== ===============================================

``bc_valid``, ``bc_body`` and ``bc_layers`` come from top flops and
``bc_credit`` from a partition flop. Between the partition's input ports and
its first flops there is no logic beyond what is needed to capture.

Data formats
------------

Primitive
~~~~~~~~~

``geo_data`` carries one primitive. Vertex i is 0, 1 or 2.

======================== ===================== ======================================
Field                    Bits                  Format
======================== ===================== ======================================
vertex i, x              [128i+31 : 128i]      FP32
vertex i, y              [128i+63 : 128i+32]   FP32
vertex i, z              [128i+95 : 128i+64]   FP32
vertex i, 1/w            [128i+127 : 128i+96]  FP32
primitive ID             [415:384]
attribute handle         [431:416]
layer mask               [447:432]             bit n is global layer n (0 to 15)
======================== ===================== ======================================

Global layer n belongs to partition n mod 4 as local layer k = n div 4. The
body sent on a link is ``bc_body = geo_data[431:0]``, and ``bc_layers[k]`` of
partition p is mask bit 4k + p.

Record
~~~~~~

``setN_data`` carries one record. Its ``setN_layer`` is the local layer k, so
the record belongs to global layer 4k + N.

======================== ===================== ======================================
Field                    Bits                  Format
======================== ===================== ======================================
vertex i, x              [112i+23 : 112i]      signed 16.8 fixed point, 24 bits,
                                               two's complement
vertex i, y              [112i+47 : 112i+24]   signed 16.8
vertex i, z'             [112i+79 : 112i+48]   FP32
vertex i, 1/w            [112i+111 : 112i+80]  FP32, the input bits unchanged
                                               (a NaN payload is kept)
primitive ID             [367:336]             from the primitive
attribute handle         [383:368]             from the primitive
======================== ===================== ======================================

Arithmetic
----------

The results are bit-exact, and the reference model ``lbr_ref_pkg`` implements
exactly these rules. For each vertex and each primitive-layer, with the
layer's state words as held in the cycle of the pick:

* x' = (x * SCALE_X) + OFFSET_X, y' = (y * SCALE_Y) + OFFSET_Y and
  z' = (z * SCALE_Z) + OFFSET_Z. Each multiplication and each addition is an
  FP32 operation rounded on its own, to nearest with ties to even. There is no
  fused multiply-add.
* A denormal input to either operation, including a state word and the product
  fed to the addition, is read as a zero of the same sign.
* A result is rounded to 24 significant bits with an unbounded exponent range.
  If the rounded result's unbiased exponent is then below -126 the result is a
  zero of the same sign (flush to zero). If it is above 127 the result is an
  infinity of the same sign, which is IEEE overflow under round to nearest.
* If any operand is a NaN, or the operation is invalid (0 * inf, inf + (-inf)),
  the result is the canonical quiet NaN 0x7FC00000. Otherwise infinities
  follow IEEE 754.
* A product's sign is the XOR of the operands' signs, also for a zero product.
  A sum of two zeros is -0 only if both are -0. An exact cancellation
  (x + (-x) with x nonzero) gives +0.
* Snap of x' and y' to signed 16.8: a NaN gives 0. Otherwise v = x' * 256,
  which is exact, is rounded to an integer with ties to even and saturated to
  [-2^23, 2^23 - 1]. +inf gives 2^23 - 1 and -inf gives -2^23. Both zeros give
  0.
* Bounding box: Xmin, Xmax, Ymin and Ymax are the signed minimum and maximum
  over the three snapped vertices.
* Scissor: SCISSOR_X = {xmax[31:16], xmin[15:0]} and SCISSOR_Y =
  {ymax[31:16], ymin[15:0]}, each field a signed 16-bit pixel coordinate. The
  scissor covers pixel columns xmin to xmax and rows ymin to ymax with both
  edges inclusive, which in 16.8 units is [xmin * 256, xmax * 256 + 255]. The
  primitive-layer is dropped (no record, DROPS + 1) when Xmax < xmin * 256, or
  Xmin > xmax * 256 + 255, or Ymax < ymin * 256, or Ymin > ymax * 256 + 255,
  compared in signed arithmetic of at least 25 bits. Otherwise the record is
  sent. A box that touches the scissor in one point is kept. An inverted
  scissor (xmin > xmax) has no special case: the same four comparisons
  decide, so a box that spans the whole inverted range is kept.

Registers
---------

The registers are reached over AHB-Lite (32-bit, fab_clk). The block decodes
``ahb_haddr[11:2]`` and ignores bits [31:12], which the fabric's decoder uses
to drive ``ahb_hsel``. An address in no table below reads 0 and ignores writes,
with an OKAY response. A write to a read-only register is ignored with OKAY.
Counters saturate at 0xFFFFFFFF and are cleared by a write of any value.

Top registers
~~~~~~~~~~~~~

============== ================== ============= ========== =====================================
Offset         Name               Access        Reset      Meaning
============== ================== ============= ========== =====================================
0x000          TOP_ID             RO            0x4C420100 identifies the top
0x004          FIFO_LEVEL         RO            0          primitives written to the 128-entry
                                                           FIFO and not yet released at its head
0x008          FIFO_STALLS        R, write      0          core cycles with ``geo_valid`` = 1
                                  clears                   and ``geo_ready`` = 0. The cycle
                                                           that ends at a core reset's R3 is
                                                           counted.
0x010 + 4p     CREDIT_STALLS_p    R, write      0          core cycles in which the FIFO head
(p = 0..3)                        clears                   was valid, named partition p as a
                                                           target, and partition p had no credit
0x020          LAYER_BUSY         RO            0          bit n is 1 while a primitive whose
                                                           mask has bit n is between its
                                                           acceptance and the pick of its
                                                           layer n
============== ================== ============= ========== =====================================

A primitive with a zero mask is written to the FIFO, counted in FIFO_LEVEL and
released at the head without a send.

Partition registers
~~~~~~~~~~~~~~~~~~~

Partition p occupies 0x400 + 0x100p to 0x4FF + 0x100p, and ``cfg_addr`` is
the low eight bits of the address.

============== ================== ============= ============== =================================
Offset         Name               Access        Reset          Meaning
============== ================== ============= ============== =================================
0x00           PART_ID            RO            0x4C500100 +   bits [1:0] = LANES (1 to 3)
                                                LANES
0x04           DROPS              R, write      0              primitive-layers dropped by the
                                  clears                       scissor
0x08           BUSY               RO            0              bit k = 1 while local layer k has
                                                               a primitive in the landing buffer,
                                                               in the store queue or waiting for
                                                               its pick
0x10 + 4k      LAYER_STALLS_k     R, write      0              core cycles in which local layer
(k = 0..3)                        clears                       k's queue was non-empty and no
                                                               pick was made because the read
                                                               buffer had no room
0x40 + 0x20k   LAYER_k word w     R/W           see below      per-layer state of local layer k
+ 4w
============== ================== ============= ============== =================================

===== ============ ============ =====================================================
Word  Name         Reset        Meaning
===== ============ ============ =====================================================
0     SCALE_X      0x3F800000   FP32 scale of x (1.0)
1     SCALE_Y      0x3F800000   FP32 scale of y (1.0)
2     SCALE_Z      0x3F800000   FP32 scale of z (1.0)
3     OFFSET_X     0x00000000   FP32 offset of x
4     OFFSET_Y     0x00000000   FP32 offset of y
5     OFFSET_Z     0x00000000   FP32 offset of z
6     SCISSOR_X    0x7FFF8000   {xmax, xmin}: xmin = -32768, xmax = 32767
7     SCISSOR_Y    0x7FFF8000   {ymax, ymin}: ymin = -32768, ymax = 32767
===== ============ ============ =====================================================

After reset the transform is the identity and nothing is dropped. The state of
global layer n is at 0x400 + 0x100 * (n mod 4) + 0x40 + 0x20 * (n div 4) + 4w.

AHB behaviour
-------------

A transfer is accepted at a fab_clk edge where ``ahb_hsel & ahb_htrans[1] &
ahb_hready`` is 1 (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY.
Bursts are handled beat by beat. Outside the reset cycles given under Resets,
the slave drives ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0 in every cycle
whose data phase is not its own (``ahb_hsel`` 0, or another slave's data
phase).

Only 32-bit accesses (``ahb_hsize`` = 3'b010) to word-aligned addresses
(``ahb_haddr[1:0]`` = 0) are valid. Any other size or alignment gets an ERROR
response, with no wait state before it, and reaches no register.

A valid access is carried to the core domain by the bridge, and the slave holds
``ahb_hreadyout`` at 0 until the core side has acknowledged. It then ends the
data phase with ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0, with the read value
on ``ahb_hrdata`` in that cycle for a read. ``ahb_hrdata`` is not defined in any
other cycle. The number of wait states depends on the phase of the two clocks.
At the nominal clocks an access takes at most 24 fab_clk cycles. The
testbench fails a layer-state write that takes longer, and stops a run on
any access that has not completed after 4,000 cycles. Its ``config`` and
``resets`` runs measured 9 cycles in the top's sign-off run of T30, release
build of commit e0ef373. Write data is taken from ``ahb_hwdata`` in the data phase.

An ERROR response takes two cycles: ``ahb_hreadyout`` = 0 with ``ahb_hresp`` =
1, then ``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The core side performs one access at a time. A top register is read or written
in one core cycle. For a partition register it drives the partition's
configuration port:

=========== =====================================================================
Cycle       Partition configuration port
=========== =====================================================================
0           ``cfg_req`` = 1 for one cycle with ``cfg_write``, ``cfg_addr`` and
            ``cfg_wdata``
1           the partition has registered the request and performs the access
2           ``cfg_ack`` = 1 for one cycle with ``cfg_rdata``
=========== =====================================================================

At most one request is outstanding. Every offset is acknowledged at this
latency, including offsets in no table (read 0). A write performed in cycle 1
applies to picks made from cycle 2 on, and a pick in cycle 1 or earlier uses
the old words. The write therefore completes in a fixed number of core cycles
whatever the setup ports do.

A read returns the value held at the start of the cycle in which it is
performed.

Safe state change
~~~~~~~~~~~~~~~~~

To change the state of global layer n so that every record uses either the old
or the new words by a known rule, software:

1. stops sending primitives whose mask has bit n,
2. reads LAYER_BUSY until bit n is 0,
3. writes the words,
4. resumes.

Every record of a primitive accepted before step 1 then uses the old words and
every record of a primitive accepted after step 3 completed uses the new
words. LAYER_BUSY is a consistent snapshot: the top's per-layer terms (FIFO,
skid buffer, prefetch buffer and broadcast register counts and the link
valids) are registered once more so that they line up with the partitions'
registered ``cfg_busy``, and a primitive in transit between top and partition
is never missed.

Geometry port
-------------

A primitive is transferred at a core_clk edge where ``geo_valid`` and
``geo_ready`` are both 1. ``geo_ready`` comes from a flop and does not depend
on ``geo_valid`` in the same cycle. Once ``geo_valid`` is 1 the source holds it
and ``geo_data`` stable until the transfer. ``geo_ready`` is 0 while in reset,
and while the FIFO and the two-entry skid buffer in front of it are full.
Behind a stalled partition the top therefore holds 130 primitives before
``geo_ready`` stays 0, 128 in the FIFO (FIFO_LEVEL = 128) and two in the skid
buffer. A primitive whose mask is zero is accepted and produces no record.

Setup ports
-----------

A record is transferred on port N at a core_clk edge where ``setN_valid`` and
``setN_ready`` are both 1. Once ``setN_valid`` is 1, the partition holds it,
``setN_layer`` and ``setN_data`` stable until the transfer. ``setN_ready`` may
be raised before or after ``setN_valid``, may depend on ``setN_valid``, and may
fall without a transfer. A setup unit that raises ready only after it sees
valid is served, because the partition's pipeline advances on the output
buffer's room and not on ``setN_ready``.

With ``LANES`` = 3 and ``setN_ready`` held at 1, partition N makes a pick in
every cycle in which one of its layer queues is non-empty, so its
LAYER_STALLS_k counters stay 0. With fewer lanes it makes a pick every
``ceil(3 / LANES)`` cycles, and the counters stay 0 as well, because the read
buffer has room in the cycles in which the pick waits.

While the output buffer holds two records, the datapath from P4 to P12 does
not advance, whether or not its last stage holds a record. Picks stop when the
read buffer holds four primitive-layers, then the store and the landing buffer
fill, and the last body spends the link's last credit. A stalled partition
whose datapath is empty therefore holds 2 + 4 + 128 + 6 = 140 primitives of
one local layer, or 1 + 2 + 128 + 6 = 137 primitives of two local layers. With
three or four local layers per primitive it holds 136, at two and at three
lanes. CREDIT_STALLS_p starts to count only when one more primitive reaches the
FIFO head.

Credit link
-----------

Each link has six credits, equal to the partition's six landing slots, and the
top's credit counter for the link resets to 6. The top sends only when the
counter is above 0, and every target of a primitive is sent to in the same
cycle. With the store able to take the body, the loop runs:

========= =====================================================================
Cycle     Event
========= =====================================================================
0         the top's ``bc_valid`` flop is 1
1         the body is in a landing slot (captured at the end of cycle 0) and
          moves into the store
2         the partition's ``bc_credit`` flop is 1
3         the top's credit register is 1
4         the counter, updated at the end of cycle 3, lets the credit be spent
5         the send that spends it has its ``bc_valid`` flop at 1
========= =====================================================================

If the store cannot take the body it waits in its slot, and ``bc_credit`` is
pulsed in the cycle after the body moves. ``bc_credit`` is never pulsed for a
body that is still in its slot. Measured from one send to the next send
that its returned credit allows, the loop is five cycles and must never
exceed six. Its measurement is given in the specification, section Credit
loop.
A credit returned and a send on the same link in one cycle are both counted.

Ordering
--------

* Within one global layer, records leave in the order in which the primitives
  were accepted.
* Across the layers of one partition the order is free (round-robin pick), and
  so is the order across partitions.
* A primitive whose mask is zero is accepted and discarded.
* Each primitive produces exactly one record on port n mod 4 for each layer n
  in its mask, unless the scissor drops it.

Requests that meet
------------------

================================== ============================================================
Requests                           Outcome
================================== ============================================================
layer-state write and picks of     Picks up to and including the cycle in which the partition
that layer                         performs the write use the old words, later picks the new
                                   ones. A primitive-layer already picked keeps its words. To
                                   know which primitives see which words, software follows
                                   the safe state change with LAYER_BUSY.
FIFO write and FIFO read in one    The write waits one cycle in the write buffer and is then
bank                               written. Nothing is lost and the FIFO order is kept.
store write and store read in one  The write goes to the other bank. If that bank has no free
cycle                              entry, the body waits in the landing buffer and its credit
                                   is held until it moves.
store entry release and reuse      An entry is released when the read for its last pending
                                   layer has been captured, and can be written again from the
                                   next cycle. It is never written while a read or a queued
                                   layer still needs it.
several layers of one partition    Round robin, starting after the layer picked last. Order
ready to pick                      across layers is free.
broadcast head with one target     The head waits until every target has credit. No target is
out of credit                      sent to before then, so no credit is spent on a partial
                                   send.
two configuration accesses         One at a time. The slave holds ``ahb_hreadyout`` at 0 until
                                   the access in progress completes, so no second address
                                   phase is accepted meanwhile.
counter increment and write to     The clear wins and the increment of that cycle is lost.
clear in one cycle                 The counter reads 0 afterwards unless a later cycle counts.
counter increment and read in one  The read returns the value before that cycle's increment.
cycle
core reset and a waiting AHB       The access can still end OKAY, because the core side can
access                             acknowledge it up to the core's A2. Otherwise it ends with
                                   ERROR (see Core reset alone).
fabric reset and an access already The write may or may not take effect in the core domain.
carried to the core side           The master sees the ERROR response that follows the reset.
================================== ============================================================

Resets
------

Each reset pin is asynchronous and must be held low for at least 16 core_clk
cycles and 16 fab_clk cycles, alone or together with the other. In the table,
edge A1 is the first edge of the domain's clock at which the pin is sampled
low, and R1 the first at which it is sampled high again. The synchronized
reset is asserted after A2 and released after R2.

=========================== ================================ =================================
Event                       Core domain (core_clk edges)     Fabric domain (fab_clk edges)
=========================== ================================ =================================
handshake outputs forced 0  A2: ``geo_ready`` = 0            A2: ``ahb_hreadyout`` = 0,
                                                             ``ahb_hresp`` = 0
top flops cleared           A3: every ``bc_valid`` = 0,      A3: ``mfs_data`` = 0
                            partition ``rst_n`` = 0
partition flops cleared     A5: every ``setN_valid`` = 0,
                            every ``bc_credit`` = 0
top leaves reset            R3, the first edge at which      R3
                            the flops see the release
partition leaves reset      R5
first cycle after reset     the cycle after R3 (top), after  the cycle after R2, the first
                            R5 (partition)                   ERROR cycle
=========================== ================================ =================================

The partition registers its reset input once more, because that input
arrives late and reaches every unit, so a partition enters and leaves reset
two core cycles after the top. The top's first broadcast after a reset comes
later than that, since a primitive needs at least five cycles from
``geo_valid`` to ``bc_valid``.

From A2 (A5 on a setup port) until the first cycle after reset every
handshake output is 0, so no transfer completes at any edge after A2 on the
geometry port or after A5 on a setup port. The top's state is discarded at A3,
including a primitive whose transfer completes at A2 itself. A partition's
state is discarded at A5, and a record that it holds at A3 can still be
transferred at A4 or A5.

First cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~

A transfer offered in the first cycle after reset is handled correctly:
``geo_ready`` may be 1 from that cycle, and a primitive offered then is
accepted when ``geo_ready`` is 1 or held off until it is. The credit counters
start at 6 and the partitions are empty.

In the fabric domain the slave's outputs follow the synchronized reset, so the
first cycle after reset is the cycle after R2, and it is the first cycle of an
ERROR response (``ahb_hreadyout`` = 0, ``ahb_hresp`` = 1). The slave's flops
see the release at R3, where they sample ``ahb_hready``:

* If ``ahb_hready`` is 0 at R3, the bus is still waiting for this slave (a
  data phase was interrupted by the reset), and the second ERROR cycle follows
  in the cycle after R3 (``ahb_hreadyout`` = 1, ``ahb_hresp`` = 1).
* If ``ahb_hready`` is 1 at R3, the response is cancelled. An address phase to
  the slave sampled at R3 is accepted normally, and its data phase starts in
  the cycle after R3. When there is none, the slave is idle from the cycle
  after R3 (``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0).

Core reset alone
~~~~~~~~~~~~~~~~

fab_clk and AHB keep running and the pass-through bus is not disturbed. The
fabric side learns of the core reset through a synchronized flag. Every AHB
transfer accepted from 4 fab_clk cycles after the core's A2 until the core's R2
gets an ERROR response. An access waiting for the core side that has not
ended by the sixth fab_clk edge after the core's A2 ends with ERROR. Transfers
accepted from 4 fab_clk cycles after the core's R3 complete normally. In the
windows between, either outcome is correct. After the reset every register
other than FIFO_STALLS reads its reset value, unless a write accepted after the
core's R2 has changed it.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Geometry traffic and the setup ports are not disturbed and the core registers
keep their values. The slave, the fabric side of the bridge and the
pass-through registers are cleared, and a synchronized copy of the fabric reset
clears the core side of the bridge.

Pass-through bus
----------------

``mfs_data`` is ``mfn_data`` delayed by exactly two fab_clk register stages:
after edge k it shows ``mfn_data`` as sampled at edge k - 1. Both stages are
cleared by the synchronized fabric reset, so ``mfs_data`` is 0 from A3 until
the first data sampled at R3 or later reaches it after R4.

Verification
------------

The rules of this document are checked by the self-checking testbench, with
the reference model ``lbr_ref_pkg`` for the arithmetic. Its twelve runs
(``workload``, ``layers``, ``stalls`` with seeds 1 and 2, ``full``,
``capacity``, ``config``, ``status``, ``fp``, ``core_reset`` with the
test-mode bypass, ``fab_reset`` and ``resets``) passed in the top's sign-off
run of T30, release build of commit e0ef373, on the RTL, and on the
synthesized and routed netlists from three seeded random start states and
from all ones. That run used the testbench with its earlier access bound of
64 cycles. The partition's ports are reached only through the top. The
outputs in the first cycles after reset are checked by the four-state reset
check at both levels (``make reset-xcheck``, every ``set_ready`` held low),
and the credit loop by ``make credit-loop``, both in the release build of
commit e0ef373. The reference model's FP32 vectors run in CI.

Not run: any run at other than the nominal clock periods, which the sign-off
runs applied alone, and any test on silicon.
