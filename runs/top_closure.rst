Top closure
===========

Runs T16 to T20 take the top from the clock tree to the routed and repaired
database, on views of the routed partition (P16), timed on its extraction
and written one corner a session.

Clock plan
----------

In T14 the builder balanced the partitions' clock pins, which need their
clock about 300 ps early, against the top's flops through strings of single
buffers below the trunk. On the routes the whole tree slowed by 40 to 80%,
the strings and the trunk nets most, and the partitions' flops ran about
55 ps ahead of the top's, with nothing in the layout to set that right.

From T16 on, the partitions' clock pins are taken off before the tree is
built. The builder then builds the top's own tree (9 levels), the pins get a
small balanced tree of their own from a buffer beside the root, and a delay
line of side-by-side ``BUFx12f`` cells at the root of the top's tree sets the
top's flops level with the partitions' flops, which the partition's model
puts 301 ps (the mean of its ``min_clock_tree_path`` and
``max_clock_tree_path`` at SS) behind the pin. The line is common to every top
flop, so it adds no skew between them, and it is set again on the global
routes and, in the ECO stage, on the extraction, where its length is chosen
so that the worst paths into and out of the partitions miss or meet by about
as much. The code is in ``flow/top_clock.tcl``.

========================  ==============================  ===================
Run                       Delay line                      Top flops against
                                                          partition flops
========================  ==============================  ===================
T16 clock tree            10 stages                       518.0 / 513.9 ps
T16 global route          7 stages after leveling         581.8 / 576.8 ps
T17 clock tree            14 stages                       537 / 526 ps
T17 global route          13 stages after leveling        520.0 / 526.0 ps
T18 ECO (extracted)       12 stages after balancing       see below
========================  ==============================  ===================

Moving the clock gate of the geometry skid registers up its tree, so that
the registers that capture from ``geo_data`` are clocked before the mean
arrival that the port budgets count from, was tried on T16 and dropped. The
hold misses moved to the paths from the skid registers to the main
registers (362 ends, -75.9 ps) and the hold buffers rose from 5,249 to 5,738.

Column width
------------

T16 kept the 46 um column. On the global routes it missed setup by 495.5 ps
at 3,453 ends and hold by 136.5 ps at 2,549 ends before any repair, the
repair did not converge and the run was stopped. The misses lay in the FIFO
(``u_fifo`` to ``u_fifo``, 1,491 ends), on ``bc_body`` into all four
partitions and on the clock itself. One leaf clock net from
``clkbuf_leaf_0_core_clk`` beside the SRAM stack to a buffer 80 um south was
routed over 450 um, 113 um of it on M2, and took 156 ps at FF. The router
reported 4% of the die over 115% of its tracks, up to 150% at the SRAMs' pin
edge at mid-height, where some 4,000 flops and 5,000 hold buffers sat in the
10 um strip beside the stack.

T17 widens the column by 24 um (``column_extra``), and the middle strip
grows to 96 rows to keep the die square: 403.92 um against 381.78 um. The
partition's outline still follows the die plan (the specification, section
Die). The hold buffers at the clock tree stage fell from 5,249 to 3,210, and
the global route before repair missed by 110.9 ps at 286 ends and hold by
17.4 ps at 78 ends.

Results
-------

======  ==================  ============  ============  ============  =========
Run     Stage               core setup    core hold     fabric setup  fabric
                                                                      hold
======  ==================  ============  ============  ============  =========
T16     global route        -495.5        -136.5        +83.2         -86.2
        (before repair,     (3,453)       (2,549)                     (171)
        stopped)
T17     clock tree          -24.1 (23)    +5.4          +199.0        +5.2
T17     global route        -49.2 (20)    +5.4          +98.9         +14.7
T17     detailed route      -71.1 (25)    +4.4          +92.3         +15.5
T17     ECO                 -19.9 (16)    +3.8          +92.3         +15.5
T18     ECO with balancing  -7.7 (5)      +4.4          +92.3         +15.5
T19     ECO, every port     -14.5 (11)    +6.6          +124.1        +13.6
        buffered
T20     ECO, shift          -9.0 (6)      +6.6          +82.2         +10.1
        constraints as
        committed
======  ==================  ============  ============  ============  =========

Slack is in ps from the flow's own reports, with failing ends in brackets;
from the detailed route on it is timed on the extraction. The partitions are
timed by the views of P16, so every figure at their ports is an estimate, and
no flat timing of these runs is recorded. The router left no
marker in T17 or T18. In T17 every failing end after the ECO was a path into
a partition (``scan_in``, ``set_ready`` and three ``bc_body`` bits into
``u_part0``). Taking one stage off the delay line moved 16 ps from those
paths to the paths out of the partitions, and T18 ends with five misses,
all on the scan ports in the functional mode, whose budget is half the
period: ``scan_out[16]`` (-7.7 ps), ``scan_out[24]`` (-4.8 ps),
``scan_in[25]`` into ``u_part2`` (-3.2 ps), ``scan_out[15]`` and
``scan_out[8]``. The partition's own path from its last chain flop to
``scan_out`` takes 512 ps from its clock pin, and the worst paths into and
out of the partitions add up to -10.9 ps, so the delay line can not close
both. Buffers allowed in the ECO's setup moves changed nothing.

Port buffers and sign-off (T19)
-------------------------------

The whole sign-off run on T18 passed setup and hold in the functional mode
at every corner, and found 207 ports on the west and north edges that met
logic with no buffer between. T19 gives each of them a buffer at the
placement stage, as the strips' ports had, and times the reset pins in shift
mode as inputs of their domains (the test-mode bypass takes them straight to
the flops). The buffers cost setup at the ports: T19 ends at -14.5 ps at 11
ends after the ECO, with the delay line back to 13 stages, the worst being
``scan_out[24]`` (-14.5 ps), ``set0_ready`` into ``u_part0`` (-12.6 ps) and
``scan_out[16]`` (-12.4 ps). The paths into the partitions and out of them
add up to -29 ps at the balance.

T19 was built with shift-mode constraints that cut the other clock's view of
``scan_en`` and ``fab_rst_n``. Sign-off's ``constrained`` check found those
crossings without a bound, so the false paths were taken back; T20 is the
same flow on the constraints as committed, which the shift-mode hold repair
reads, and ends at -9.0 ps at six ends (``set0_ready`` into ``u_part0``, and
the scan ports ``scan_out[16]``, ``scan_out[17]``, ``scan_in[33]`` and
``scan_in[25]``), with hold met at both clocks. T20 was not signed off whole.
