Nyeri-LBR integration notes
===========================

This is the reference manual for placing Nyeri-LBR in a chip. The insertion
delay, the top's clock plan, the port budgets, the spare cells and the
hand-off constraints are described as release 1.1 builds them, and their
figures come from the release 1.1 build
(commit 12c4ef9, runs P40 and T45). Every other figure
comes from the release build of commit e0ef373 (release 1.0), in which the
routed partition is run P22, rebuilt bit for bit, and the routed top is run
T30. A figure from another run or build names it, and the trial runs of
release 1.1 (P23 to P31d, T31 to T37b) are those of the run record *Clock
plan and hold recovery (P23 to P31, T31 to T37)*. Figures marked *(est.)*
rest on the SRAM's typical-only timing model, on the SRAM power assumption,
or on the partition's abstract and timing model, and are estimates (section
Estimates).

The design
----------

Nyeri-LBR is the layered render-target broadcast router of a desktop GPU. It
takes one primitive per core cycle from a clip-and-cull unit over a 448-bit
valid/ready port, holds it in a 128-entry FIFO and broadcasts it over credit
links to four identical partitions, which transform, snap and clip it per
layer and send 384-bit records to four setup units. An AHB-Lite slave on the
fabric clock reaches the registers, and a 576-bit memory-fabric return bus
passes through two fabric register stages. The functions, ports and registers
are given in the specification and the interface specification.

========================  ===================================================
Item                      Value (T30, P22)
========================  ===================================================
process, cell view        ASAP7, the approved cell view of the specification
core clock ``core_clk``   714 ps (1.40 GHz) at SS, 0.63 V, 100 C
fabric clock ``fab_clk``  1,111 ps (900 MHz), asynchronous to ``core_clk``
top ``nyeri_lbr``         403.92 x 403.92 um (163,151 um2), 16,605 cells
                          synthesized, 33,176 placed, 6,277 registers
partition                 ``lbr_partition``, hardened once and placed four
                          times (``u_part0`` north to ``u_part3`` south),
                          324.108 x 91.800 um (29,753 um2), 68,263 cells
                          synthesized, 84,957 placed, 19,212 registers
SRAM macros               20 ``fakeram7_64x256`` (33.25 x 46.8 um): 4 FIFO
                          macros in the top, 4 store macros in each partition
verdicts                  P22 SIGNOFF PASS (28 checks), T30 SIGNOFF PASS
                          (29 checks, the static drop among them, section
                          Power), in the release build of commit e0ef373
========================  ===================================================

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``
for the levels ``nyeri_lbr`` and ``lbr_partition``. The chip takes the top's
views. The partition's views are needed for flat timing (section Flat timing)
and for a hierarchical check of the top's layout.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``LEVEL.gds``              layout of the level, the standard cells' layout merged in;
                           the top's GDS holds the partition's layout as the cell
                           ``lbr_partition``, placed four times; the SRAM is an
                           empty structure (section The SRAM in the GDS)
``LEVEL.lef``              abstract: outline, signal pins, supply pins and
                           obstructions (section Outline, pins and keep-outs)
``LEVEL.v``                netlist of the routed level, without filler and tap cells
``LEVEL.spef``             parasitics of the routed level, one extraction for every
                           corner, since the kit has one set of extraction rules
``LEVEL.MODE.CORNER.sdc``  constraints of one mode (``func``, ``shift``) at one
                           corner (``ss``, ``tt``, ``ff``), which read no other file,
                           six files in all
``LEVEL_ss.lib``           timing model at SS (0.63 V, 100 C)
``LEVEL_tt.lib``           timing model at TT (0.70 V, 25 C)
``LEVEL_ff.lib``           timing model at FF (0.77 V, 0 C)
``SHA256SUMS``             SHA-256 sum of each file above, for ``sha256sum -c``
=========================  ==========================================================

Both folders of the release build pass ``sha256sum -c SHA256SUMS``, which
was run for this manual.

How the views are written:

* Each corner's timing model is written in a session of its own, from the
  level's functional constraints with every ``set_driving_cell`` removed,
  so that no driver is counted into the arcs from the pins; the rest of the
  constraints, the 10 fF output load among them, stays. The slow corner's
  session runs first and extracts the parasitics, which the other two read.
  There is no timing model of the shift mode; the shift mode is judged in
  each level's sign-off.
* The abstract and the netlist are written once, in the slow corner's
  session. The abstract marks every occupied layer as blocked over the whole
  outline. The partition's abstract gives each M6 supply strap as 30
  pieces (section Static drop), and the top's abstract gives its M9
  straps whole.
* The level's own constraints count the port budgets from the mean
  register clock arrival through the procedure ``at_mean_arrival``, which
  they read from the sign-off command's ``sdc.tcl``. The hand-off
  constraints are written from them in a session of each mode and corner on
  the final layout and its parasitics. There each port delay names the
  register clock pin that the session finds nearest the mean arrival
  (``-reference_pin``), the clocks are propagated, and nothing is sourced.
  Every other constraint, driving cells included, is as in the level's own.
  A comment above the port delays names each clock's reference pin and its
  arrival. The pin differs between corners, so a timing run must read the
  file of its own corner.
* The hand-off constraints and the timing models are written from the
  committed constraints alone, whose budgets section Port budgets gives.
  The partition's layout flow times its port paths against tighter budgets
  of its own, which neither these views nor sign-off read.
* ``make handoff-sdc-check`` times each level, mode and corner on the final
  layout twice, in sessions of their own, under the level's own constraints
  and under the hand-off file alone. The worst setup and hold slack of every
  path group and every port must agree within 0.05 ps. On the release 1.1
  build they agree to
  0.0000 ps in all 12 cases,
  and on T30 and P22 they agreed to 0.0001 ps, the precision of the report,
  in all 12 cases. ``make handoff-sdc-check-bad`` moves one reference pin of
  ``lbr_partition.func.ss.sdc`` to the clock port, and the check must fail
  on it.
* Timers differ in which clock arrival at a reference pin they count. The
  router counts the early arrival into an output's setup requirement and the
  late arrival into its hold requirement, and OpenROAD counts the reverse.
  With the same file, OpenROAD reads T30's output port slacks at SS 58 ps
  higher on average and at most 75 ps higher, which is the spread between
  early and late arrival at the reference pin. Its data input port slacks
  agree with the router's to 0.2 ps on average and 10 ps at most. The
  sign-off command times in OpenROAD, on its own extraction and its own
  reference pins, so its output port slacks are higher by about the same
  spread.
* The top is built and signed off on the partition's views in
  ``build/lbr_partition/views/``, written from the partition's layout as
  the ECO stage leaves it, with the committed constraints less their
  driving cells. For P22 their abstract, with the supply pins in pieces,
  and their TT and FF models were the same files as the partition's
  hand-off views, and the SS models differed only in the rounding of some
  table indexes and values, because the hand-off session extracts the
  parasitics anew. The views also hold ``clock.txt``, the partition's mean
  register clock arrival (section Clocks).

The reference pins of the release 1.1 build, which in T30 and P22 were the
same in both modes:

=========================  ======  =========================================================
Level, clock               Corner  Reference pin and its arrival
=========================  ======  =========================================================
top, ``core_clk``          SS      ``u_fifo.g_entry[1].data[260]$_DFF_P_/CLK``, 472.0 ps
top, ``core_clk``          TT      ``u_fifo.g_entry[0].data[439]$_DFF_P_/CLK``, 356.3 ps
top, ``core_clk``          FF      ``u_fifo.g_entry[1].data[161]$_DFF_P_/CLK``, 292.6 ps
top, ``fab_clk``           SS      ``u_pass.stage_2[572]$_DFF_P_/CLK``, 287.6 ps
top, ``fab_clk``           TT      ``u_pass.stage_2[279]$_DFF_P_/CLK``, 220.0 ps
top, ``fab_clk``           FF      ``u_pass.stage_1[293]$_DFF_P_/CLK``, 182.4 ps
partition, ``core_clk``    SS      ``u_vertex_pipe.gen_lane[1].u_mul_y.rows_s1[73]$_DFF_P_/CLK``, 309.6 ps
partition, ``core_clk``    TT      ``u_part_regs.g_word[1].value[31]$_SDFF_PP0_/CLK``, 232.2 ps
partition, ``core_clk``    FF      ``u_land.g_slot[3].body[306]$_DFF_P_/CLK``, 189.3 ps
=========================  ======  =========================================================

Source: ``make handoff`` and ``make handoff-sdc-check`` on the final layouts
of the release 1.1 build. The arrival is midway between early and late. In
T30 and P22 the pins at SS arrived at 491.0 ps (top, ``core_clk``), 300.0 ps
(top, ``fab_clk``) and 329.3 ps (partition).

Estimates
~~~~~~~~~

=================================================  ===============================================
Figure                                             Rests on
=================================================  ===============================================
every slack on a path through an SRAM, each        the SRAM's timing model, typical only (0.7 V,
level's minimum period in its timing model         25 C), used at every corner with a derate of
                                                   0.90 early and 1.10 late
every power, current and static drop figure        the SRAM's typical power model plus 2.5 mW
                                                   assumed per macro, added by the sign-off
                                                   command; activity from a run without cell
                                                   delays
the top's timing across the partition boundary     the partition's timing model (P22 views); flat
(sign-off of T30)                                  timing checks it (section Flat timing)
the top's power and static drop                    each partition counted at 77.17 mW from its own
                                                   run (P22), drawn at the middles of the pieces
                                                   of its supply pins
the top's delay line setting                       the partition's mean register arrival in
                                                   ``clock.txt``
the top's DRC and LVS                              the SRAM taken as its LEF pins; in LVS the
                                                   partition traced to its pins and not checked
                                                   inside
=================================================  ===============================================

The SRAM in the GDS
~~~~~~~~~~~~~~~~~~~

The kit has no layout of ``fakeram7_64x256``. The GDS is streamed with it
named as a black box, which is the only cell allowed to have no layout. The
stream writes it as a structure named ``fakeram7_64x256`` that holds no
shape at all: no boundary, no pin and no obstruction. That structure is
referenced at every SRAM placement: four times in ``lbr_partition``
(16 placements through the four partitions) and four times in ``nyeri_lbr``
(the FIFO macros, mirrored), 20 in all. The wires of the level end on the
SRAM's M4 pin positions of the kit's LEF.

The integrator must:

* merge the SRAM's layout into the structure ``fakeram7_64x256``, with the
  origin, the 33.25 x 46.8 um outline and the M4 pins of the kit's LEF, in
  both levels' GDS or in the chip's GDS once;
* run DRC and LVS with the SRAM's layout in place. Sign-off took the SRAM as
  its LEF pins, ran the DRC deck on a sample of windows (337 of 1,681 at the
  top, 66 of 330 in the partition), and, as the kit has no LVS deck, traced
  the metal to the cells' pins without extracting devices;
* replace the SRAM's typical-only timing and assumed power by the vendor's
  views at each corner, and repeat the timing and drop checks. The clock of
  every SRAM comes from a buffer beside its clock pin. The slews at the
  FIFO macros' clock pins are
  26.1 to 27.4 ps at SS, 18.6 to 20.1 ps at TT and 14.8 to 16.4 ps at FF
  and at the store macros'
  25.8 to 26.4 ps, 18.4 to 19.0 ps and 14.6 to 15.2 ps,
  which a vendor model must cover. The typical model's slew limit is
  227 ps, and the clock report's is 80 ps. In T30, whose FIFO macro
  ``u_fifo.u_odd_low.u_macro`` was clocked over 200 um of wire from a
  buffer beside the delay line, that pin read 221 ps at SS.

Outline, pins and keep-outs
---------------------------

Top floorplan
~~~~~~~~~~~~~

The die is 403.92 um square with a core margin of 1.08 um. Coordinates are
in um from the die's south-west corner (T30 layout, the same floorplan as
T29).

=====================  ===================  ===================  ==============================================
Region                 x                    y                    Contents
=====================  ===================  ===================  ==============================================
west column            1.08 to 71.44        1.08 to 402.84       geometry input registers, the four FIFO SRAMs
                                                                 (x 1.08 to 34.33, y 105.50 to 298.46),
                                                                 broadcast register, AHB slave and bridge,
                                                                 reset synchronizers, top scan chains, the
                                                                 clock delay line beside ``core_clk``
channel                71.44 to 73.44       full height          no cells
``u_part0``            73.44 to 397.548     311.04 to 402.84     partition, orientation N
channel                73.44 to 397.548     309.00 to 311.04     no cells
``u_part1``            73.44 to 397.548     217.20 to 309.00     partition, orientation N
middle strip           73.44 to 397.548     189.272 to 215.200   both return-bus register stages and their
                                                                 port buffers (96 rows, which run on into the
                                                                 column and the east strip), 2 um channels
                                                                 with no cells on either side
``u_part2``            73.44 to 397.548     95.472 to 187.272    partition, orientation N
channel                73.44 to 397.548     93.432 to 95.472     no cells
``u_part3``            73.44 to 397.548     1.632 to 93.432      partition, orientation N
east strip             399.548 to 402.84    1.08 to 402.84       a buffer for every setup-port bit, behind a
                                                                 2 um channel with no cells
=====================  ===================  ===================  ==============================================

The channels between the partitions are plain: they hold no cell, filler or
tap, only the top's routes. In each partition the four store SRAMs stand
along the south edge of the western half (y 0.576 to 47.4 um), their west
edges at x 0.54, 48.10, 81.35 and 128.91 um.

Keep-outs and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ==================================================================
Item                                Value
==================================  ==================================================================
halo round the top's macros         2.0 um in x and y, round each FIFO SRAM and each partition
halo round the partition's SRAMs    1.08 um in x and y
partition abstract                  blocks M1 to M6 (and the threshold-voltage layers) over its whole
                                    outline; supply pins on M6, each strap in 30 pieces
top abstract                        blocks M1 to M9 (and the threshold-voltage layers) over its whole
                                    outline; supply pins on M9
partition routing                   signals M2 to M6, clocks M4 to M6; sign-off finds no net above M6
top routing                         signals M2 to M7, clocks M4 to M7, power to M9; sign-off finds no
                                    signal above M7 and no supply above M9
over the partitions                 the top's M7: the return bus and the M7 supply straps
over the top                        nothing: the chip routes no signal over the block
==================================  ==================================================================

Spare cells
~~~~~~~~~~~

Each level carries a lattice of spare cells for metal-only changes (the
specification, section Floorplan). At each lattice point a group stands side
by side in one row: one each of ``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1`` and ``DFFHQNx1``, all RVT, and a
``TIELOx1_ASAP7_75t_R``. Every input of the group's spares, the flop's clock
and data included, is tied to the tie cell's output, and no spare output is
connected. The spares are named ``spare_<n>`` and the tie cells
``spare_tie_<n>``, which drive the nets ``spare_low_<n>``. Points that would
come within the clearance of a macro are left out, so no spare stands in an
SRAM pin channel.

=====================  ========================================  ========================================
Item                   Partition                                 Top
=====================  ========================================  ========================================
lattice pitch, x by y  16 by 16 um                               36 by 30 um
clearance              12 um from the store SRAMs                6 um from the FIFO SRAMs and the
                                                                 partitions
spare cells            402 in 67 groups                          168 in 28 groups
placed by              the ECO stage's last round, on the        the clock-tree stage, after the tree
                       routed layout                             and its repair
placed                 402 and 67                                168 and 28
farthest from a point  3.40 um                                   1.67 um
=====================  ========================================  ========================================

The gates, the tie cells and the tie nets are kept from the flow's
optimization, and the flops are not, since a kept flop stops the tree
builder. The spare flops stay out of the scan chains. The scan flush's chain
tracer and the floorplan check list each of them by name as a spare with
clock and data tied, and fail on any other plain flop outside the chains
but the synchronizer stages. The power split counts the spares as a kind of
their own
(0.00 mW at both levels, since their inputs are tied).

Pins of the top
~~~~~~~~~~~~~~~

The top has 3,347 pins: 3,345 signal pins and the two supply pins. The table
lists the signal pins by edge in their order along the edge (from the south
on the west and east edges, from the west on the north and south edges), a
bus split where its pins lie more than 20 um apart. The west edge carries no
M4 pin beside the FIFO SRAM stack (y 105.5 to 298.5 um), so ``geo_data`` is
split below and above it with its bits mixed. The scan ports of ``u_part2``
and ``scan_en`` stand on M6 over the SRAM stack, ``scan_en`` midway between
the partitions' own ``scan_en`` pins. The table was generated by
``scripts/pin_edges.py`` from T55's abstract (``nyeri_lbr.lef``).

=====  =====  ===============================  ======  ====  ======================
Edge   Layer  Pins                             Dir     Bits  At (um along the edge)
=====  =====  ===============================  ======  ====  ======================
west   M4     ``scan_in[3:1]``                 input   3     0.732 to 0.828
west   M4     ``core_clk``                     input   1     89.004
west   M4     ``scan_in[35:28]``               input   8     92.508 to 92.844
west   M4     ``scan_out[35:28]``              output  8     92.892 to 93.228
west   M4     ``geo_data[447:1]``, mixed bits  input   204   95.724 to 105.468
west   M6     ``scan_out[27:20]``              output  8     183.760 to 185.552
west   M6     ``scan_in[27:20]``               input   8     183.888 to 185.680
west   M6     ``scan_en``                      input   1     227.280
west   M4     ``geo_data[446:0]``, mixed bits  input   244   298.476 to 310.908
west   M4     ``scan_out[19:12],[3:0]``        output  12    302.844 to 315.132
west   M4     ``scan_in[19:12]``               input   8     307.596 to 310.332
west   M4     ``geo_ready``                    output  1     310.956
west   M4     ``geo_valid``                    input   1     311.004
west   M4     ``core_rst_n``                   input   1     381.324
west   M4     ``scan_out[11:4]``               output  8     396.684 to 397.452
west   M4     ``test_mode``                    input   1     398.748
west   M4     ``scan_in[11:4],[0]``            input   9     401.436 to 403.116
north  M5     ``ahb_htrans[0]``                input   1     1.116
north  M5     ``ahb_hprot[3:0]``               input   4     1.164 to 1.308
north  M5     ``ahb_hburst[2:0]``              input   3     1.356 to 1.452
north  M5     ``ahb_haddr[31:19]``             input   13    1.500 to 2.076
north  M5     ``ahb_hsize[2:0]``               input   3     65.772 to 66.588
north  M5     ``ahb_haddr[18:0]``              input   19    65.820 to 69.132
north  M5     ``fab_rst_n``                    input   1     66.348
north  M5     ``ahb_htrans[1]``                input   1     66.396
north  M5     ``ahb_hsel``                     input   1     66.492
north  M5     ``ahb_hready``                   input   1     66.540
north  M5     ``ahb_hreadyout``                output  1     67.308
north  M5     ``ahb_hrdata[31:0]``             output  32    67.596 to 69.900
north  M5     ``ahb_hresp``                    output  1     67.884
north  M5     ``ahb_hwrite``                   input   1     68.220
north  M5     ``fab_clk``                      input   1     69.324
north  M5     ``ahb_hwdata[31:0]``             input   32    69.948 to 71.436
north  M7     ``mfn_data[575:0]``              input   576   74.512 to 396.496
east   M4     ``set3_data[383:0]``             output  384   8.796 to 73.884
east   M4     ``set3_ready``                   input   1     47.004
east   M4     ``set3_valid``                   output  1     47.724
east   M4     ``set3_layer[1:0]``              output  2     62.892 to 63.708
east   M4     ``set2_data[383:0]``             output  384   102.636 to 167.724
east   M4     ``set2_ready``                   input   1     140.844
east   M4     ``set2_valid``                   output  1     141.564
east   M4     ``set2_layer[1:0]``              output  2     156.732 to 157.548
east   M4     ``set1_data[383:0]``             output  384   224.364 to 289.452
east   M4     ``set1_ready``                   input   1     262.572
east   M4     ``set1_valid``                   output  1     263.292
east   M4     ``set1_layer[1:0]``              output  2     278.460 to 279.276
east   M4     ``set0_data[383:0]``             output  384   318.204 to 383.292
east   M4     ``set0_ready``                   input   1     356.412
east   M4     ``set0_valid``                   output  1     357.132
east   M4     ``set0_layer[1:0]``              output  2     372.300 to 373.116
south  M7     ``mfs_data[575:0]``              output  576   74.512 to 396.496
=====  =====  ===============================  ======  ====  ======================

=======  ======  =====  ======  ======  ========  ==========  ==========
Pin      Use     Layer  Straps  Pieces  Run       Width (um)  Pitch (um)
=======  ======  =====  ======  ======  ========  ==========  ==========
``VDD``  power   M9     37      1       vertical  1.6         10.8
``VSS``  ground  M9     38      1       vertical  1.6         10.8
=======  ======  =====  ======  ======  ========  ==========  ==========

Pins of the partition
~~~~~~~~~~~~~~~~~~~~~

The partition has 927 pins: 925 signal pins on M4 and the two supply pins on
M6. ``core_clk`` stands at the middle of the west edge. The tables were
generated by ``scripts/pin_edges.py`` from P22's hand-off abstract of the
release build (``lbr_partition.lef``). The signal pins are those of the
a86b986 build, and only the supply pins differ.

====  =====  ===================  ======  ====  ======================
Edge  Layer  Pins                 Dir     Bits  At (um along the edge)
====  =====  ===================  ======  ====  ======================
west  M4     ``core_clk``         input   1     45.900
west  M4     ``bc_body[431:0]``   input   432   48.492 to 80.892
west  M4     ``cfg_wdata[31:0]``  input   32    49.068 to 73.788
west  M4     ``cfg_addr[7:0]``    input   8     67.884 to 90.828
west  M4     ``bc_layers[3:0]``   input   4     70.236 to 73.500
west  M4     ``scan_en``          input   1     71.004
west  M4     ``bc_valid``         input   1     75.084
west  M4     ``cfg_busy[3:0]``    output  4     77.724 to 78.588
west  M4     ``cfg_rdata[31:0]``  output  32    79.740 to 84.444
west  M4     ``rst_n``            input   1     80.748
west  M4     ``cfg_req``          input   1     80.940
west  M4     ``bc_credit``        output  1     81.804
west  M4     ``cfg_write``        input   1     82.524
west  M4     ``cfg_ack``          output  1     83.532
west  M4     ``scan_out[7:0]``    output  8     85.644 to 86.412
west  M4     ``test_mode``        input   1     90.348
west  M4     ``scan_in[7:0]``     input   8     90.396 to 90.732
east  M4     ``set_data[383:0]``  output  384   7.164 to 72.252
east  M4     ``set_ready``        input   1     45.372
east  M4     ``set_valid``        output  1     46.092
east  M4     ``set_layer[1:0]``   output  2     61.260 to 62.076
====  =====  ===================  ======  ====  ======================

=======  ======  =====  ======  ======  ==========  ==========  ==========
Pin      Use     Layer  Straps  Pieces  Run         Width (um)  Pitch (um)
=======  ======  =====  ======  ======  ==========  ==========  ==========
``VDD``  power   M6     17      30      horizontal  0.288       5.4
``VSS``  ground  M6     17      30      horizontal  0.288       5.4
=======  ======  =====  ======  ======  ==========  ==========  ==========

Each strap runs from x = 0.540 to 323.568 um and is given as 30 pieces, cut
at x = 9.154 + k x 10.8 um (k = 0 to 28), midway between the top's M7
straps. Neighbouring pieces overlap by 0.1 um, so each strap stays one
connected shape. The script counts the pieces on one centre line as one
strap. Section Static drop gives the reason for the pieces.

The partition's ``scan_in[i]`` and ``scan_out[i]`` of ``u_partP`` are the
top's ``scan_in[4+8P+i]`` and ``scan_out[4+8P+i]``, wired through with no
logic and no inversion.

Clocks
------

Clock pins
~~~~~~~~~~

==============  ==========  ==============================  ===========  ==========  ==================
Clock           Level       Pin                             Functional   Shift       Pin capacitance,
                                                                                     SS model
==============  ==========  ==============================  ===========  ==========  ==================
``core_clk``    top         west edge, M4                   714 ps       10 ns       5.02 fF
``fab_clk``     top         north edge, M5                  1,111 ps     10 ns       2.51 fF
``core_clk``    partition   west edge, M4                   714 ps       10 ns       11.60 fF
==============  ==========  ==============================  ===========  ==========  ==================

The two clocks are asynchronous. Every crossing ends at a synchronizer or at
held data that a synchronized handshake qualifies, and is bounded to one core
period (714 ps) in both modes. In scan shift each clock runs at 10 ns on its
own pin.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of a clock is the mean clock arrival at the level's
registers, from the clock pin, midway between early and late arrival. The
port budgets count from it (section Port budgets). Some registers are
clocked ahead of their place in the tree on purpose: those behind the
partition's landing clock gates by about 12 ps and those behind the top's
geometry clock gates by about 20 ps at SS (section The top's clock plan for
the partitions).

=========================  ======  ===========  ===============================================================
Level, clock               Corner  T30, P22     Release 1.1
=========================  ======  ===========  ===============================================================
top, ``core_clk``          SS      490.6 ps     471.5 ps
top, ``core_clk``          TT      369.3 ps     356.2 ps
top, ``core_clk``          FF      301.7 ps     292.8 ps
top, ``fab_clk``           SS      300.7 ps     287.9 ps
top, ``fab_clk``           TT      231.1 ps     220.7 ps
top, ``fab_clk``           FF      192.3 ps     183.4 ps
partition, ``core_clk``    SS      332.7 ps     312.1 ps
partition, ``core_clk``    TT      246.3 ps     234.8 ps
partition, ``core_clk``    FF      198.1 ps     191.9 ps
=========================  ======  ===========  ===============================================================

Source: the sign-off runs of the release 1.1 build, and those of T30 and P22
for release 1.0.

Spread
~~~~~~

The project's clock report (``make clock-report``) reads each level's final
layout database with its hand-off parasitics. Its limit is 5% of the period,
35.7 ps for ``core_clk`` and 55.6 ps for ``fab_clk``, on the whole tree and
on the registers of the port paths.

=========================  ======  ===========  ===================  ========  ========  ==============
Level, clock               Corner  Registers    Arrival              Mean      Spread    Port registers
                                                                                         within
=========================  ======  ===========  ===================  ========  ========  ==============
top, ``core_clk``          SS      5,027        480.3 to 501.0 ps    491.1 ps  20.7 ps   8.4 ps
top, ``core_clk``          TT      5,027        362.8 to 377.3 ps    369.3 ps  14.5 ps   4.7 ps
top, ``core_clk``          FF      5,027        295.8 to 308.7 ps    301.4 ps  13.0 ps   4.3 ps
top, ``fab_clk``           SS      1,250        295.8 to 312.2 ps    300.0 ps  16.4 ps   12.3 ps
top, ``fab_clk``           TT      1,250        226.1 to 241.2 ps    230.2 ps  15.1 ps   11.0 ps
top, ``fab_clk``           FF      1,250        187.3 to 201.2 ps    191.2 ps  13.9 ps   10.0 ps
partition, ``core_clk``    SS      19,212       317.5 to 343.0 ps    329.3 ps  25.5 ps   12.5 ps
partition, ``core_clk``    TT      19,212       232.9 to 256.7 ps    243.1 ps  23.8 ps   12.8 ps
partition, ``core_clk``    FF      19,212       185.9 to 210.1 ps    194.9 ps  24.2 ps   15.1 ps
=========================  ======  ===========  ===================  ========  ========  ==============

Source: ``make clock-report`` on T30 and P22. Every figure passes. Sign-off
reads a clock skew of 19.3 ps at the top and 27.5 ps in the partition, a
port skew of 13.7 ps and 16.3 ps, and a clock slew at the register clock pins
of at most 29.4 ps and 46.1 ps at TT against 60 ps (T30, P22 sign-off).

Each timing model describes its clock tree by ``min_clock_tree_path`` and
``max_clock_tree_path`` and bounds the clock by ``minimum_period``:

=========================  ======  ===========================  ==============
Level, clock               Corner  Clock tree path at a 20 ps   Minimum period
                                   pin slew, rise (min / max)   *(est.)*
=========================  ======  ===========================  ==============
top, ``core_clk``          SS      253.4 / 505.9 ps             695.9 ps
top, ``core_clk``          TT      210.8 / 393.7 ps             545.8 ps
top, ``core_clk``          FF      186.8 / 330.4 ps             463.6 ps
top, ``fab_clk``           SS      285.5 / 312.8 ps             914.2 ps
top, ``fab_clk``           TT      220.3 / 243.4 ps             653.9 ps
top, ``fab_clk``           FF      183.4 / 203.5 ps             513.8 ps
partition, ``core_clk``    SS      281.1 / 329.6 ps             703.4 ps
partition, ``core_clk``    TT      211.3 / 253.6 ps             630.9 ps
partition, ``core_clk``    FF      171.6 / 210.5 ps             599.7 ps
=========================  ======  ===========================  ==============

Source: the hand-off timing models of T30 and P22. The top's shortest clock
tree path ends at a FIFO SRAM's clock pin, which is clocked ahead of the
registers.

The top's clock plan for the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` pin drives one buffer beside it
(``core_clk_partition_root``), and its net (``core_clk_partitions``) feeds
two trees. One is a small balanced tree of its own to the four partitions'
clock pins. The other is a delay line of ``BUFx12f`` stages
(``core_clk_delay_0`` onwards, standing side by side beside the pin) that
feeds the root of the top's register tree. The partitions' set outputs and
the top's registers thus share the port and that buffer. The line is common
to every top register, so it adds no skew among them. Its length sets the
top's registers level with the partitions' registers, which lie behind each
partition pin by the partition's own insertion delay.

The rule compares late arrivals at SS. The partitions' registers arrive at
the partition pin's late arrival plus the partition's mean late register
arrival behind its pin, read from ``clock.txt`` at the pin's slew. The
clock-tree stage sets the line by whole stages within half a stage (8 ps)
of that arrival, first on the placement estimate and then on global routes
of the partitions' tree, and the global-route stage sets it again on its
own routes. Both stages take 55 ps (``partition_estimate_error``) off the
partitions' arrival, since the global routes put the partitions' registers
that much later than extraction of the routed top does (T34). Hold is thus
repaired before routing against nearly the clock that the ECO stage levels
on the extracted wires. The ECO stage sets the line again on the
extraction, without the correction, and then its stages move to a faster or
slower threshold voltage, about 4 ps each at SS, until the top's registers
lie within a quarter of a stage (4 ps).

The partition's mean late register arrival behind its pin at SS, as
``clock.txt`` gives it for four pin slews:

=====================  ==========  ======================================================================
Partition pin slew     P22         Release 1.1
=====================  ==========  ======================================================================
20 ps                  328.3 ps    328.8 ps
40 ps                  331.8 ps    333.4 ps
60 ps                  334.8 ps    336.4 ps
80 ps                  337.1 ps    339.3 ps
=====================  ==========  ======================================================================

===================================  ================================================================================
Stage of the release 1.1 top         Line stages, and the late arrivals at SS of the top's and the partitions' registers
===================================  ================================================================================
clock tree, placement estimate       11 stages; 483.7 and 477.3 ps
clock tree, global routes            10 stages; 499.4 and 493.8 ps
global route                         10 stages; 497.0 and 493.7 ps
ECO, on the extraction               13 stages; 516.0 and 515.3 ps
ECO, threshold voltages set          13 stages, all LVT; 516.0 and 515.3 ps
===================================  ================================================================================

The arrivals of the partitions' registers rest on the partition's views and
are *(est.)*, and those of the first three stages have 55 ps taken off. The
line ends with all 13 stages in LVT, and the
top's registers lie
0.7 ps
from the partitions'. In T30 the line had 16 stages, and the top's
registers ended 3.8 ps behind the partitions'. The clock report of the
release 1.1 build puts the top's registers at a mean of 472.1 ps at SS, and
the partitions' pins at the early end of its macro clock pins.

The clock gates of the top's geometry input registers hang one tree level
higher, each behind a lead buffer (``clkbuf_lead_<n>``) where that brings
its lead nearer 20 ps at SS, and the partition's landing clock gates hang
the same way with an aim of 12 ps. These registers capture inputs whose
minimum delay is 0, so they need fewer hold buffers. Each SRAM's clock
comes from a copy of a tree buffer (``*_clock_buffer``), moved up the tree
until the macro is clocked 25 ps (FIFO) or 20 ps (store) at FF ahead of the
earliest register that launches into it, and reaches the pin through a
buffer beside it (``*_clock_pin_buffer``). The clock report puts the eight
macro clock pins of the top (four partitions, four SRAMs) at 166.8 to
422.7 ps at SS.
On the routed wires the ECO stage moves tree cells to other threshold
voltages to hold each clock's spread within 30 ps at the top and 25 ps in
the partition, at SS and then at FF.

What the integrator must not change:

* any cell or wire of the block's clock trees: ``core_clk_partition_root``
  and the partitions' tree, the delay line and its threshold voltages, the
  lead buffers in front of clock gates, the SRAM clock buffers and the
  register trees with the threshold voltages that the ECO stage gave their
  cells. The alignment holds only as built;
* the clock of the partitions' pins against the top's registers: the
  partitions are clocked early by about their insertion delay (312.1 ps
  at SS in the release 1.1 sign-off) on purpose, and no chip tool may balance or skew the block's
  internal clock pins;
* the clock pins' environment as timed: each clock pin is one sink of its
  own chip clock, and the block's trees were set with the pin driven by the
  constraints' driving cell (``BUFx4_ASAP7_75t_R``). Both trees inside hang
  on the one buffer at the ``core_clk`` pin, so its slew moves them
  together.

The chip's tree must deliver the clock to the registers that face the
block's ports at the block's insertion delay after the clock pin (section
Insertion delay), at each corner, since the port budgets count from that
arrival.

Port budgets
------------

A budget is the external delay on a port, counted from the block's mean
register clock arrival of the port's clock: the time that the neighbour's
launch flop and the wire up to the pin take (input), or that the wire from
the pin and the neighbour's capture flop's setup take (output). The minimum
external delay is 0 on every port, so the block keeps hold with no delay
outside it. The same budget applies in both directions of a handshake.

Environment of every port, at both levels and in both modes:

===============================  ==========================================================
Item                             Value
===============================  ==========================================================
driver of every input            ``BUFx4_ASAP7_75t_R``, pin Y (``set_driving_cell``); left
                                 out of the hand-off timing models
load on every output             10 fF
clock uncertainty                setup 21 ps (``core_clk``), 33 ps (``fab_clk``); hold 8 ps
on-chip variation                0.95 early, 1.05 late on cells and nets; 0.90 and 1.10 on
                                 the SRAM's arcs
===============================  ==========================================================

Top
~~~

=====================  =========================================  ============  ===========  ===========  =================
Interface              Ports                                      Clock         In (func)    Out (func)   Input pin
                                                                                                          capacitance, SS
=====================  =========================================  ============  ===========  ===========  =================
geometry, west         ``geo_valid``, ``geo_data[447:0]`` in;     ``core_clk``  290 ps       290 ps       0.69 to 9.47 fF
                       ``geo_ready`` out
setup ports, east      ``setN_ready`` in; ``setN_valid``,         ``core_clk``  360 ps       360 ps       1.28 to 1.50 fF
                       ``setN_layer[1:0]``, ``setN_data[383:0]``
                       out
AHB-Lite, north        ``ahb_hsel``, ``ahb_haddr``,               ``fab_clk``   500 ps       500 ps       0.01 to 12.20 fF
                       ``ahb_htrans``, ``ahb_hwrite``,
                       ``ahb_hsize``, ``ahb_hburst``,
                       ``ahb_hprot``, ``ahb_hwdata``,
                       ``ahb_hready`` in; ``ahb_hreadyout``,
                       ``ahb_hresp``, ``ahb_hrdata`` out
return bus             ``mfn_data[575:0]`` in (north),            ``fab_clk``   555 ps       555 ps       19.91 to 26.35 fF
                       ``mfs_data[575:0]`` out (south)
scan, core chains      ``scan_in``, ``scan_out`` bits 0 to 2      ``core_clk``  357 ps       357 ps       1.35 to 13.30 fF
                       and 4 to 35
scan, fabric chain     ``scan_in[3]``, ``scan_out[3]``            ``fab_clk``   556 ps       556 ps
test controls          ``scan_en``, ``test_mode``                 ``core_clk``  357 ps,      none         7.78, 4.55 fF
                                                                                held at 0
resets                 ``core_rst_n``, ``fab_rst_n``              own domain    0 ps, at     none         8.72, 14.51 fF
                                                                                most 714 ps
                                                                                to the
                                                                                first flop,
                                                                                no hold
=====================  =========================================  ============  ===========  ===========  =================

In shift every port but ``scan_en`` has 3,000 ps in and out, counted from
the mean register arrival of its interface's clock: ``fab_clk`` for
``fab_rst_n``, the AHB ports, the return bus and ``scan_in[3]``/``scan_out[3]``,
``core_clk`` for the rest. ``test_mode``, ``core_rst_n`` and ``fab_rst_n`` are
held at 1 in that mode. ``scan_en`` is left free, because the timer passes no
clock edge through a clock gate whose test enable is held at 1. It reaches
the chains of both clocks and is static while they shift, so it is bounded
like a reset pin: 0 ps, at most 714 ps from the pin to every flop and clock
gate of either clock, and no hold check. Of that bound the top takes 244 ps
to each partition's ``scan_en`` pin, and the partition the other 470 ps
(section Shift timing). Input pin capacitances are from T30's SS model.

The budgets assume of the neighbours:

* the clip-and-cull unit raises ``geo_valid`` independently of
  ``geo_ready`` and holds ``geo_valid`` and ``geo_data`` until the transfer;
  ``geo_ready`` comes from a flop;
* each setup unit may raise ``setN_ready`` before or after ``setN_valid``,
  also only after seeing it, and may drop it at any time; ``setN_valid``,
  ``setN_layer`` and ``setN_data`` come from flops through one buffer each in
  the east strip and stay stable until the transfer;
* the AHB master follows AHB-Lite and takes ERROR responses. The slave
  decodes ``ahb_haddr[11:2]``, so the fabric gives each block a 4 KB region
  and drives ``ahb_hsel``; an access waits at most 24 ``fab_clk`` cycles at
  the nominal clocks (the interface specification, section AHB behaviour);
* the return bus's neighbours launch and capture it in flops near the
  block's north and south edges; ``mfs_data`` is ``mfn_data`` two
  ``fab_clk`` stages later.

Partition
~~~~~~~~~

The partition's budgets are set by the top's floorplan, each port's far end
being a top register or a top port. They concern the chip only through the
top, and flat timing checks them (section Flat timing).

===========================  =================================================  ===========  ===========  ===================================
Interface                    Ports                                              In (func)    Out (func)   Far end in the top
===========================  =================================================  ===========  ===========  ===================================
broadcast link               ``bc_valid``, ``bc_body[431:0]``,                  360 ps       300 ps       broadcast register at mid-height of
                             ``bc_layers[3:0]`` in; ``bc_credit`` out                                     the west column, about 180 um
reset                        ``rst_n`` in                                       330 ps                    reset register beside it; 30 ps
                                                                                                          kept for the partition's reset tree
configuration                ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``,     450 ps       360 ps       bridge at the north end of the
                             ``cfg_wdata[31:0]`` in; ``cfg_ack``,                                         column, up to 325 um
                             ``cfg_rdata[31:0]``, ``cfg_busy[3:0]`` out
setup port                   ``set_ready`` in; ``set_valid``,                   420 ps       420 ps       the top's east port through one
                             ``set_layer[1:0]``, ``set_data[383:0]`` out                                  strip buffer (360 ps plus the buffer)
test                         ``scan_en``, ``test_mode``, ``scan_in[7:0]`` in;   357 ps       357 ps       half the period
                             ``scan_out[7:0]`` out
===========================  =================================================  ===========  ===========  ===================================

In shift every partition port but ``scan_en`` has 3,000 ps in and out, and
``test_mode`` is held at 1. ``scan_en`` is left free, so that the gated
registers keep their clocks in the timer, and is bounded as a static input to
470 ps from its pin to every flop and clock gate, with no hold check: the
partition's share of the top's 714 ps.

These committed budgets are unchanged from release 1.0, and the
partition's sign-off, its views and its hand-off constraints read them
alone. They leave the top too little for its wires and logic between a
top port or register and the partition's pin, such as the 66 ps from a top
scan input to a partition's ``scan_in`` pin, and a partition whose hold
repair spends that room on its port paths fails setup at the top. The
partition's layout flow therefore times these ports against tighter setup
budgets of its own, kept in its flow settings: ``flow_input_budgets`` and
``flow_output_budgets`` in every stage from the placement on, and
``eco_input_budgets`` and ``eco_output_budgets`` in the ECO stage alone,
over the others. They count from the same mean register arrival, and leave
the minimum delays, the shift mode and every other constraint as
committed.

=============  ============================================  =========  ============  =========
Interface      Ports                                         Committed  Placement on  ECO stage
=============  ============================================  =========  ============  =========
test           ``scan_in[7:0]`` in                           357 ps     433 ps        443 ps
test           ``scan_out[7:0]`` out                         357 ps     433 ps        433 ps
configuration  ``cfg_req``, ``cfg_write``, ``cfg_addr``,     450 ps     465 ps        475 ps
               ``cfg_wdata`` in
configuration  ``cfg_ack``, ``cfg_rdata``, ``cfg_busy`` out  360 ps     360 ps        380 ps
broadcast      ``bc_valid``, ``bc_body``, ``bc_layers`` in   360 ps     370 ps        395 ps
setup port     ``set_ready`` in                              420 ps     420 ps        430 ps
=============  ============================================  =========  ============  =========

Each is the committed budget plus what the top's wires and logic took
beyond it in trials of the top on new partition views, and about 10 ps. The
scan ports carry the top's 66 ps of wire (T37b missed setup by 45.0 ps into
``scan_in``, and T38 by 28.7 ps into the top's ``scan_out`` ports, where a
chain that ends in a southern band leaves its last flop far from its port).
The configuration and broadcast inputs gain 15 ps and 10 ps after T37b's
smaller misses into ``cfg_wdata`` (7.9 ps) and ``bc_body`` (11.4 ps). In
the ECO stage, where a few paths at a time are mended, the budgets also
cover what T38 missed by (11.1 ps into ``bc_body``, 7.9 ps from
``cfg_ack``, 2.2 ps into ``scan_in`` and 1.9 ps into ``cfg_wdata``) and the
2.9 ps that it left into ``set_ready``. The ECO stage's larger budgets into
``bc_body`` and ``cfg_wdata`` are not used earlier because from the
placement on they pulled the landing logic west and cost 113 ps on its
paths to the east bank's write data (P33). The ECO stage's clock balance is
judged against the committed budgets. Its last report gives the slack
against both, and the flow-slack gate reads the one against the committed
budgets: P43 ends at +4.8 ps of setup against them and at -8.1 ps at 4 ends
against its own, where sign-off reads +9.8 ps (the build of commit 222eb57).

Sign-off wants every input port to meet a buffer before its logic. In the
partition an input met one where a hold buffer stood at its pin, and with
fewer hold buffers in release 1.1 one met its logic directly (``cfg_req`` in
P32). In its last round the ECO stage therefore puts a ``BUFx4f`` (SLVT)
beside the pin of every input, the clocks aside, whose net reaches a cell
that is neither a buffer nor a block's pin
(``port_input_<port>_buffer``). In release 1.1 it buffers
six in P40 and none in T45.

Resets
------

=================  ===========================  ==================================================
Pin                Where                        Path
=================  ===========================  ==================================================
``core_rst_n``     west edge, M4                ``lbr_reset_sync`` on ``core_clk`` (``u_core_reset``);
                                                the synchronized reset drives the top's core logic
                                                and the partition reset register ``part_rst_n``,
                                                which drives each partition's ``rst_n``
``fab_rst_n``      north edge, M5               ``lbr_reset_sync`` on ``fab_clk`` (``u_fab_reset``)
                                                for the fabric domain, and a second one on
                                                ``core_clk`` (``u_fab_reset_core``) for the core
                                                side of the bridge
partition          ``rst_n``, west edge         registered once more in the partition; the partition
``rst_n``                                       has no synchronizer and does not use its
                                                ``test_mode`` pin
=================  ===========================  ==================================================

Both reset pins are active low and may be asserted and released at any time
with respect to either clock. Each synchronizer is two plain flops, which
synchronize both assertion and release, and the logic uses the synchronized
reset synchronously. Both clocks must run during a reset. A partition enters
and leaves reset two core cycles after the top.

Minimum length: each reset pin must stay low for at least 16 ``core_clk``
cycles and at least 16 ``fab_clk`` cycles (17.8 ns at the nominal clocks),
alone or together with the other pin. The specification, section Minimum
reset length, gives the longest chain that a core reset must clear, step by
step.

Each domain alone (the interface specification, sections Core reset alone
and Fabric reset alone, gives each edge):

======================  =================================================================================
Reset                   Effect
======================  =================================================================================
``core_rst_n`` alone    clears all core state: the FIFO, the credit counters (back to 6), the partitions,
                        the layer state and the counters. ``fab_clk`` and AHB keep running and the return
                        bus is not disturbed. AHB transfers get ERROR responses from 4 ``fab_clk`` cycles
                        after the core's edge A2 until its edge R2, and a waiting access not ended by
                        the sixth ``fab_clk`` edge after A2 ends with ERROR
``fab_rst_n`` alone     clears the AHB slave, the fabric side of the bridge and the return-bus registers
                        (``mfs_data`` is 0); a synchronized copy clears the core side of the bridge.
                        Geometry traffic and the setup ports are not disturbed. The slave starts with
                        an ERROR response
======================  =================================================================================

Test-mode bypass: in each ``lbr_reset_sync`` the output is
``test_mode ? rst_in_n : stage2``. With ``test_mode`` at 1 the reset pin
reaches the domain's logic directly, past the two synchronizer flops, so the
tester controls reset without the synchronizer's delay. The partitions'
``rst_n`` still passes ``part_rst_n`` and the partition's own reset register.
In scan shift the tester holds both reset pins high, which the shift
constraints state. In the functional mode ``test_mode`` is 0, and each reset
pin is bounded to one core period (714 ps) to its synchronizer with no hold
check.

Test
----

=======  ============  ==============  =================================================
Mode     ``scan_en``   ``test_mode``   Clocks and resets
=======  ============  ==============  =================================================
func     0             0               ``core_clk`` 714 ps, ``fab_clk`` 1,111 ps
shift    1             1               each clock at 10 ns (100 MHz) on its own pin; both
                                       reset pins held high
=======  ============  ==============  =================================================

Scan flops are ``SDFH`` cells stitched by location after the first global
placement (the specification, section Scan and clock gating). Chains never
mix clocks. The 12 synchronizer flops of the top are plain flops and stay
out of the chains, and so do the spare flops (section Spare cells). Clock
gates take their test enable from ``scan_en``, which reaches every scan flop
and clock gate through a buffer tree that the placement stage builds.

Chains
~~~~~~

The chip sees 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``: four of
the top and eight of each partition. Lengths and polarities were traced on
the hand-off netlists of T30 and P22 for this manual, with the chain tracer
of the scan flush, and are the same as T29's. Polarity 1 means that
``scan_out`` carries the inverse of the bit shifted in.

=========  ===================  ============  =========================================  =============  ================
Level      Chain                Clock         Ports                                      Flops          Polarity
=========  ===================  ============  =========================================  =============  ================
top        0, 1, 2              ``core_clk``  ``scan_in[2:0]``, ``scan_out[2:0]``        1,674, 1,673,  0, 1, 0
                                                                                         1,674
top        3                    ``fab_clk``   ``scan_in[3]``, ``scan_out[3]``            1,244          0
partition  0 to 7 of            ``core_clk``  ``scan_in[4+8P+7:4+8P]``,                  2,402, 2,402,  0, 0, 0, 1, 0,
           ``u_partP``                        ``scan_out[4+8P+7:4+8P]``                  2,402, 2,401,  1, 1, 1
                                                                                         2,402, 2,401,
                                                                                         2,401, 2,401
=========  ===================  ============  =========================================  =============  ================

Every scan flop is in a chain: 6,265 at the top and 19,212 in each
partition, 83,113 in all. The longest chain has 2,402 flops, so one load
takes 2,402 shift cycles, 24.02 us at 100 MHz.

Shift timing
~~~~~~~~~~~~

=============================  ===============  ===============  ==========================
Level                          Setup, shift,    Hold, shift,     Source
                               SS               FF
=============================  ===============  ===============  ==========================
partition                      +37.0 ps         +7.1 ps          P43 sign-off
top                            +42.6 ps         +7.2 ps          T55 sign-off
flat, top with four            +101.1 ps        +8.0 ps          ``make flat-timing``, T55
partitions                                                       with P43
=============================  ===============  ===============  ==========================

Each figure of setup is the scan enable's: the shift paths themselves have
nanoseconds to spare. The top bounds ``scan_en`` to 714 ps from its pin to
every flop and clock gate, and reaches each partition's pin within its
share of 244 ps (199.0 ps at SS on T55's ECO extraction). The partition
bounds it to 470 ps from its own pin, and its tree reaches all 19,912 of its
pins within 359.5 ps, to which the SE pin's setup adds about 75 ps. Flat
timing times the whole bound from the top's pin. Figures from the build of
commit 222eb57.

Scan flush
~~~~~~~~~~

``make scan-flush`` writes the gate netlist of each level's latest stitched
layout database, which is the final stage's in a full build, traces every
chain from ``scan_in[i]`` through buffers and inverters to ``scan_out[i]``,
and simulates a flush of a 96-bit pattern (a walking one, a walking zero and
random bits) through each chain in the shift mode at 10 ns, with both reset
pins high. At the top the partitions are black boxes, and the check proves
that each partition's scan ports are wired straight to the top's ports
``4+8P+i``. Copies with a chain cut (partition chain 1, top chain 3) and two
chains swapped (partition chain 5) must fail.

In the release build of commit e0ef373 the scan flush read the final
databases of P22 and T30, the netlists that are handed off. Every chain
passed with 0 mismatches in 96 bits, 8 chains in the partition and 4 at the
top, while the bad copies failed (the run record *Release 1.0 build*).

Power
-----

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

=========  ======  =====  =========================  ==================  ==========  ===========  ============
Level      Net     Layer  Pin shapes                 Run                 Width       Spacing      Pitch
=========  ======  =====  =========================  ==================  ==========  ===========  ============
top        VDD     M9     37 straps                  north to south      1.6 um      3.8 um       10.8 um
top        VSS     M9     38 straps                  north to south      1.6 um      3.8 um       10.8 um
partition  VDD     M6     17 straps of 30 pieces     west to east        0.288 um    0.096 um     5.4 um
partition  VSS     M6     17 straps of 30 pieces     west to east        0.288 um    0.096 um     5.4 um
=========  ======  =====  =========================  ==================  ==========  ===========  ============

========  ==========================  ==========================  ============================================
Layer     Partition (P22)             Top (T30)                   Use
========  ==========================  ==========================  ============================================
M1, M2    0.018 um rails              0.018 um rails              standard-cell rails, following the rows
M4        SRAM pins                   SRAM pins                   the SRAMs' own supply pins, reached from M5
M5        0.12 um, spacing 0.072,     0.12 um, spacing 0.072,     vertical straps
          pitch 1.62 um               pitch 2.7 um
M6        0.288 um, spacing 0.096,    0.288 um, spacing 0.096,    horizontal straps; the partition's pins
          pitch 5.4 um                pitch 5.4 um
M7        none                        0.544 um, spacing 0.48,     vertical straps, down to the partitions'
                                      pitch 10.8 um               M6 pins over the partitions
M8        none                        1.6 um, spacing 3.8,        horizontal mesh
                                      pitch 10.8 um, offset 2.0
M9        none                        1.6 um, spacing 3.8,        vertical mesh; the top's pins
                                      pitch 10.8 um, offset 2.0
========  ==========================  ==========================  ============================================

The top's grid was analysed with a bump array over the block: 64 VDD and 64
VSS pads of 16 um on a 50 um lattice, the VDD lattice from (14.46, 14.46) um
and the VSS lattice offset by half a pitch, each pad feeding the M9 straps of
its net that it covers (384 VDD and 352 VSS source points in sign-off). The
drop figures below assume that feed, so the chip's bumps or grid must feed
the M9 straps at least as densely.

Power and current
~~~~~~~~~~~~~~~~~

Sign-off computes power at TT (0.70 V) on the testbench's workload, and the
static drop at 0.70 V. All figures are estimates *(est.)* for the SRAM's
share, and at the top for the partitions' share.

=========================================  =====================  ======================
Figure                                     Partition (P22)        Top (T30)
=========================================  =====================  ======================
power on the workload, TT                  77.2 mW                364.8 mW
of which SRAMs (model, plus 2.5 mW         27.0 mW                26.9 mW (FIFO); the
assumed per macro)                                                partitions' in their
                                                                  77.2 mW each
of which partitions                                               308.7 mW (4 x 77.2)
clock network                              11.3 mW                4.7 mW
leakage                                    0.60 mW                0.59 mW (without the
                                                                  partitions)
current per rail, VDD in and VSS out       110 mA                 521 mA
(power / 0.70 V)
average per bump (64 per rail)                                    8.1 mA
largest current in one grid segment        0.35 mA VDD,           4.4 mA VDD,
                                           0.36 mA VSS            3.8 mA VSS
=========================================  =====================  ======================

Source: the power and IR checks of the P22 and T30 sign-off runs. The
currents per rail and per bump divide those figures. T29, whose partition
straps took their current at one point each, read 16.1 mA on VDD and
22.1 mA on VSS in its largest grid segment.

Static drop
~~~~~~~~~~~

The locked sign-off limits share 3% of the supply between the levels:
1% inside a partition and 2% at the top. The rail from a bump to a
partition cell is given as the sum of the two levels' sign-off drops.

==========================================  =====================  =====================  ===========
Analysis                                    VDD                    VSS                    Limit
==========================================  =====================  =====================  ===========
partition, sign-off (P22)                   0.22% (1.54 mV)        0.26% (1.82 mV)        1%
top, sign-off (T30)                         0.86% (6.03 mV)        1.27% (8.87 mV)        2%
rail from bump to partition cell            1.08% (7.57 mV)        1.53% (10.69 mV)       3%
(both sign-off runs added)
top, ``make ir-spread`` (T30)               1.31% (9.2 mV)         0.98% (6.8 mV)         2%
==========================================  =====================  =====================  ===========

Both sign-off runs pass their drop items. The top's worst VSS points are at
the FIFO SRAMs (8.87 mV at ``u_fifo.u_odd_high.u_macro``, 7.50 to 8.53 mV
at the other three), and its worst VDD points are at top cells in the west
column beside the SRAM stack (6.03 mV at a clock buffer at x 40.77,
y 278.91 um). Where the top's grid meets the partitions its drop is at most
0.59% on VDD (``u_part0``) and 0.45% on VSS (``u_part3``). The added rail
figures bound the rail from above, with margin, because the two levels'
worst points lie in different places. Source: the IR checks of the P22 and T30 sign-off runs and their
voltage tables. All drops are *(est.)*.

Sign-off's drop analysis takes a hardened block's current in at the middle
of each shape of its supply pins. Inside the partition the current enters
the M6 straps all along them, through the M5 straps every 1.62 um. The
partition's abstract therefore gives each M6 strap as 30 pieces, cut midway
between the top's M7 straps (10.8 um pitch, cuts at partition x = 9.154 +
k x 10.8 um), with 0.1 um of overlap at each cut (section Pins of the
partition). The middle of each piece lies at or near an M7 strap pair, so
the top's analysis takes each partition's current in along its straps, where
the M7 vias land. The top's power grid stage fails if an M7 strap crosses a
cut, because the M6 to M7 via array under that strap would be split in two
with its cuts too close at the seam. A change of the top's M7 pitch or
offset must therefore move the cuts with it. T29, whose abstract gave each
strap whole, read 7.73% on VDD and 5.97% on VSS in sign-off, most of it in
the M6 beside the middles of the straps. The run record *Static drop at the
top* gives the change and its figures.

``make ir-spread`` is a second analysis of the top grid, by the router, and
is kept as one of the project's own checks. It cuts every piece of the
partitions' supply pins again at the partition's M5 strap pitch of 1.62 um
(7,140 pieces) and draws each partition's 77.2 mW evenly over them, with the
sign-off run's instance powers and the bump array at 0.70 V. It draws
354.8 mW in all, the sign-off powers without the 10 mW assumed for the four
FIFO SRAMs. On T30 it reads 1.31% on VDD and 0.98% on VSS against 2%, the
same with the abstract's pieces as they stand, and puts both worst points on
the partitions' pins (``u_part0`` for VDD, ``u_part3`` for VSS). With its
figures in place of the top's sign-off, the rails come to 1.53% on VDD and
1.24% on VSS against 3%. Its bad copy (``make ir-spread-bad``, a limit of
0.01%) failed as it must in the release build of commit e0ef373.

Flat timing
-----------

``make flat-timing`` times the whole hierarchy at gate level: one session per
corner and mode, SS and FF, func and shift (four sessions).

* It reads the cell libraries of the corner (RVT, LVT and SLVT logic, RVT
  and LVT sequential cells) and the SRAM's typical model, but not the
  partition's timing model, so that each of the four partition instances
  links to the partition's netlist.
* It reads the hand-off netlists of both levels, the top's parasitics, and
  the partition's parasitics under each of the four instances.
* It reads the top's constraints of the mode with the clock tree built and
  every clock propagated.
* It reports the worst setup and hold slack and the endpoints under 0 ps,
  and fails if any. ``make flat-timing-bad`` raises the passing slack to
  1,000 ps and must fail. It failed in the release build of commit e0ef373.

=======  ======  ============  ===========  ======================
Mode     Corner  Setup         Hold         Result
=======  ======  ============  ===========  ======================
func     SS      +4.8 ps       +16.5 ps     pass, 4 instances
func     FF      +126.6 ps     +8.0 ps      pass, 4 instances
shift    SS      +101.1 ps     +16.5 ps     pass, 4 instances
shift    FF      +315.7 ps     +8.0 ps      pass, 4 instances
=======  ======  ============  ===========  ======================

Source: ``make flat-timing`` on T55 with P43, in the build of commit
222eb57. Slacks on SRAM paths are *(est.)*. The shift mode's setup at SS is
the scan enable's bound from the top's pin to the partitions' flops (section
Shift timing). For comparison, T55's sign-off on the partition's models
reads setup +12.1 ps at SS and hold +7.2 ps at FF in the functional mode,
and P43's sign-off +9.8 ps and +7.1 ps.

Which views for which analysis:

=================================  ========================================================
Analysis                           Views
=================================  ========================================================
setup, chip level                  ``nyeri_lbr_ss.lib`` (0.63 V, 100 C)
hold, chip level                   ``nyeri_lbr_ff.lib`` (0.77 V, 0 C), and
                                   ``nyeri_lbr_ss.lib`` for hold at SS
typical timing, power              ``nyeri_lbr_tt.lib`` (0.70 V, 25 C); sign-off's power
                                   is at TT
flat, any corner                   ``nyeri_lbr.v`` and ``lbr_partition.v`` with both
                                   ``.spef`` files (one extraction for all corners), the
                                   corner's cell libraries and the SRAM's typical model,
                                   with the top's constraints of the mode and corner,
                                   ``nyeri_lbr.func.CORNER.sdc`` or
                                   ``nyeri_lbr.shift.CORNER.sdc``
scan shift                         the shift constraints, flat; no timing model covers the
                                   shift mode
placement and routing              ``nyeri_lbr.lef``
layout merge, DRC, LVS             ``nyeri_lbr.gds`` with the SRAM's layout merged in
=================================  ========================================================

The project judges TT only in sign-off and power; flat timing runs at SS and
FF.

Runs behind this manual
-----------------------

The release 1.1 figures come from
the sign-off runs and project checks of the release 1.1 build of commit 12c4ef9 (P40, T45), recorded in the run record *Release 1.1 build*.
The release 1.0 figures were read from these runs of the release build of
commit e0ef373, or from a scratch build of the same code whose hand-off
files have the same SHA-256 sums and whose own checks printed the same
lines:

* the sign-off runs of P22 and T30;
* ``make flat-timing``, ``make clock-report``, ``make ir-spread`` (with the
  pieces cut again and as they stand), ``make cell-breakdown`` and the cell
  audit, on T30 and P22;
* the logs of T30's flow stages.

These were run for this manual on the build's files, writing nothing into
the build:

* ``scripts/pin_edges.py`` on both abstracts, and ``sha256sum -c`` in both
  hand-off folders;
* a timing session at SS, TT and FF on T30, and at SS on T29, where it
  gives the a86b986 build's figures again;
* the scan flush's chain tracer on both hand-off netlists;
* the floorplan check on T30's placed layout, which passes with 0
  violations, while its bad case fails as it must;
* reads of the hand-off timing models and of the sign-off voltage tables.

The release build of commit e0ef373 also ran the scan flush, the four-state
reset check, the credit-loop bench, the project's equivalence check and the
bad copies of every own check, all of which passed or failed as they must
(the run record *Release 1.0 build*). The project's equivalence check reads
each level's routed database from before the ECO stage, and the sign-off
command's equivalence check reads the final netlists. The sign-off testbench
ran with its access bound of 24 fabric cycles, and the longest access that
it measured was 9 cycles. Not run: the protocol models, and any timing,
power or drop analysis with a vendor model of the SRAM.

Not covered by the hand-off
---------------------------

* the SRAM's layout, its timing at SS and FF and its power model (section
  The SRAM in the GDS);
* power, current and drop at SS or FF, and any dynamic drop or
  electromigration limit;
* antenna rules, which the kit does not have;
* a full DRC run (sign-off ran the deck on sampled windows) and an LVS with
  device extraction.
