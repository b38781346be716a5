Clock plan and hold recovery (P23 to P31, T31 to T37)
=====================================================

These runs rework the clock trees and the hold repair of both levels for
release 1.1. The record *Hold buffers, power and SRAM clocks of release 1.0*
gives the causes that they work from. Trials of the partition started from
P22's placement, and those of the top from T30's placement with release
1.0's partition views, unless a run says otherwise. Release 1.1 did not
close in this round: the builds of it (P31a to P31d, T37a and T37b) are
at the end, and the layout flow on the main line went back to release
1.0's (commit message of the change after the trial configuration). The
changes stay in the history, from commit bd78a7b on, and the run record
*Closing release 1.1 (P32 to P40, T38 to T45)* goes on from them to the
release.

Partition clock latency
-----------------------

The partition's pin is at the middle of its west edge, and its registers
spread over 324 um by 92 um. In P22 a register's clock passed up to 12
buffers: three to reach the block's middle at about 100 ps, two of the
builder's branching levels, leaf levels, and for 17,820 of the 19,212
registers a clock gate and its own subtree. The builder balances every
branch to the latest, which is the subtree of a large clock gate (690
registers behind ``u_read_sel.u_head_gate`` spread over 100 um, 128 to 141
ps below the gate).

Each attempt was judged on the tree as built, at the slow corner with the
placement estimate, and the better ones at global route. Mean register
arrival behind the pin:

================================================================  ==========  ==========
Tree                                                              placement   global route
================================================================  ==========  ==========
P22's settings: clusters of 24, skew limit 25 ps                  346.6 ps
clusters of 40                                                    331.1 ps
skew limit 40 ps                                                  311.9 ps
clusters of 40 and skew limit 40 ps                               320.8 ps    331.3 ps
the same, upper tree on M5 and M6 only                            320.8 ps    326.4 ps
large clock gates copied, one copy for each 24 registers          307.5 ps
own trunk of two BUFx24 from the pin to the middle                324.7 ps
own trunk, builder on its end and on the gates' nets only         439.3 ps
BUFx16f and BUFx24 allowed in the tree                            339.6 ps
================================================================  ==========  ==========

* Clusters and skew limit. At a limit of 25 ps the builder pads every branch
  for the skew that it expects routing to add (48 ps by its own message), two
  levels in all. With 40 ps it built one level fewer, and the ECO stage holds
  the routed spread instead. Clusters of 40 gave 715 tree buffers in place of
  895 and were kept for the clock power.
* Upper tree on M5 and M6 (P23, P24). Five picoseconds at global route. Both
  runs routed, and their ECO stages left shorts on M6 at the SRAM pin edges
  for over 20 minutes, so both were stopped and the tree stayed on M4 to M6.
* Copied clock gates. A copy of each large gate for every 24 or 32 of its
  registers took 14 ps, since the builder then padded the small gates up to
  the copies. Not used: each copy is another enable load and equivalence
  point for 14 ps.
* Own trunk. The builder takes buffers in front of its root as part of the
  tree and buffers the net again. Built only below the trunk's end, it does
  not balance gated against free branches, and the spread came out at 231
  ps.
* Stronger buffers. The builder placed them where BUFx12f would do and the
  tree came out later.

Routed, P25 reached 299.8 ps, and the release builds' partitions 296.0 to
306.7 ps (their clock reports). What limits it is the outline: the register farthest from
the pin is about 370 um of wire away, which costs about 150 ps of buffered
wire at the slow corner before three levels of fan-out and a clock gate.
The plan's figure of 250 ps stays open with this best figure.

Partition runs
--------------

===  ===================================================  ========  ========  ========  =========
Run  Change                                               mean, SS  skew SS   skew FF   hold bufs
===  ===================================================  ========  ========  ========  =========
P22  release 1.0                                          329.3 ps  25.5 ps   24.2 ps   11,248
P23  clusters 40, skew limit 40, upper tree on M5 and M6  stopped   stopped   stopped   stopped
P24  P23 with SRAM lead, scan columns, landing gates up   stopped   stopped   stopped   stopped
P25  P24 on M4 to M6                                      299.8 ps  38.6 ps   42.4 ps   7,417
P26  landing gates with a lead buffer, spares after CTS   298.1 ps  23.1 ps   33.8 ps   6,552
P27  P26 with five ECO rounds, or an SRAM lead of 10 ps   stopped   stopped   stopped   stopped
P28  P26 without spares                                   not read  not read  not read  not read
P29  spares placed in the ECO stage's last round          298.5 ps  25.1 ps   37.1 ps   6,289
P30  P29 with the spread also balanced at FF              298.7 ps  25.1 ps   35.0 ps   6,289
===  ===================================================  ========  ========  ========  =========

Skew is the clock report's tree spread, against 35.7 ps. The hold buffers
are those of the ECO database. P23, P24 and P27 were stopped in their ECO
stages, and P28 routed with setup at +4.5 ps and hold at +7.3 ps in the
flow's own timing.

* Scan columns (P24 on). The chains now take their flops in columns of 20
  um, one clock net after another, so that a shift path mostly stays behind
  one gate.
* Landing gates. The six clock gates of ``u_land``, whose registers capture
  ``bc_body``, hang one tree level higher. A whole level gave 35 to 49 ps of
  lead, and P25's tree spread 38.6 ps. From P26 on, a buffer goes back in
  front of a gate where that brings its lead nearer 25 ps.
* SRAM lead. Each store SRAM is clocked 20 ps (FF) ahead of its earliest
  launch flop, through a copy of a tree buffer higher up and a buffer at the
  SRAM's pin. Its write paths lost setup for it, which the ECO stage's third
  round mended in P26.
* Spares. Placed after the clock tree (P26, P27), the lattice changed the
  routes enough that three ECO runs left markers at the SRAM pin edges on M6
  (P26 ended with setup at -10.1 ps, P27 was stopped). Placed in the ECO
  stage's last round on the routed layout (P29), the 402 spares and 67 tie
  cells routed with no marker, and no timing moved.
* ECO stage. Hold is mended to 6 ps at FF in both modes where setup has
  room, and the repair may take five rounds. P29's fast-corner spread of
  37.1 ps, after a balance at SS alone, led to a second balancing pass on
  the fast corner's early arrivals that may not widen the slow corner's
  spread (P30). A cap of 24 iterations on each routing call, tried after
  one call of P26 had run 42 iterations at four markers, left P27 and a
  first release build with markers at the SRAM pin edges that ripping
  their nets made worse (6, 11, then 32 shorts), so the calls run the
  router's full iterations again. Without the cap the same routed
  partition finished in 753 s with no marker.

Top runs
--------

====  =========================================================  ========  ========  =========
Run   Change                                                     mean, SS  skew SS   hold bufs
====  =========================================================  ========  ========  =========
T30   release 1.0                                                491.1 ps  20.7 ps   8,952
T31   geometry registers built early, line set on global routes  not read  not read  6,144
T32   T31 with the chains stitched as before                     not read  not read  6,466
T33   geometry clock gates one level higher                      485.2 ps  42.6 ps   4,502
T34   geometry gates with a lead buffer, aim 20 ps               480.4 ps  31.1 ps   4,487
T35   T34 with the partition estimate error taken off            483.7 ps  31.1 ps   3,376
T36   T35 on P30's views                                         469.1 ps  41.1 ps   3,718
T36b  T36 with the ECO stage's spread balance                    463.6 ps  25.8 ps   3,718
====  =========================================================  ========  ========  =========

T31 also hangs the top's tree on the partition pins' root buffer and gives
every FIFO SRAM clock pin a buffer beside it, and every later run keeps
both. T32 is counted at global route and went no further.

* Geometry registers. Built early by the builder (T31) they took the whole
  top tree 40 ps later, and their early launches into the scan chains took
  2,048 hold buffers on shift paths. Their two clock gates hang one level
  higher instead (T33), with a lead buffer (T34).
* Partition set outputs. The top's clock-tree stage set the delay line
  against the partitions' clock on the global routes' estimate, which put
  the partitions' flops 55 to 70 ps later than extraction (T34: 581.8 ps at
  the clock-tree stage and 567.4 ps at global route, against 513.0 ps in the
  ECO stage). Hold was then repaired against a top clock two stages later
  than the final one. With that error taken off (T35), the lines of the
  three stages came within two stages of each other, and the set-output
  hold buffers fell from 1,291 to 32.
* Spread. The geometry registers' lead grew on the routed wires, and T36
  spread over 41.1 ps. The ECO stage's balance, which had served the
  partition only, now runs at the top as well (T36b).

The top's mean register arrival follows the partitions' flops through the
delay line, so it gained what the partition gained (about 30 ps) and not the
plan's 420 ps. The partition pins are reached at about 170 ps by the same
small tree as in release 1.0. A trunk of three BUFx24 up the column, tried
at the clock-tree stage, reached them no earlier on the estimate and drove
the pins with a slower edge, which the partition's views turn into a later
insertion, so it was not kept.

Release builds
--------------

The builds of release 1.1 (P31a to P31d, and the tops T37a and T37b on the
first two) each stopped, and each stop gave one more change:

* P31a: the ECO stage with the 24-iteration cap left 32 shorts, and
  extraction refused the layout. The cap was taken out.
* T37a, on P31a's routed layout rebuilt without the cap: the top missed
  setup by 42.2 ps into ``u_part0/scan_in[5]``. The partition's chain 5
  began at ``u_read_sel.g_slot[2].content[389]``, behind a late clock gate,
  and its scan input carried six hold buffers (242 ps at SS). Each chain now
  starts and ends on the ungated flop nearest its port.
* P31b: spare_32 found room 8.7 um from its lattice point, past the half
  pitch that the spare script allowed. With the spares placed in the ECO
  stage's first round (below), P31c then found room for ``spare_tie_0``
  only 16.4 um away, and the script now allows two pitches.
* T37b: the top missed setup into ``scan_in`` (-45.0 ps), ``cfg_wdata``
  (-7.9 ps) and ``bc_body`` (-11.4 ps) of the partitions. The scan input
  paths still carried up to nine hold buffers that the final clock did not
  need (+53 ps of hold at FF), and the landing registers led by 25 ps. The
  partition's ECO stage now takes surplus hold buffers off every path from
  an input whose setup is under 70 ps (3,200 buffers in a trial on P31b's
  routed layout), and the landing gates aim at 12 ps. Spares placed in the
  ECO stage's last round had left a setup miss of 34 ps there, so they are
  placed in its first round, and the rounds after it repair their cost.
* P31c, P31d: with the trims and the spares in the ECO stage's first
  round, the routing of the ECO rounds did not converge (61, 77, then 39
  and 55 markers in P31d's second round), since the trims made 6,000 to
  8,000 nets route again in each round. A last trial took the surplus
  buffers off at global route instead, before any detailed wire (1,627 of
  them), and placed no spares in the partition. Its global route ended at
  -70.4 ps of setup and -4.9 ps of hold. Run again to the end, its ECO stage
  took 17 minutes for its first round (-188.8 ps after it), 8 more for the
  second (-290.0 ps on two detoured nets), and its third round's routing
  had 124 violations when it was stopped, 30 minutes in.

What holds release 1.1 back is the partition's ECO routing at the SRAM pin
edges, which converges or not on small changes (P26 to P31d), and the
top's setup into the partitions' input pins, which rests on how many hold
buffers the partition's input paths keep. Both need a change that is
judged before the ECO stage: keeping hold buffers off the partition's input
paths before routing, and room at the SRAM pin edges on M6.

What failed or went unchecked
-----------------------------

* The trials were judged by the flow's own timing and the project's clock
  report and hold trace. The sign-off command did not run on any of them,
  and no release 1.1 build reached it.
* The top trials other than T36 used release 1.0's partition views.
* The set-input paths into the partitions (``set*_ready``) sit in a window
  of about 20 ps at SS between the partition model's setup and its 151 ps
  of hold at FF. T36 ended with setup at -1.0 ps there before the spread
  balance, and +4.2 ps after it.
