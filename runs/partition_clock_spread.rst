Partition clock spread (P20 to P22)
===================================

The partition's clock tree is built and balanced on estimated wires, which
take M5's resistance and capacitance for every clock net. On P19 it spread
22.2 ps on those wires and 50.1 ps at SS on the routed, extracted
partition, against the project's own limit of 35.7 ps (5% of the period).
P20 and P21 start from P19's routed database, which both rebuild bit for
bit, and change only the ECO stage.

Trace
-----

The same clock report on P19's routed database with the estimate and with
the extraction, stage by stage along each register's path, shows where the
two part. Extracted, most registers arrive 21 to 38 ps earlier than
estimated (30.7 ps at the median). The store banks' registers arrive only
0.4 to 8 ps earlier, and the read selector's and landing slots' 7 to 9 ps.
A third of the routed clock wire (12,804 of 37,332 um) lies on M2 and M3,
mostly in leaf nets, where the estimate assumes M5.

One net gives the largest part. ``clknet_leaf_12_core_clk`` feeds the four
clock gates of both store banks and the branch buffer of their address
registers. Its driver sits above the banks, and its wire runs 150 um, 98 um
of it on M6, from bank 0 east to bank 1. It adds 11.3 ps over its estimate
(7.7 ps of wire, 3.6 ps in its buffer) to 674 registers. Below the gates,
each bank's branch nets add 2 to 5 ps more, for example
``clknet_leaf_2__020255_``, whose 30.5 um lie wholly on M2 and M3.

============================================  =========  ===========  ==========
stage of a bank write-data register           estimate   extraction   difference
============================================  =========  ===========  ==========
root to the input of ``clkbuf_leaf_12``       248.8 ps   226.7 ps     -22.1 ps
``clkbuf_leaf_12`` and its wire to the gate   37.4 ps    48.7 ps      +11.3 ps
clock gate and the bank's two buffers         95.4 ps    105.8 ps     +10.4 ps
register clock pin                            381.6 ps   381.2 ps     -0.4 ps
============================================  =========  ===========  ==========

Fix
---

The spread is measured on the routed wires, so it is mended there, in the
ECO stage. A tree cell whose registers all lie at least 6 ps inside the
spread is swapped to a faster threshold voltage (LVT to SLVT) when it leads
to the latest register, or to a slower one (LVT to RVT) when it leads to the
earliest. The search starts at the root, so each swap moves as many
registers as it can, and it stops at a spread of 25 ps. Threshold swaps
keep each cell's footprint and pins, so the routed wires and their
extraction stand.

P20 swapped before the repair rounds. On the flow's extraction the spread
fell from 49.6 to 24.1 ps in 13 swaps, but the rounds then repaired a
different set of paths. The second round routed 1,475 nets again, and the
router left 43 markers after its third call. The stage then ripped up the
nets at those markers with no call left to route them, so the extraction
refused the layout with 62 open nets. The stage now keeps the last call's
markers and allows five calls. P20 run again with five calls was stopped in
its second round, once P21 had closed.

P21 swaps after the repair rounds, which then route exactly as in P19, and
keeps a swap only where setup and hold stay met. It made 21 swaps, one of
them taken back by a later one, and leaves 8 tree buffers on SLVT and 10
buffers and one clock gate on RVT.

=========================================  =============  ==============
figure                                     P19            P21
=========================================  =============  ==============
tree spread at SS (clock report)           50.1 ps        25.5 ps
tree spread at TT / FF                     not recorded   23.8 / 24.2 ps
port registers from the mean, SS           34.6 ps        12.5 ps
flow setup at SS / hold at FF              +4.8 / +5.4    +1.6 / +5.4
=========================================  =============  ==============

The clock report above was run on P21, built in a work tree with the ECO
stage of commit d4460d5. The release build's partition P22 reads the same
spreads (the run record *Release build*).
The setup slack spent on the swaps (3.2 ps in the flow) is the price of the
timing guard letting swaps through down to zero. The shift mode was timed
by hand on P21's extraction and meets setup and hold at SS and FF (hold
+5.4 ps at FF).

Setup for sign-off
------------------

The first release build repeated P21, and its whole sign-off run failed one
check: setup at SS missed by 4.4 ps on six ends from ``cfg_wdata`` into
``u_part_regs``, where the stage read +2.6 ps.

::

    FAIL  slack        35 of 36 items passed, 331 s
            fail setup/func/SS: -0.004399 ns (at least 0), cfg_wdata[23] to u_part_regs.request_data[23]$_DFF_P_/D; 6 of 39660 endpoints miss, by 0.0137 ns in all

Sign-off picks its own register at the mean clock arrival, which on these
paths lay 6.2 ps later than the stage's, and its extraction read the data
path 2.8 ps slower. The swaps had made ``u_part_regs``'s registers earlier,
and four hold buffers (142 ps at SS) on each such input path then held more
than the earlier clock needs. The ECO stage now ends by moving cells on the
worst path within 10 ps to a faster threshold voltage, one at a time, where
hold through the cell keeps its margin at both corners and no hold end is
added. On P21's database it moved 11 cells, mostly those hold buffers, for a
stage setup of +10.2 ps, and sign-off's slack and electrical checks then
passed with setup +5.5 ps and hold +4.9 ps (``--only slack,electrical``).
P22 is the partition with this pass.

Effect at the top
-----------------

The top lines its own flops up with the partitions' flops by the length of
a delay line at the root of its tree, and it took the partitions' insertion
delay from the midpoint of the timing model's earliest and latest register.
On P19 that midpoint lay about 13 ps after the registers' mean, on P21 about
level with it, so a trial top built on P21's views had its flops
18.3 ps ahead of the partitions' flops in flat timing, against 5.8 ps on
T26. Port budgets count from a register at the mean clock arrival, which in
flat timing lies among the partitions' registers, so the top's own timing no
longer agreed with flat timing. Flat timing missed setup by 8.9 ps at SS
from ``set3_ready`` into ``u_out_buf`` and hold by 2.2 ps at FF at
``scan_out[0]``, where the top's timing read +8.8 ps and passed.

The flat arrival of the partitions' registers equals the pin's late arrival
in the top's timing plus the partition's own mean late arrival behind the
pin, measured with the pin's slew (about 50 ps at the top): 333.3 ps on P21
and 323.9 ps on P19, against 333.25 ps and 322.6 ps read from flat timing.
The partition's views now carry that mean for pin slews of 20 to 80 ps, the
top's clock tree stage sets the line by it, and the ECO stage's first round
sets the line again on the extracted wires, within half a stage (8 ps) of
the partitions. The second round's balance of the worst slacks into and out
of the partitions, which moved the line by other measures, was taken out.

Two more misses came up on the way and were mended in the ECO stage:

- A fabric-return port buffer (``mfs_data[340]``) placed 190 um from its
  port read a slew of 333 ps against 320 ps. Output ports over the slew
  target now count against their driver, which is sized up.
- A scan input into a late FIFO flop missed hold at SS by 6.2 ps in flat
  timing, while the ECO stage read +1.6 ps. Each timing session picks anew
  the register that the budgets count from, and at SS the long clock paths
  carry the most derate. Hold ends at SS within the hold margin are now
  mended too, and the constraints are read again with each extraction.

===========================================  ========  ========  ========
flat timing                                  SS setup  FF hold   SS hold
===========================================  ========  ========  ========
T26 on P19's views                           +0.9 ps   +0.8 ps   +14.8 ps
trial top on P21's views, as before          -8.9 ps   -2.2 ps   +20.9 ps
with the line set to the partitions' mean    +7.9 ps   +5.4 ps   -6.3 ps
and hold mended at SS within the margin      +9.2 ps   +5.4 ps   +11.6 ps
===========================================  ========  ========  ========

The trial top was built in a work tree on P21's views with the ECO stage of
commit e54921e, run by hand from its routed database. Its flow figures
were core setup +5.5 ps and hold +5.2 ps, fabric +81.2 ps and +12.2 ps, and
no pin over its slew limit.

Release builds
--------------

Each release build starts from an empty build folder with ``make signoff``.

=========  ==============================================  =================================================
commit     partition                                       top
=========  ==============================================  =================================================
e54921e    repeats P21; sign-off fails setup alone         T27, flow +5.5 / +5.2 ps; sign-off passes all but
           (-4.4 ps on six ``cfg_wdata`` ends)             the levels check, which fails on the partition's
                                                           verdict, and IR (open); setup +5.8, hold +3.8 ps
11a8c6a    P22, flow +10.2 / +5.4 ps                       T28, flow -2.4 ps on two scan inputs; stopped
a86b986    P22, bit for bit                                T29, flow +2.7 / +2.4 ps
=========  ==============================================  =================================================

T28 missed setup from ``scan_in[22]`` and ``scan_in[27]`` into ``u_part2``.
Its delay line had ended 7.8 ps behind the partitions' flops, inside the
half-stage window, so every input into a partition lost that much, and each
scan input's only buffer is a hold buffer, which the trim keeps as the
port's own buffer. Both paths had 35 ps of hold to spare at FF. After the
line is set by whole stages, its stages now move to SLVT or RVT, about 4 ps
each at SS, until the top's flops lie within 4 ps of the partitions' (one
swap, to 3.9 ps, on T29). A port's hold buffer on a setup path within the
trim margin takes the size that gives the path the most slack while hold
keeps its margin. Sizing every such buffer down to BUFx2 was tried first,
and it made the path from ``scan_in[24]``, whose buffer drives 18 fF, 10.3
ps short.
