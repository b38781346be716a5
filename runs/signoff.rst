Sign-off runs
=============

Whole runs of the sign-off command, one level at a time, with ``-j 4``. The
figures of each run also stand in ``runs/signoff.csv``, which the command
writes with ``--record``.

Partition
---------

``signoff run signoff/lbr_partition.toml`` on the routed partition P19
(commit 3b54260, whose partition commit b24134a rebuilds bit for bit), 2,936 s:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  crossings    4 of 4 items passed, 110 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  macros       7 of 7 items passed, 852 s
    PASS  rtl          6 of 6 items passed, 1335 s
    PASS  equiv        6 of 6 items passed, 1345 s
    PASS  power        3 of 3 items passed, 1464 s
    PASS  parasitics   3 of 3 items passed, 1534 s
    PASS  electrical   13 of 13 items passed, 1535 s
    PASS  slack        36 of 36 items passed, 1540 s
    PASS  corners      11 of 11 items passed, 1540 s
    PASS  coverage     3 of 3 items passed, 1547 s
    PASS  routing      6 of 6 items passed, 1653 s
    PASS  ir           2 of 2 items passed, 1837 s
    PASS  bench        15 of 15 items passed, 1841 s
    PASS  gatesim      24 of 24 items passed, 2484 s
    PASS  exceptions   3 of 3 items passed, 2785 s
    PASS  constrained  19 of 19 items passed, 2786 s
    PASS  clocks       10 of 10 items passed, 2786 s
    PASS  sdc          20 of 20 items passed, 2787 s
    PASS  drc          3 of 3 items passed, 2858 s
    PASS  mutants      2 of 2 items passed, 2936 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lbr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures of the run:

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

``signoff run signoff/nyeri_lbr.toml`` on the routed top T19 (commit
0af10dc, on the partition P16), 4,773 s, with the
pending rows of ``signoff/pending`` as they then stood:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  crossings    8 of 8 items passed, 559 s
    PASS  placement    4 of 4 items passed, 623 s
    PASS  bench        16 of 16 items passed, 811 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  parasitics   3 of 3 items passed, 915 s
    FAIL  electrical   12 of 13 items passed, 915 s
    FAIL  slack        35 of 36 items passed, 916 s
    PASS  corners      11 of 11 items passed, 916 s
    PASS  power        4 of 4 items passed, 1005 s
    PASS  grid         7 of 7 items passed, 1057 s
    PASS  coverage     3 of 3 items passed, 1336 s
    PASS  macros       11 of 11 items passed, 1428 s
    PASS  clocks       16 of 16 items passed, 1591 s
    FAIL  constrained  18 of 19 items passed, 1592 s
    PASS  exceptions   3 of 3 items passed, 1592 s
    PASS  sdc          23 of 23 items passed, 1594 s
    FAIL  ir           0 of 2 items passed, 1617 s
    PASS  routing      6 of 6 items passed, 1772 s
    PASS  gatesim      24 of 24 items passed, 1835 s
    PASS  mutants      2 of 2 items passed, 3775 s
    PASS  drc          3 of 3 items passed, 4762 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.c
    SIGNOFF FAIL nyeri_lbr (not signed off): 24 passed; failed: ir, slack, electrical, constrained, levels

The failing items:

::

    fail port_buffers: 18 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1], ahb_hready, ahb_hsel, ahb_hsize[0] and 13 more
    fail setup/func/SS: -0.017819 ns (at least 0), set0_ready to u_part0/set_ready; 3 of 15426 endpoints miss, by 0.02735 ns in all
    fail crossings/shift: core_clk to fab_clk: no bound on the paths to u_ahb.data_q$_DFF_P_/D, ... fab_clk to core_clk: no bound on the paths to part_rst_n$_DFF_P_/SE, ...
    fail drop/VDD: 7.795 % (at most 2), 54.6 mV at u_part0 (235.494, 355.664)
    fail drop/VSS: 6.0161 % (at most 2), 42.1 mV at u_part3 (235.494, 45.872)
    fail lbr_partition: build/signoff/full_lbr_partition/report.json says FAIL

Setup and hold in the functional mode pass at every corner but for the three
``set0_ready`` ends, and hold passes in both modes. The ``constrained``
failure came from false paths that cut the other clock's view of ``scan_en``
and ``fab_rst_n`` in shift mode; the commit after the run takes them back,
which brings back the shift-mode slack miss that the run on T18 showed
(-3,727.6 ps from ``scan_en`` to a fabric chain flop against the
714 ps crossing bound). The drop analysis draws each partition's whole
current at one point in its middle (``signoff/pending`` gives the rest).

The run on T18 before it, with the configuration of commit 38afd44, also
failed structure (28 unread AHB inputs, since listed), design (13
bench runs, since 12), crossings (since listed), 207 unbuffered ports, the
shift-mode slack above and the same drop; its functional setup and hold
passed at every corner.
