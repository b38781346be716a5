Release build (P22, T29)
========================

Both levels were built and judged from a clean clone of commit a86b986, with
an empty build folder, by one command:

::

    make signoff SIGNOFF_JOBS=8

It synthesizes both levels, lays out the partition and then the top through
their ECO stages, streams the GDS, writes the hand-off views, runs the
sign-off command whole on each level with ``--record``, and then the
project's own checks. It took 5,359 s of wall time on 15 cores, and ended
with ``signoff: every level and check passed``, the recipe counting the
top's SIGNOFF OPEN as no failure. The partition is P22 and the top T29 (the
run record *Layout runs*).

Verdicts
--------

::

    SIGNOFF PASS lbr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nyeri_lbr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is its static IR drop, under the row of
``signoff/pending`` whose reason starts with 'tool:' (the README, section
Status). Both runs were made with command version 1.6d.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  crossings    4 of 4 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  rtl          6 of 6 items passed, 344 s
    PASS  macros       7 of 7 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 499 s
    PASS  bench        15 of 15 items passed, 538 s
    PASS  parasitics   3 of 3 items passed, 738 s
    PASS  electrical   13 of 13 items passed, 738 s
    PASS  slack        36 of 36 items passed, 743 s
    PASS  corners      11 of 11 items passed, 743 s
    PASS  routing      6 of 6 items passed, 1075 s
    PASS  power        3 of 3 items passed, 1255 s
    PASS  gatesim      24 of 24 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  mutants      2 of 2 items passed, 1381 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  exceptions   3 of 3 items passed, 1678 s
    PASS  constrained  19 of 19 items passed, 1679 s
    PASS  clocks       10 of 10 items passed, 1679 s
    PASS  sdc          20 of 20 items passed, 1680 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lbr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ===========================
figure                                     P22 (sign-off)
=========================================  ===========================
setup slack, func, SS                      +5.5 ps
hold slack, func and shift, FF             +4.9 ps
clock latency at SS                        332.7 ps
clock skew                                 27.5 ps
port skew                                  16.3 ps
clock slew at clock pins                   46.1 ps
synthesized / placed cells                 68,263 / 84,957
die                                        324.108 x 91.800 um (29,753 um2)
utilization                                68.6%
power on the workload                      77.2 mW
static IR drop                             0.26% (1.82 mV)
line and branch coverage                   100% and 99.5%
mutants caught                             100%, control 100%
router markers                             0
=========================================  ===========================

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 51 s
    PASS  crossings    5 of 5 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 187 s
    PASS  bench        16 of 16 items passed, 374 s
    PASS  grid         7 of 7 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 470 s
    PASS  coverage     3 of 3 items passed, 494 s
    PASS  electrical   13 of 13 items passed, 517 s
    PASS  placement    4 of 4 items passed, 518 s
    PASS  slack        36 of 36 items passed, 518 s
    PASS  corners      11 of 11 items passed, 520 s
    PASS  power        4 of 4 items passed, 637 s
    PASS  macros       11 of 11 items passed, 756 s
    PASS  lvs          7 of 7 items passed, 784 s
    PASS  clocks       16 of 16 items passed, 883 s
    PASS  constrained  19 of 19 items passed, 883 s
    PASS  exceptions   3 of 3 items passed, 883 s
    PASS  sdc          23 of 23 items passed, 886 s
    PASS  gatesim      24 of 24 items passed, 948 s
    OPEN  ir           0 of 2 items passed, 985 s
    PASS  routing      6 of 6 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1937 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nyeri_lbr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The IR items read::

    fail drop/VDD: 7.7323 % (at most 2), 54.1 mV at u_part0 (235.494, 355.664)
    fail drop/VSS: 5.9679 % (at most 2), 41.8 mV at u_part3 (235.494, 45.872)

=========================================  ===========================
figure                                     T29 (sign-off)
=========================================  ===========================
setup slack, func, SS                      +6.3 ps
hold slack, func and shift, FF             +1.3 ps
setup slack, shift, SS                     +240.2 ps
clock latency at SS                        492.3 ps
clock skew                                 18.4 ps
port skew                                  9.5 ps
synthesized / placed cells                 16,605 / 31,634
die                                        403.92 um square (163,151 um2)
utilization                                80.6%
power on the workload                      364.8 mW
static IR drop                             7.73% VDD, 5.97% VSS (open)
line and branch coverage                   100% and 100%
mutants caught                             96.7%
router markers                             0
=========================================  ===========================

Own checks
----------

Each of the project's own checks ran after the two sign-off runs, with its
bad-input case, which failed as it must in every case.

=====================================  =======  ==================================================
check                                  result   figures
=====================================  =======  ==================================================
floorplan, partition and top           pass     0 violations each (taps, halos, pins, layers, utilization)
flat timing, func and shift, SS, FF    pass     setup +7.1 ps at SS, hold +3.3 ps at FF, +14.8 ps at SS
clock report, partition                pass     tree spread 25.5 / 23.8 / 24.2 ps at SS / TT / FF
clock report, top core clock           pass     tree spread 20.4 / 14.5 / 12.9 ps at SS / TT / FF
clock report, top fabric clock         pass     tree spread 13.9 / 12.0 / 10.7 ps at SS / TT / FF
static drop, current spread            pass     1.30% VDD, 0.98% VSS at the top, against 2%
cell audit                             pass     no unapproved cell; SLVT 6.33% in P22, 11.17% in T29
equivalence, both levels               pass     synthesized and routed netlists against the RTL
scan flush, every chain                pass     8 chains in the partition, 4 at the top
four-state reset, both levels          pass     RTL and synthesized netlists
credit loop                            pass     5 cycles on every link, against 6
placed cells by kind                   pass     every cell of both levels in one kind
=====================================  =======  ==================================================

Lines of the reports::

    clock: lbr_partition ss core_clk period 714.0 ps, limit 35.7 ps, 19212 registers at 317.5 to 343.0 ps (mean 329.3), tree skew 25.5 ps pass, 3060 port registers within 12.5 ps of the mean pass, 4 macro clock pins at 332.6 to 348.6 ps
    clock: nyeri_lbr ss core_clk period 714.0 ps, limit 35.7 ps, 5027 registers at 481.2 to 501.6 ps (mean 491.9), tree skew 20.4 ps pass, 921 port registers within 8.3 ps of the mean pass, 8 macro clock pins at 175.0 to 439.7 ps
    flat: func ss setup wns 7.1 ps, 0 endpoints under 0.0 ps
    flat: func ff hold wns 3.3 ps, 0 endpoints under 0.0 ps
    ir: VDD worst drop 1.30% (9.1 mV) at u_part0 (235.4930, 355.6640), at the partitions' pins 1.30%, limit 2.00%, pass
    ir: VSS worst drop 0.98% (6.8 mV) at u_part3 (235.4930, 45.8720), at the partitions' pins 0.98%, limit 2.00%, pass
      def: SLVT 5374 of 84957 standard cells (6.33%, cap 25%)
      def: SLVT 3534 of 31634 standard cells (11.17%, cap 25%)
    link 0: send to credit 2 cycles, credit to spend 3 cycles, loop 5 cycles (limit 6); 282 sends, 282 credits

The rail's drop from the top's bumps to the partition's cells adds up to
1.56% of the supply on VDD (0.26% in the partition by sign-off, 1.30% at the
top with the current spread) against the 3% that the two levels' shares
make together.

Power and static drop take each SRAM at the assumed 2.5 mW, the top's
sign-off timing takes the partitions from their views, and every slack on a
path from an SRAM rests on its typical-only model, so those figures are
estimates. Flat timing is the check that does without the partition's
views.

Not run here: the CI trial of the same commit, which is recorded apart
(1,506 s, 21 of 21 checks passed, from a clean clone), the protocol models
(``make model``), the sizing runs (``make size``), and any run on silicon.
