Release 1.0 build (P22, T30)
============================

Both levels were built and judged from a clean clone of commit e0ef373, with
an empty build folder, by one command:

::

    make signoff SIGNOFF_JOBS=8

It synthesizes both levels, lays out the partition and then the top through
their ECO stages, streams the GDS, writes the hand-off views, runs the
sign-off command whole on each level with ``--record``, and then the
project's own checks. It took 4,378 s of wall time on 15 cores and ended
with ``signoff: every level and check passed``. The partition repeats P22
bit for bit (its final DEF is the same file as in the build of commit
a86b986), and the top repeats T30, whose final DEF is the same file as in
the scratch build that T30 was first made in (the run record *Static drop
at the top*). Both runs were made with command version 1.6d.

Verdicts
--------

::

    SIGNOFF PASS lbr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nyeri_lbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Partition
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 79 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 195 s
    PASS  slack        36 of 36 items passed, 199 s
    PASS  corners      11 of 11 items passed, 202 s
    PASS  macros       7 of 7 items passed, 232 s
    PASS  rtl          6 of 6 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 624 s
    PASS  bench        15 of 15 items passed, 625 s
    PASS  routing      6 of 6 items passed, 784 s
    PASS  exceptions   3 of 3 items passed, 901 s
    PASS  constrained  19 of 19 items passed, 902 s
    PASS  clocks       10 of 10 items passed, 902 s
    PASS  sdc          20 of 20 items passed, 903 s
    PASS  gatesim      24 of 24 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1097 s
    PASS  mutants      2 of 2 items passed, 1131 s
    PASS  power        3 of 3 items passed, 1163 s
    PASS  ir           2 of 2 items passed, 1272 s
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
clock skew / port skew                     27.5 ps / 16.3 ps
synthesized / placed cells                 68,263 / 84,957
die                                        324.108 x 91.800 um (29,753 um2)
power on the workload                      77.2 mW
static IR drop                             0.26% (1.82 mV)
line and branch coverage                   100% and 99.5%
mutants caught                             100%, control 100%
=========================================  ===========================

Top
---

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    5 of 5 items passed, 64 s
    PASS  rtl          6 of 6 items passed, 149 s
    PASS  bench        16 of 16 items passed, 410 s
    PASS  grid         7 of 7 items passed, 411 s
    PASS  placement    4 of 4 items passed, 428 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  electrical   13 of 13 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 447 s
    PASS  slack        36 of 36 items passed, 448 s
    PASS  corners      11 of 11 items passed, 451 s
    PASS  macros       11 of 11 items passed, 520 s
    PASS  gatesim      24 of 24 items passed, 554 s
    PASS  power        4 of 4 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 647 s
    PASS  clocks       16 of 16 items passed, 788 s
    PASS  exceptions   3 of 3 items passed, 788 s
    PASS  constrained  19 of 19 items passed, 788 s
    PASS  sdc          23 of 23 items passed, 790 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  routing      6 of 6 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nyeri_lbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop check reads 0.86% on VDD and 1.27% on VSS against 2%, at top cells
in the west column and at the FIFO SRAMs' pins.

=========================================  ===========================
figure                                     T30 (sign-off)
=========================================  ===========================
setup slack, func, SS                      +5.9 ps
hold slack, func and shift, FF             +2.8 ps
setup slack, shift, SS                     +240.0 ps
clock latency at SS                        490.6 ps
clock skew / port skew                     19.3 ps / 13.7 ps
synthesized / placed cells                 16,605 / 33,176
die                                        403.92 um square (163,151 um2)
utilization                                80.6%
power on the workload                      364.8 mW
static IR drop                             0.86% VDD, 1.27% VSS
line and branch coverage                   100% and 100%
mutants caught                             96.7%, control 85.0%
=========================================  ===========================

Own checks
----------

Each of the project's own checks ran after the two sign-off runs, with its
bad-input case, which failed as it must in every case.

=====================================  =======  ==================================================
check                                  result   figures
=====================================  =======  ==================================================
floorplan, partition and top           pass     0 violations each
flat timing, func and shift, SS, FF    pass     setup +10.6 ps at SS, hold +3.1 ps at FF, +14.6 ps at SS
clock report, partition                pass     tree spread 25.5 / 23.8 / 24.2 ps at SS / TT / FF
clock report, top core clock           pass     tree spread 20.7 / 14.5 / 13.0 ps at SS / TT / FF
clock report, top fabric clock         pass     tree spread 16.4 / 15.1 / 13.9 ps at SS / TT / FF
static drop, current spread            pass     1.31% VDD, 0.98% VSS at the top, against 2%
cell audit                             pass     no unapproved cell; SLVT 6.33% in P22, 15.46% in T30
equivalence, both levels               pass     synthesized and routed (pre-ECO) netlists against the RTL
scan flush, every chain                pass     final databases: 8 chains in the partition, 4 at the top
four-state reset, both levels          pass     RTL and synthesized netlists
credit loop                            pass     5 cycles on every link, against 6
placed cells by kind                   pass     every cell of both levels in one kind
=====================================  =======  ==================================================

Lines of the reports::

    flat: func ss setup wns 10.6 ps, 0 endpoints under 0.0 ps
    flat: func ff hold wns 3.1 ps, 0 endpoints under 0.0 ps
    clock: nyeri_lbr ss core_clk period 714.0 ps, limit 35.7 ps, 5027 registers at 480.3 to 501.0 ps (mean 491.1), tree skew 20.7 ps pass, 921 port registers within 8.4 ps of the mean pass, 8 macro clock pins at 170.9 to 438.6 ps
    ir: VDD worst drop 1.31% (9.2 mV) at u_part0 (235.3390, 355.6640), at the partitions' pins 1.31%, limit 2.00%, pass
    sim: lbr_partition from build/lbr_partition/final/final.odb
    chain 0: 2402 flops, parity 0, 96 bits checked, 0 mismatches
    sim: nyeri_lbr from build/nyeri_lbr/final/final.odb
      def: SLVT 5130 of 33176 standard cells (15.46%, cap 25%)
    link 0: send to credit 2 cycles, credit to spend 3 cycles, loop 5 cycles (limit 6); 282 sends, 282 credits

The rails from the top's bumps to the partition's cells add up to 1.08% on
VDD (0.22% in the partition and 0.86% at the top, both by sign-off) and
1.53% on VSS (0.26% and 1.27%) against the 3% of the two levels' shares.

Power and static drop take each SRAM at the locked 2.5 mW on top of its
typical model, the top's sign-off timing takes the partitions from their
timing models, and every slack on a path from an SRAM rests on its
typical-only model, so those figures are estimates. Flat timing is the
check that does without the partition's timing models. The project's
equivalence check reads each level's routed database from before the ECO
stage; the sign-off command's own equivalence check reads the final
netlists. The protocol models were not run in this build.
