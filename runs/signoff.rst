Sign-off runs
=============

Whole runs of the sign-off command, one level at a time, with ``-j 4``
unless the run names ``-j 8``. The runs of record are those of the release
1.0 build, P22 and T30 (the run record *Release 1.0 build*), and before it
those of the build of commit a86b986, P22 and T29 (the run record *Release
build*); the runs below, on P19 and T26, came before the partition's clock
spread was mended. The
figures of each run also stand in ``runs/signoff.csv``, which the command
writes with ``--record``. Power and static drop take each SRAM at the
assumed 2.5 mW, the top's timing takes the partitions from their views, and
every slack on a path from an SRAM rests on its typical-only model, so those
figures are estimates.

Partition
---------

``signoff run signoff/lbr_partition.toml --record`` on the routed partition
P19, rebuilt bit for bit at commit 232eb53, with the testbench of commit
1eec12c (see the run record *Testbench seeds*), 2,312 s:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 27 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    4 of 4 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  macros       7 of 7 items passed, 354 s
    PASS  rtl          6 of 6 items passed, 595 s
    PASS  electrical   13 of 13 items passed, 1090 s
    PASS  parasitics   3 of 3 items passed, 1094 s
    PASS  slack        36 of 36 items passed, 1096 s
    PASS  corners      11 of 11 items passed, 1096 s
    PASS  routing      6 of 6 items passed, 1134 s
    PASS  power        3 of 3 items passed, 1331 s
    PASS  bench        15 of 15 items passed, 1375 s
    PASS  coverage     3 of 3 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 1652 s
    PASS  exceptions   3 of 3 items passed, 1997 s
    PASS  constrained  19 of 19 items passed, 1998 s
    PASS  clocks       10 of 10 items passed, 1998 s
    PASS  sdc          20 of 20 items passed, 1998 s
    PASS  gatesim      24 of 24 items passed, 2156 s
    PASS  drc          3 of 3 items passed, 2252 s
    PASS  mutants      2 of 2 items passed, 2312 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lbr_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures agree with the earlier whole run on P19 (commit 3b54260,
2,936 s, with the testbench before that change), which passed 28 checks,
record among them. Figures of the run:

===================================  ============
Figure                               Value
===================================  ============
setup slack, func, SS                +7.6 ps
hold slack, func, FF                 +7.1 ps
clock latency at SS                  323.8 ps
clock skew                           48.9 ps
port skew                            34.4 ps
clock slew at clock pins             46.1 ps
synthesized cells                    68,263
placed cells                         84,957
die                                  324.108 x 91.800 um (29,753 um2)
utilization                          68.6%
power on the workload                77.2 mW
static IR drop                       0.26% (1.83 mV)
line and branch coverage             100% and 99.5%
mutants caught                       100%, control 100%
router markers                       0
===================================  ============

Earlier whole runs: on P16 (commit 25323df, 3,033 s) the run failed
electrical alone, on 26 slew pins (worst ``_086868_/B2``, 0.452 ns at SS),
with setup +13.6 ps and hold +5.5 ps. On P15 it failed the same slews and
the structure check's two unread inputs. Runs on P17 and P18 were stopped
once their timing checks had reported (see the record of P17 to T23).

Top
---

``signoff run signoff/nyeri_lbr.toml -j 8 --record`` on the routed top T26
(commit a5a8726, on the partition P19), 2,532 s, with the IR row of
``signoff/pending``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  crossings    5 of 5 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 96 s
    PASS  placement    4 of 4 items passed, 227 s
    PASS  rtl          6 of 6 items passed, 248 s
    PASS  bench        16 of 16 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  grid         7 of 7 items passed, 330 s
    PASS  parasitics   3 of 3 items passed, 564 s
    PASS  electrical   13 of 13 items passed, 586 s
    PASS  slack        36 of 36 items passed, 587 s
    PASS  corners      11 of 11 items passed, 589 s
    PASS  macros       11 of 11 items passed, 663 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  lvs          7 of 7 items passed, 892 s
    PASS  clocks       16 of 16 items passed, 1029 s
    PASS  exceptions   3 of 3 items passed, 1029 s
    PASS  constrained  19 of 19 items passed, 1029 s
    PASS  sdc          23 of 23 items passed, 1032 s
    OPEN  ir           0 of 2 items passed, 1141 s
    PASS  routing      6 of 6 items passed, 1178 s
    PASS  mutants      2 of 2 items passed, 2012 s
    PASS  drc          3 of 3 items passed, 2532 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nyeri_lbr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The open items:

::

    fail drop/VDD: 7.7324 % (at most 2), 54.1 mV at u_part0 (235.494, 355.664)
    fail drop/VSS: 5.9679 % (at most 2), 41.8 mV at u_part3 (235.494, 45.872)

The analysis draws each partition's current at the middle of each of its M6
supply straps; the record of the sign-off closure, section Static drop at
the top, gives the drop with that current spread along the straps (1.30% on
VDD, 0.98% on VSS, ``make ir-spread``, on T24 and T26 alike). A run of the
IR check alone on T24 (``--only ir``, same command version 1.6d) read the
same figures before T26 was built. The run wrote the top's figures to
``runs/signoff.csv``. Figures of the run:

===================================  ============
Figure                               Value
===================================  ============
setup slack, func, SS                +6.9 ps
hold slack, func, FF                 +4.5 ps
setup slack, shift, SS               +150.4 ps
clock latency at SS                  471.3 ps
clock skew                           22.2 ps
port skew                            14.4 ps
clock slew at clock pins             35.6 ps
synthesized cells (top)              16,605
cells at all levels                  288,420
placed cells (top)                   32,271
die                                  403.92 x 403.92 um (163,151 um2)
utilization                          80.6%
power on the workload                364.3 mW
static IR drop                       7.7% (VDD), 6.0% (VSS)
line and branch coverage             100% and 100%
mutants caught                       96.7%, control 85.0%
router markers                       0
===================================  ============

The mutant check passed its bar with four survivors. Each is equivalent at
the ports, by the reasoning below, so no test can catch it. The reasoning is
not a formal proof. Each mutant was planted by hand in a copy of the RTL
and simulated on the twelve runs of the testbench with seeds 1 and 3 to 6
and all-zero and all-one initial state, where every run printed the same
output trace as the unchanged design. The commit of the RTL and testbench
of those hand runs was not recorded. They came before this record, in
commit f7ad70c.

=========  ===============================================  ======================================================
Survivor   Mutant                                           Why no port can see it
=========  ===============================================  ======================================================
30         chip enable of ``u_part3``'s store bank 1, high  Writes still need the write enable. The extra reads
           half, held at 1                                  change only the macro's read data, which the read
                                                            selector takes only two cycles after a real read of
                                                            that bank.
91         ``direct_odd`` held at 1 in the term that        A read-only access of the odd bank then also writes
           drives ``u_fifo.odd_write``                      the entry being read, whose old data the macro still
                                                            returns. That row is next read as the entry 128
                                                            places later, which is written again before it can
                                                            be read.
96, 109    the reset term of an index-queue slot's clock    The slot has no reset and holds a don't-care value
           gate held at 0 (``rtl/part/index_queue.v``,      until a push writes it. Slots are read only at
           line 28)                                         positions that a push has written since reset, and
                                                            an empty queue's head is never picked.
=========  ===============================================  ======================================================

Earlier whole runs: on T25 (commit 232eb53, 3,821 s, ``--record``) the run
passed 27 checks with setup +6.7 ps and hold +4.5 ps, left IR open at the
same figures, and failed electrical on three ``scan_in`` ports left without
a buffer; its change was taken back (the run record *Closing the sign-off
misses*, section Flat timing into the partitions). On T24 (commit 29c43e7,
4,905 s, ``-j 4``, ``--record``) it passed the same 28 checks as on T26,
with setup +5.0 ps, hold +4.5 ps and the same IR figures, and the same four
mutants survived. On T23 (commit b24134a, 4,812 s) the run passed 27
checks, setup +5.0 ps and hold +4.5 ps among them, and failed electrical (17
scan outputs driven straight from the partitions' pins) and record (the
figures on file were T19's). A first run on T24 was stopped after its
structure check found 17 combinational loops and 17 nets with fighting
drivers on those scan outputs, where the netlist joined each partition's net
to its port's net (mended in the final stage, commit 29c43e7). On T19
(commit 0af10dc, 4,773 s) the run failed electrical (18 west and north ports
unbuffered), slack (three ``set0_ready`` ends at -17.8 ps, and the
shift-mode crossing bound on ``scan_en`` and ``fab_rst_n``), constrained, IR
and levels.
