Release 1.1 build (P40, T45)
============================

Both levels were built and judged from a clean clone of commit 12c4ef9, with
an empty build folder, by one command:

::

    make signoff SIGNOFF_JOBS=8

It took 4,926 s of wall time on 15 cores and ended with ``signoff: every
level and check passed``. The partition is P40 and the top T45 (the run
record *Closing release 1.1 (P32 to P40, T38 to T45)*): the partition's
final DEF is the same file as that of the build of commit 06c0df7, which
was stopped after its partition, and the top's is the same as that of the
trial on P40's views. Command version 1.6d.

An earlier build of commit ec2e9fe, with P38 and T41, also ended with every
level and check passed, in 4,814 s. Its top read +3.6 ps of hold in
sign-off, short of release 1.1's +5.0 ps, which commits 06c0df7 to 12c4ef9
mend. Its figures are in the last section.

Verdicts
--------

::

    SIGNOFF PASS lbr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nyeri_lbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    4 of 4 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  macros       7 of 7 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  corners      11 of 11 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  rtl          6 of 6 items passed, 717 s
    PASS  coverage     3 of 3 items passed, 723 s
    PASS  routing      6 of 6 items passed, 803 s
    PASS  bench        15 of 15 items passed, 810 s
    PASS  power        3 of 3 items passed, 930 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  mutants      2 of 2 items passed, 1143 s
    PASS  exceptions   3 of 3 items passed, 1152 s
    PASS  constrained  19 of 19 items passed, 1153 s
    PASS  clocks       10 of 10 items passed, 1153 s
    PASS  sdc          20 of 20 items passed, 1153 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lbr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    5 of 5 items passed, 66 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  rtl          6 of 6 items passed, 297 s
    PASS  bench        16 of 16 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  placement    4 of 4 items passed, 435 s
    PASS  electrical   13 of 13 items passed, 436 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  corners      11 of 11 items passed, 439 s
    PASS  macros       11 of 11 items passed, 640 s
    PASS  lvs          7 of 7 items passed, 651 s
    PASS  power        4 of 4 items passed, 699 s
    PASS  gatesim      24 of 24 items passed, 840 s
    PASS  clocks       16 of 16 items passed, 920 s
    PASS  constrained  19 of 19 items passed, 920 s
    PASS  exceptions   3 of 3 items passed, 920 s
    PASS  ir           2 of 2 items passed, 923 s
    PASS  sdc          23 of 23 items passed, 925 s
    PASS  routing      6 of 6 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 2019 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nyeri_lbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.0 against release 1.1
-------------------------------

=========================================  ==================  ==================  ==================  ==================
figure                                     P22                 P40                 T30                 T45
=========================================  ==================  ==================  ==================  ==================
setup, hold in sign-off                    +5.5, +4.9 ps       +18.4, +5.9 ps      +5.9, +2.8 ps       +13.2, +6.6 ps
mean register arrival, SS (clock report)   329.3 ps            309.6 ps            491.1 ps            472.1 ps
spread, SS and FF (clock report)           25.5, 24.2 ps       23.2, 27.2 ps       20.7, 13.0 ps       27.5, 20.7 ps
insertion delay, SS / TT / FF (sign-off)   332.7 / 246.3 /     312.1 / 234.8 /     490.6 / 369.3 /     471.5 / 356.2 /
                                           198.1 ps            191.9 ps            301.7 ps            292.8 ps
placed cells, hold buffers                 84,957, 11,248      79,507, 5,882       33,176, 8,952       27,397, 3,570
SRAM clock-pin slew, SS                    up to 29.6 ps       25.8 to 26.4 ps     up to 220.9 ps      26.1 to 27.4 ps
power, clock network power                 77.17, 11.35 mW     75.36, 10.02 mW     364.83, 4.69 mW     356.66, 4.67 mW
SLVT share (audit)                         6.33%               4.97%               15.46%              9.24%
static IR drop, VDD and VSS                0.22%, 0.26%        0.22%, 0.25%        0.86%, 1.27%        0.81%, 1.26%
spare cells and tie cells                  none                402 and 67          none                168 and 28
=========================================  ==================  ==================  ==================  ==================

The top's power is the whole block's, each partition counted four times,
and its clock network power the top's own. Flat timing across the levels
read +7.8 ps of setup at SS and +9.1 ps of hold at FF in both modes, against
+10.6 and +3.1 ps for release 1.0.

Hold buffers by path kind
-------------------------

Hold buffers by the kind of path that they pad, from the hold trace on the
final layouts at FF (``make cell-breakdown-holds``), with the stage that
placed them:

================================  =========  =========  ==============================
Partition                         P22        P40        P40: place / cts / groute / eco
================================  =========  =========  ==============================
input ports                       2,188      3,477      15 / 2,466 / 993 / 3
register to register              684        1,040      0 / 295 / 745 / 0
scan shift                        5,639      1,037      0 / 379 / 658 / 0
store SRAM inputs                 2,737      327        42 / 285 / 0 / 0
output ports                      0          1          0 / 0 / 1 / 0
total                             11,248     5,882      57 / 3,425 / 2,397 / 3
================================  =========  =========  ==============================

================================  =========  =========  ==============================
Top                               T30        T45        T45: place / cts / groute / eco
================================  =========  =========  ==============================
geometry inputs                   3,678      2,756      0 / 1,529 / 1,225 / 2
scan shift                        1,462      223        0 / 27 / 189 / 7
register to register              109        199        0 / 28 / 171 / 0
fabric-clock paths                212        198        0 / 56 / 142 / 0
partition set outputs             2,479      82         0 / 0 / 82 / 0
partition inputs                  16         69         0 / 1 / 65 / 3
FIFO SRAM inputs                  267        26         26 / 0 / 0 / 0
FIFO SRAM outputs                 727        0
scan enable                       2          17         0 / 1 / 16 / 0
total                             8,952      3,570      26 / 1,642 / 1,890 / 12
================================  =========  =========  ==============================

The scan chains in columns took the partition's shift paths from 5,639 to
1,037 buffers and the top's from 1,462 to 223, and the SRAMs clocked ahead
of their launch flops took the store and FIFO inputs from 2,737 and 267 to
327 and 26. With the corrected estimate of the partitions' arrival the
top's set outputs need 82, and the FIFO SRAM outputs, whose 727 buffers
padded ``u_odd_low``'s late clock, none. The partition's input ports took
more than before (3,477 against 2,188): the flow's own budgets keep the
input paths short, so hold buffers that the clock-tree stage placed against
its estimate are not taken off later, and the landing registers lead by
1.5 to 11.6 ps only.

Power by kind
-------------

The split of the sign-off runs' per-instance power by kind (``make
power-split``), TT on the sign-off workload:

===============  ===============  ===============  ===============  ===============
kind             P22              P40              T30, whole       T45, whole
===============  ===============  ===============  ===============  ===============
clock network    11.35 mW         10.02 mW         50.08 mW         44.77 mW
hold buffers     1.43 mW          1.18 mW          8.49 mW          5.52 mW
flip-flops       20.38 mW         20.34 mW         91.19 mW         91.16 mW
SRAMs            27.03 mW         26.97 mW         135.08 mW        134.81 mW
spare cells      none             0.00 mW          none             0.00 mW
the rest         16.98 mW         16.85 mW         79.98 mW         80.40 mW
total            77.17 mW         75.36 mW         364.83 mW        356.66 mW
===============  ===============  ===============  ===============  ===============

The SRAM rows hold each macro's model power and the locked 2.5 mW. The
spare cells draw no power on the workload, since their inputs are tied.

Project checks
--------------

Every project check passed, and each bad-input twin failed as it must:

::

    check_floorplan: PASS (0 violations)                      (both levels; 67 and 28 spare flops listed)
    handoff-sdc: ... largest difference 0.0000 ps on groups and 0.0000 ps on ports, limit 0.05 ps, pass
                                                                (12 cases: 2 levels, 2 modes, 3 corners)
    flat: func ss setup wns 7.8 ps;  flat: func ff hold wns 9.1 ps   (shift: 348.1 ps, 9.1 ps)
    clock: lbr_partition ss core_clk ... 19212 registers at 299.9 to 323.1 ps (mean 309.6), tree skew 23.2 ps pass
    clock: nyeri_lbr ss core_clk ... 5027 registers at 457.1 to 484.6 ps (mean 472.1), tree skew 27.5 ps pass
    clock: nyeri_lbr ss SRAM clock pin u_fifo.u_even_low.u_macro/clk slew 27.4 ps, limit 80.0 ps pass
    ir: VDD worst drop ... limit 2.00%, pass; VSS ... pass
    def: SLVT 3951 of 79507 standard cells (4.97%, cap 25%); def: SLVT 2532 of 27397 standard cells (9.24%, cap 25%)
    equiv: EQUIVALENT at both levels, synthesized and routed; the flipped gate is found as it must be
    sim: scan/lbr_partition/flush ... BENCH PASS; sim: scan/nyeri_lbr/flush ... BENCH PASS
    reset: four-state checks pass at both levels, RTL and netlist; credit loop 5 cycles on every link
    hold: lbr_partition ff 5882 hold buffers, 0 unclassified pass
    hold: nyeri_lbr ff 3570 hold buffers, 0 unclassified pass
    power: ... 356.66 mW split against 356.66 mW reported pass
    signoff: every level and check passed

The build of commit ec2e9fe (P38, T41)
--------------------------------------

Commit ec2e9fe, built the same way in 4,814 s, repeated P38 and T41 bit for
bit and ended with ``signoff: every level and check passed``:

::

    SIGNOFF PASS lbr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nyeri_lbr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==================  ==================
figure                                 P38                 T41
=====================================  ==================  ==================
setup, hold in sign-off                +18.4 ps, +5.9 ps   +13.7 ps, +3.6 ps
mean register arrival, spread, SS      309.6 ps, 23.2 ps   483.5 ps, 24.5 ps
hold buffers                           5,882               3,393
clock network power                    10.02 mW            4.77 mW
SRAM clock-pin slew, SS                25.8 to 26.4 ps     26.1 to 27.1 ps
=====================================  ==================  ==================

Flat timing read +9.5 ps of setup at SS and +5.5 ps of hold at FF, and the
whole block 357.14 mW. The top's hold fell short of +5.0 ps on the paths
from ``set2_ready`` to ``u_part2``, and its clock network power was 0.08
mW over release 1.0's.

What failed or went unchecked
-----------------------------

* The CI trial of commit 12c4ef9 ran beside this build and took 1,681 s.
  Its flow-slack check failed on the partition's last flow report, which
  reads the port paths against the flow's own tighter budgets (-9.6 ps at
  9 ends); the row ``flow_setup_lbr_partition`` in ``signoff/pending`` now
  states it, and the check passes with it on the same build. The other 20
  checks passed. A second trial, of commit 3d7c096 (this build's code with
  the row and the documents), passed 21 of 21 checks in 1,661 s from a
  clean clone.
* The mean register arrival targets (250 and 420 ps) are not met. The
  partition's release figure, 309.6 ps, is above the trials' best of 296.0
  ps, since the ECO stage's balance slows the early branches of a routed
  tree that spreads over 66 to 70 ps.
* The top's clock network power, 4.67 mW, is 0.02 mW under release 1.0's,
  and the build of commit ec2e9fe read 4.77 mW, so this target is met by a
  margin within the run-to-run spread of the top's balance.
* The protocol models were not rerun.
