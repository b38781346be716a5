Top placement and clock trees
=============================

The top ``nyeri_lbr`` is placed and clocked on views of the clocked
partition: its abstract, and timing models written one corner a session from
the partition's constraints without their driving cells. The models carry the
partition's clock insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` (288 to 344 ps at SS), so the tree builder takes the
partitions' ``core_clk`` pins as sinks that need their clock that much early.

Placement
---------

With the views of the partition's first clock tree (run T1) and of P6 (run
T4), the placed top met setup on both clocks:

=====  ===============  =============  =============  ============
Run    Partition views  core_clk (ps)  fab_clk (ps)   Area (um2)
=====  ===============  =============  =============  ============
T1     P3               +62.0          +235.5         128,882
T4     P6               +78.5          +271.4         128,847
=====  ===============  =============  =============  ============

Area includes the four partitions (89% of the core). The die is 381.78 um
square, with a column of 48.76 um and a middle strip of 14 rows.

Clock trees
-----------

The core tree reaches the partition pins at 161 to 207 ps and the top's own
registers at a mean of 555 ps at SS (the tree's latency runs from 173.2 to
569.5 ps over all sinks in T4). With the partition's insertion delay of 288 to
344 ps, its registers are clocked within some 20 to 60 ps of the top's, as
the floorplan's clock plan asks. Below the branch to the partitions the builder
adds a string of single buffers to make up the partitions' insertion delay.
The fabric tree has 4.5 ps of skew at about 345 ps.

T2 stopped in the clock tree step: the FIFO SRAMs' chip enables come from
their flops through an inverter and a repair buffer, and the script looked
back only two cells for the flop whose leaf buffer the SRAM clock copies. It
now looks back four.

T3 ran out of hold buffers. Input ports have a minimum delay of 0 from the
mean register clock, and at FF the geometry input registers are clocked up to
48 ps after the register that stands for the mean, behind a clock gate:

::

    u_fifo.g_entry[0].data[201]$_DFF_P_/CLK     306.5   (reference, early)
    u_geo_in.skid_data[247]$_DFF_P_/CLK          353.9   (capture, late)
                                  -56.5   slack (VIOLATED)

Hold repair stopped at its limit of 20% of the instances, after 5,195
buffers. The limit was raised to 40% for T4, and hold then closed with 9,801
hold buffers, most of them on the 448 geometry inputs, the AHB inputs and the
FIFO SRAM inputs.

=====  ==============  ==============  ==============  ==============  ============
Run    core setup      core hold       fab setup       fab hold        Area (um2)
=====  ==============  ==============  ==============  ==============  ============
T3     -15.8 (5)       -58.9 (505)     +228.8          -23.8 (43)      129,388
T4     +11.4           +8.0            +172.7          +8.1            129,739
=====  ==============  ==============  ==============  ==============  ============

Slack is in ps, with failing endpoints in brackets. In T3 the setup misses
were the four ``setN_ready`` inputs into the partitions, whose own path from
``set_ready`` to the output buffer's clock gates failed inside P5.

Global route
------------

T6 routed the top of T5 globally on M2 to M7 (partition views of P9). The
first route left 33 gcell edges short of tracks, and after the repair on the
routes (4,700 more hold buffers) 107 were short, the worst at 153% beside the
FIFO SRAMs' pin edge (43.3, 272.5 um). The router judged it unlikely to
close. Setup then missed by 6.8 ps at four ends (partition outputs to the
setup and scan output ports); hold met by 2.2 ps on the core clock and
12.3 ps on the fabric clock. The cells crowd beside the SRAM stack, at 73% of
that strip of the column with 7,000 hold buffers, while the column north and
south of the stack is about 20% full. The top holds some 15,000 hold buffers
in all: its registers sit about 555 ps down the core tree at SS (so that the
partitions' registers line up with them), and input ports with a minimum
delay of 0 from the mean register clock take the derate of that whole delay.

T7 repeated this on the views of the routed partition's clock tree (P11).
The tree stage met setup by 2.0 ps and hold by 7.9 ps on the core clock. The
global route left 75 edges short (154% at worst, at 43.3, 283.9 um), and
after the repair on the routes the core clock missed setup by 47.2 ps at 12
ends and hold by 31.5 ps at 6. All of these run between the partitions'
scan ports and the top's scan ports on the west edge, which the functional
constraints hold to half a period:

::

    Startpoint: u_part2 ... Endpoint: scan_out[21] ...   -47.2 slack (VIOLATED)
    Startpoint: scan_in[6] ... Endpoint: u_part0 ...     -31.5 slack (VIOLATED)

A partition's scan output comes from the last flop of its chain, which the
stitching leaves at the west end of its band, not beside the port, and the
top then crosses up to 200 um of column to its own port.

T8 ran on the partition of P12, whose chains end near their ports. After the
repair on the routes the core clock missed setup by 8.7 ps at four ends
(``u_part2`` to ``set2_data`` and ``u_part1`` to ``scan_out[16]``) and hold
by 20.6 ps at one (``scan_in[4]`` into ``u_part0``); the fabric clock met.
The tree stage had missed setup by up to 21.9 ps, all from ``scan_in`` ports
into ``u_part2``. The top's scan ports of a partition are placed anywhere on
the west edge, not at the partition's height. The global route left 99 edges
short (152% at worst, beside the FIFO SRAMs at 36.5, 101.5 um), which the
router judged unlikely to close. Detailed routing of the top was not tried.

The top's own figures rest on the partition's timing model with estimated
wires on both sides. Flat timing across the levels was not checked.
