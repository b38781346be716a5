Restoring four checks (T46 to T49)
==================================

Four checks were weaker than the requirements or than what the project said
of them: the top's shift constraints, the flow-slack gate, the CI cell audit
and the CI equivalence check. The changes are to constraints and checks, and
only the first needed a new layout of the top. The partition is P40 throughout,
rebuilt bit for bit from its synthesized netlist. Tops are built on P40's
views, on four threads.

Top shift mode
--------------

The top's shift constraints held ``scan_en`` at 1 by case analysis. The
timer passes no clock edge through a clock gate whose test enable is held at
1, so in the sign-off command's shift-mode timing of the top, and in the
hand-off shift constraints, no setup or hold check was made on the 2,688
registers behind clock gates (the ``geo_in`` main and skid registers and the
four ``prim_fifo`` prefetch entries, 43% of the top's flops). The
``constrained`` check stayed clean.

``scan_en`` is now free in that mode. It reaches the chains of both clocks and
is static while they shift, so it is constrained as an asynchronous input:
0 ps against ``core_clk``, ``set_max_delay -ignore_clock_latency 714`` from
the pin, and no hold relation. Its crossing is listed as static in shift
mode. A bound from the pin is the only form that sign-off takes here. A port
with 3 ns of input delay keeps those 3 ns in any maximum delay from it, and a
bound into the fabric clock alone was refused (the second row below).

========  =====================================================  =====================================
Run       Change                                                 Result
========  =====================================================  =====================================
T46       ``scan_en`` free, bounded from its pin (commit         sign-off shift setup -551.9 ps at SS
          67c16c8), the tree as before                           (2,612 ends), -145.5 ps at TT (285)
T46       bound into ``fab_clk`` alone, hold cut                 refused: ``constrained`` port_hold,
                                                                 ``sdc`` input_delay/shift
T47       shift-mode setup repair at placement                   functional setup -389.5 ps after it,
                                                                 stopped at placement
T48       tree with BUFx12f upper levels, kept as built          enable within 511 ps at every top
                                                                 flop (+128.8 ps), kept
T49       T48 and a BUFx16f root beside the port buffer          543 ps, taken back
========  =====================================================  =====================================

The placement stage builds the enable's tree in three levels, and on T46 it
reached every pin within 628 ps at placement. The functional timing repair
of the clock-tree stage sees the enable as a constant: it took buffers out
for area (913 in that step in all) and put the tree back as chains up to ten
buffers deep, which
reached the ``u_pass`` stages, up to 513 um of wire from the pin, at
1,202 ps. A repair of the shift mode's setup at placement (T47) resized
6,761 cells for area, since every functional path has over 6 ns to spare at
the shift period, and left the functional mode at -389.5 ps. T48 builds the
upper levels of BUFx12f and keeps every buffer and net of the tree from
repair, and its ECO stage reads the enable within 511 ps at SS on the routed
extraction, with +9.0 ps of setup and +9.3 ps of hold in the functional
mode. A root buffer beside the port buffer (T49) only added a stage.

Flat timing in shift mode
-------------------------

Flat timing reads the top's constraints with the partitions' netlists, so
the enable's bound also reaches the flops inside the partitions. There it is
not met. The partition times ``scan_en`` as a synchronous input with 3 ns,
and its own tree, rebuilt by the same repair, reaches its 19,912 pins 751 to
966 ps behind the partition's pin (P40, ECO extraction, SS). The top reaches
the partitions' pins after 367 to 442 ps (T48). A partition tree kept as
built, with BUFx12f upper levels and a root buffer beside the pin, read 430
to 598 ps at placement (a trial of P41 that was stopped in its ECO stage),
which together with the top's share still exceeds the bound. Meeting it takes
a budget for the enable at the partition's pin in its own shift constraints
and a feed from the top's pin to the partitions' pins, so it is left open.

Flat timing on the final layouts (``make flat-timing``, T48 with P40):

=======  ======  ==========================================  ==========
Mode     Corner  Setup                                       Hold
=======  ======  ==========================================  ==========
func     SS      +5.2 ps                                     +24.7 ps
func     FF      +144.4 ps                                   +2.4 ps
shift    SS      -455.4 ps, 79,648 ends under 0 (open)       +24.7 ps
shift    FF      +38.7 ps                                    +2.4 ps
=======  ======  ==========================================  ==========

The miss stands in ``signoff/pending`` as ``flat_timing_shift``, with its
figure. Before, the flat-timing script cut ``scan_en`` in shift mode as a
static input, so it did not time the enable at all.

Flow-slack gate
---------------

``scripts/flow_slack.py`` passed a negative slack of the last flow stage
whenever ``signoff/pending`` listed its key, whatever the figure. A row now
carries its figure, and a miss worse than its row, a row whose figure cannot
be read and a row under which nothing fails all fail. The ECO stage ends with
its slack against the committed constraints as well as against the flow's
own port budgets, and the gate reads the first:

::

    lbr_partition eco core_clk setup at ss: wns 12.0 ps, tns 0.0 ps, 0 failing endpoints against the
        constraints (against the flow's own budgets: wns -9.6 ps, 9 failing endpoints): ok

The row ``flow_setup_lbr_partition`` was therefore removed. ``make
flow-slack-bad`` runs five cases. An unlisted miss, a miss and a marker count
worse than their rows (the ECO log reads -250.0 ps at 4,000 ends against a row
of -9.6 ps at 9), an ECO log without lines against the committed constraints,
and a row under which nothing fails must fail, and a miss within its row must
pass.

Cell audit and equivalence in CI
--------------------------------

CI builds each level through the ECO stage, and ``make audit`` read a DEF only
where the final layout existed, so CI audited the synthesized netlists alone.
The audit now reads the DEF of the last layout stage that has run, and fails
where that stage's database stands without its DEF. ``make audit-bad`` adds a
last layout with an unapproved hold buffer and half SLVT behind a clean
netlist and a clean earlier stage, and a stage without its layout.

The equivalence check took the last database from the floorplan to the route
stage. It now proves the final layout's netlist, with its spares, where
``make signoff`` builds it, and the ECO stage's in CI. Both were proved
equivalent here (``final.odb``, the partition in 16.8 s and the top in
3.9 s), and the flipped-gate case still fails.

Sign-off
--------

From a clean clone of commit 17ddc86 with an empty build folder, ``make
signoff SIGNOFF_JOBS=8`` took 7,535 s, part of it beside a CI trial:

::

    SIGNOFF PASS lbr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nyeri_lbr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: failed: flat-timing

The clone had no lock to compare, so the lock check read N/A there, and
``signoff lock`` passed in the working copy. The partition's figures equal
P40's in release 1.1. The top's, against T45's:

=========================================  ==================  ==================
Figure (top, sign-off)                     T45                 T48
=========================================  ==================  ==================
func setup at SS, hold at FF               +13.2 ps, +6.6 ps   +12.8 ps, +8.8 ps
shift setup at SS, FF                      not timed behind    +140.2 ps,
                                           clock gates         +359.8 ps
shift hold at SS, FF                       not timed behind    +28.0 ps, +8.8 ps
                                           clock gates
timed endpoints                            35,235              41,510
exceptions, excepted endpoints             12, 324             14, 15,362
hold buffers (placed-cell breakdown)       3,570               3,186
mean register arrival at SS                472.1 ps            470.8 ps
clock-network power (top's own)            4.67 mW             4.73 mW
whole-block power                          356.66 mW           356.31 mW
SLVT share (audit)                         9.24%               12.44%
=========================================  ==================  ==================

The worst shift setup is the enable's bound into ``u_pass`` (+140.2 ps at
SS). The sign-off facts of the shift mode now hold the 5,376 data and scan
inputs of the 2,688 gated registers at SS, TT and FF, for example at FF:

::

    slack  min  hold  0  0.012788  u_fifo.g_entry[3].data[255]$_DFF_P_/SI  u_fifo.g_entry[3].data[129]$_DFF_P_/QN
    slack  min  hold  0  0.014074  u_geo_in.main_data[287]$_DFF_P_/SI    u_geo_in.main_data[281]$_DFF_P_/QN
    slack  min  hold  0  0.014397  u_geo_in.skid_data[104]$_DFF_P_/SI    u_geo_in.skid_data[134]$_DFF_P_/QN

The hand-off shift constraints of the top time 41,500 endpoints and equal the
committed ones to 0.0000 ps at SS, TT and FF (``make handoff-sdc-check``).
The top's clock-network power is 0.04 mW over release 1.0's 4.69 mW, a
release 1.1 target that T45 met. Its cause was not analysed.

What failed or went unchecked
-----------------------------

* Flat timing of the shift mode at SS, listed above.
* The top's clock-network power, 0.04 mW over its target.
* The partition's sign-off did not run its lock check in the clone.
* The CI trial that ran beside the build took 2,657 s and passed 21 of 21
  checks. A second trial from a clean clone of commit 17ddc86 on the idle
  machine passed 21 of 21 in 2,712 s, over the 30 minutes of the
  requirements. Its partition flow took 1,793 s, against about 1,090 s for
  the same work in the trial of commit 3d7c096 (1,661 s in all), so the
  machine ran about 1.6 times slower. It was not repeated elsewhere.
