Partition sizing by vertex lanes
================================

The partition was synthesized at each allowed number of vertex lanes on the
approved view (SS libraries, RVT and LVT, registers kept) with the same RTL
and constraints, using ``make size``. The counts include every register and
buffer that synthesis placed; buffers left to layout are not counted. The
runs were made before the RTL freeze (commit bbb31e7), and the commit they
ran on was not recorded. The slack column is synthesis's own estimate of the
layout.

=====  ======  =========  ==============  ======================  =================
LANES  cells   registers  cell area um2   with SRAMs um2          estimated slack
=====  ======  =========  ==============  ======================  =================
1      51,542  17,613     8,725           14,795                  +6 ps
2      68,178  19,085     10,786          16,856                  0 ps
3      83,952  20,551     12,677          18,746                  +2 ps
=====  ======  =========  ==============  ======================  =================

The specification sets LANES to the count nearest the estimate of 72,000
cells, so LANES is 2. With two lanes a primitive-layer passes the datapath in
two beats, and each partition retires one primitive-layer every two cycles.
The throughput goal is stated against that rate (the design review,
DR-10).

After the choice the reset input of the partition was registered inside it,
and the partition with LANES = 2 synthesized to 68,021 cells (19,212
registers, 16,876 um2 with the SRAMs), in a run whose commit was not
recorded either. The frozen RTL synthesizes to 68,263 cells in the release
build of commit a86b986 (67,955 without buffers and tie cells, 19,212
registers, 16,906 um2 with the SRAMs as synthesis counts them).
