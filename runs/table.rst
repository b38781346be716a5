Layout runs
===========

Runs of the layout flow from placement on, with LANES = 2 and the
partition's reset input registered inside it. Setup is the worst
``core_clk`` slack at SS and hold the worst at FF, with OCV derates and
uncertainty, from the flow's own reports. TNS sums the failing endpoints,
whose number is in brackets. Area is the design area with the SRAMs (and at
the top the partitions). Overflow is the global router's count of gcell
edges short of tracks, and DRC the router's own markers. Each deciding run
has its record, named in the last column. The top's runs time the partitions
by their timing models and abstracts, and a slack on any path from an SRAM
rests on the macro's typical-only model, so those figures are estimates.
Flat timing across the levels, which does without the partition's model,
was run from T23 on (the run records *Closing the sign-off misses*,
*Partition clock spread* and *Release build*).

====  =========  ==============  ========  =================  =========  ========  =======  ==========  ======================
Run   Level      Stage reached   WNS (ps)  TNS (ps)           Hold (ps)  Overflow  DRC      Area (um2)  Record
====  =========  ==============  ========  =================  =========  ========  =======  ==========  ======================
P1    partition  placement       -13.8     -27.2 (2)          -10.9      not run   not run  18,811      partition_placement
P2    partition  placement       -3.4      -3.4 (1)           not kept   not run   not run  18,809      partition_placement
P3    partition  clock tree      -47.9     -223.2 (9)         +9.1       not run   not run  19,576      partition_clock_tree
P4    partition  clock tree      -66.4     -270.1 (10)        +9.4       not run   not run  19,520      partition_clock_tree
P5    partition  clock tree      -77.8     -464.7 (21)        +9.8       not run   not run  19,477      partition_clock_tree
P6    partition  clock tree      -19.5     -57.4 (5)          +8.8       not run   not run  19,681      partition_clock_tree
P7    partition  clock tree      -161.8    -60,389 (1,176)    +4.8       not run   not run  19,622      scan_chains
P8    partition  clock tree      -6.7      -24.9 (4)          +8.0       not run   not run  19,709      scan_chains
P9    partition  global route    +5.2      0                  +8.1       69        not run  20,118      partition_global_route
P10   partition  global route    +5.5      0                  +8.5       0         not run  20,219      partition_global_route
P11   partition  detailed route  +13.3     0                  +4.0       0         0        20,206      partition_route
P12   partition  detailed route  +23.7     0                  +4.7       0         0        20,172      partition_route
T1    top        placement       +62.0     0                  -10.6      not run   not run  128,882     top_clock_tree
T3    top        clock tree      -15.8     -50.3 (5)          -58.9      not run   not run  129,388     top_clock_tree
T4    top        clock tree      +11.4     0                  +8.0       not run   not run  129,739     top_clock_tree
T5    top        clock tree      +5.6      0                  +7.4       not run   not run  129,817     scan_chains
T6    top        global route    -6.8      -18.6 (4)          +2.2       107       not run  130,231     top_clock_tree
T7    top        global route    -47.2     -206.9 (12)        -31.5      75        not run  130,114     top_clock_tree
T8    top        global route    -8.7      -15.9 (4)          -20.6      99        not run  130,258     top_clock_tree
P13   partition  detailed route  -372.4    -99,861.2 (1,586)  -5.4       0         0        20,147      partition_extraction
P14   partition  detailed route  -84.2     -842.6 (45)        +4.9       0         0        20,144      partition_extraction
P15   partition  ECO             +1.3      0                  +4.7       0         0        20,144      partition_extraction
T9    top        global route    -16.4     -34.6 (4)          -3.2       97        not run  130,226     top_global_route
T10   top        global route    -78.3     -357.5 (14)        -32.4      6         not run  130,144     top_global_route
T11   top        global route    -248.3    -53,899.4 (1,127)  -4.0       57        not run  130,789     top_global_route
T12   top        global route    -364.8    -29,577.1 (614)    -10.9      28        not run  130,679     top_global_route
T13   top        global route    -293.5    -21,388.3 (588)    -25.7      874       not run  130,667     top_global_route
T14   top        global route    -364.8    -29,577.1 (614)    -10.9      28        not run  130,679     top_global_route
T15   top        global route    -493.3    -60,410.0 (826)    -40.5      45        not run  130,867     top_global_route
P16   partition  ECO             +1.2      0                  +4.8       0         0        20,144      partition_extraction
T16   top        global route    -495.5    -307,790 (3,453)   -136.5     not kept  not run  not kept    top_closure
T17   top        ECO             -19.9     -149.9 (16)        +3.8       0         0        129,952     top_closure
T18   top        ECO             -7.7      -17.6 (5)          +4.4       0         0        129,952     top_closure
T19   top        ECO             -14.5     -70.1 (11)         +6.6       0         0        129,830     top_closure
T20   top        ECO             -9.0      -18.3 (6)          +6.6       0         0        129,866     top_closure
P17   partition  ECO             -8.1      -8.1 (1)           +5.4       6         0        20,113      signoff_closure
P18   partition  ECO             +4.8      0                  +5.4       6         0        20,113      signoff_closure
T21   top        ECO             +1.1      0                  +3.8       1         0        129,947     signoff_closure
T22   top        ECO             +0.1      0                  +6.5       3         0        129,958     signoff_closure
P19   partition  ECO             +4.8      0                  +5.4       6         0        20,113      signoff_closure
T23   top        ECO             +1.0      0                  +4.6       1         0        130,039     signoff_closure
T24   top        ECO             +1.0      0                  +4.6       1         0        130,041     signoff_closure
T25   top        ECO             +1.4      0                  +4.6       1         0        130,039     signoff_closure
T26   top        ECO             +1.2      0                  +4.6       1         0        130,040     signoff_closure
P20   partition  ECO, stopped    -49.6     -147.8 (6)         +1.8       6         43       20,113      partition_clock_spread
P21   partition  ECO             +1.6      0                  +5.4       6         0        20,113      partition_clock_spread
P22   partition  ECO             +10.2     0                  +5.4       6         0        20,113      partition_clock_spread
T27   top        ECO             +5.5      0                  +5.2       3         0        130,266     partition_clock_spread
T28   top        ECO             -2.4      -4.0 (2)           +3.1       1         0        not kept    partition_clock_spread
T29   top        ECO             +2.7      0                  +2.4       1         0        130,055     partition_clock_spread
T30a  top        ECO             +3.3      0                  +3.1       1         0        130,165     top_static_drop
T30   top        ECO             +3.4      0                  +3.1       1         0        130,165     top_static_drop
P23   partition  ECO, stopped    not kept  not kept           not kept   not kept  markers  not kept    clock_plan_1_1
P24   partition  ECO, stopped    not kept  not kept           not kept   not kept  markers  not kept    clock_plan_1_1
P25   partition  ECO             +10.1     0                  +0.5       not kept  0        not kept    clock_plan_1_1
P26   partition  ECO             -10.1     -16.0 (2)          +8.2       3         0        not kept    clock_plan_1_1
P27   partition  ECO, stopped    not kept  not kept           not kept   not kept  19       not kept    clock_plan_1_1
P28   partition  ECO             +4.5      0                  +7.3       4         0        not kept    clock_plan_1_1
P29   partition  ECO             +4.5      0                  +7.3       4         0        not kept    clock_plan_1_1
P30   partition  ECO             +4.4      0                  +7.3       4         0        not kept    clock_plan_1_1
T31   top        ECO             +5.3      0                  +6.9       1         0        not kept    clock_plan_1_1
T32   top        global route    not kept  not kept           not kept   not kept  not run  not kept    clock_plan_1_1
T33   top        ECO             -0.2      -0.2 (1)           +6.1       1         0        not kept    clock_plan_1_1
T34   top        ECO             +1.4      0                  +7.1       2         0        not kept    clock_plan_1_1
T35   top        ECO             +1.5      0                  +7.9       1         0        not kept    clock_plan_1_1
T36   top        ECO             -1.0      -1.9 (2)           +6.0       1         0        not kept    clock_plan_1_1
T36b  top        ECO             +4.2      0                  +6.4       1         0        not kept    clock_plan_1_1
P32   partition  ECO             +11.1     0                  +7.8       not kept  0        not kept    closure_1_1
P33   partition  ECO, stopped    -221.2    not kept           not kept   not kept  not run  not kept    closure_1_1
P34   partition  ECO             -0.9      -0.9 (1)           +6.1       not kept  0        not kept    closure_1_1
P35   partition  ECO             -5.4      -5.4 (1)           +4.4       not kept  0        not kept    closure_1_1
P36   partition  ECO             -3.0      -3.0 (1)           +4.7       not kept  0        not kept    closure_1_1
P37   partition  ECO             -9.6      -21.2 (9)          +4.1       not kept  0        not kept    closure_1_1
P38   partition  ECO             -9.6      -21.2 (9)          +4.1       not kept  0        not kept    closure_1_1
P39   partition  ECO             -8.4      -11.6 (5)          +8.7       not kept  0        not kept    closure_1_1
P40   partition  ECO             -9.6      -21.2 (9)          +4.1       not kept  0        not kept    release_1_1
T38   top        ECO             -31.3     -146.0 (14)        +7.5       not kept  0        not kept    closure_1_1
T39   top        ECO             +12.2     0                  +4.5       not kept  0        not kept    closure_1_1
T40   top        ECO             +7.7      0                  +7.0       not kept  0        not kept    closure_1_1
T41   top        ECO             +7.7      0                  +7.0       not kept  0        not kept    closure_1_1
T42   top        ECO             +5.5      0                  +7.0       not kept  0        not kept    closure_1_1
T43   top        ECO, stopped    not kept  not kept           not kept   not kept  not run  not kept    closure_1_1
T44   top        ECO             -0.2      -0.2 (1)           +9.1       not kept  0        not kept    closure_1_1
T45   top        ECO             +9.6      0                  +9.1       not kept  0        not kept    release_1_1
T46   top        ECO             +11.6     0                  +9.1       not kept  0        not kept    checks_1_1
T47   top        placement       -389.5    -169,096 (1,644)   -6.5       not run   not run  not kept    checks_1_1
T48   top        ECO             +9.0      0                  +9.3       not kept  0        not kept    checks_1_1
P41   partition  ECO, stopped    +5.3      0                  not kept   not kept  not run  not kept    checks_1_1
T49   top        ECO             +4.5      0                  +9.1       not kept  0        not kept    checks_1_1
P42   partition  ECO             +4.2      0                  +8.6       not kept  0        not kept    scan_enable_1_1
P43   partition  ECO             -8.1      -14.0 (4)          +8.0       not kept  0        not kept    scan_enable_1_1
T50   top        ECO             +9.9      0                  +9.7       not kept  0        not kept    scan_enable_1_1
T51   top        ECO             +3.8      0                  +9.0       not kept  0        not kept    scan_enable_1_1
T52   top        ECO             -3.5      -3.5 (1)           +9.2       not kept  0        not kept    scan_enable_1_1
T53   top        ECO             +5.5      0                  +8.1       not kept  0        not kept    scan_enable_1_1
T54   top        ECO             +10.8     0                  +9.2       not kept  0        not kept    scan_enable_1_1
T55   top        ECO             +10.4     0                  +9.2       not kept  0        not kept    scan_enable_1_1
====  =========  ==============  ========  =================  =========  ========  =======  ==========  ======================

Placement slack of the runs that went on to a clock tree: P3 and P6 +9.6 ps,
P4 and P5 +13.2 ps, P8 and P9 +23.4 ps, P10 +3.6 ps, P11 +10.2 ps, P12 +15.8
ps, P13 and P14 +41.8 ps; T3 +57.8 ps, T4 +78.5 ps, T5 and T6 +51.6 ps, T7
+58.2 ps, T8 +44.6 ps, T9 +60.3 ps, T10 and T11 +68.2 ps, T12, T14 and T15
+53.0 ps. Hold at placement is with ideal clocks. The global route rows give
the slack on the routes' estimated wires after the repair on the routes,
with the overflow that the routes then left. Up to P13 and T10 those
estimates carried no wire parasitics, and the route stage's report of P11 to
P13  timed the cells alone; the P13 row gives its routed database timed on
the extraction. From P14 and T11 on, the global route estimates use the
platform's layer values, and P14 and P15 are timed on the extraction read
back as SPEF. P15 is P14 after the ECO stage. T2 stopped in the clock tree
step on a fault of the script and has no figures. P16 is P15 with the ECO
stage's slew repair, which left two pins over their limit in the flow's own
count. T16 is timed on the first global routes before any repair, and was
stopped there. T17 to T20 are on the widened column (die 403.92 um), and
their ECO rows are timed on the extraction. From P17 and T21 on, the
placement stage builds the scan enable tree, and the ECO stage is the one
described in the P17 record. T21 is built on the views of P17, T22 on those
of P18. P19 is P18 with a buffer driving each scan output, and T23 the top
on its views. T24 is T23's routed database through the ECO stage of commit
ad14559, and its final stage is that of commit 29c43e7, which renames 17
nets. T25 is the top rebuilt at commit 232eb53, whose ECO stage took hold
buffers off setup paths within 15 ps at the top (the partition rebuilt bit
for bit as P19); the change was taken back in commit 1446077, which rebuilds
T24. T26 is the top rebuilt at commit a5a8726, whose ECO stage trims hold
buffers within 15 ps again but keeps those on a port's net. P20 and P21
start from P19's routed database and balance the clock tree by threshold
swaps in the ECO stage, P20 before its repair rounds (its row is its first
round, and DRC the markers after its second round's third call) and P21
after them. Three release builds followed, each from an empty build folder
by ``make signoff``. At commit e54921e the partition repeated P21, whose
setup its sign-off run read 4.4 ps short, and T27 is the top on its views,
whose delay line is set to the partitions' mean register clock arrival. At
commit 11a8c6a the partition P22 adds the ECO stage's last pass for 10 ps of
setup, and the top T28 was stopped short of setup on two scan inputs. At
commit a86b986 the partition repeats P22 bit for bit, and the top T29 sets
its delay line finer and sizes the scan inputs' own buffers. T30a and T30 are
the top on the partition's abstract with its supply straps written in
pieces, built in a scratch folder on P22's views at commits 0b21dd8 and
a1cfa49; T30 also counts the held nets' slews in its ECO stage. The release
build of commit e0ef373 repeats P22 and T30 from an empty folder (the run
record *Release 1.0 build*). P32 to P40 and T38 to T45 are those of the run record *Closing
release 1.1*: each partition is built from its synthesized netlist, and
from P34 on the partition's ECO row is timed against the flow's own tighter
port budgets, so its setup reads lower than against the constraints. The
release builds of commits ec2e9fe and 12c4ef9 repeat P38 and T41, and P40
and T45, from empty folders (the run record *Release 1.1 build*). T46 to
T49 and P41 are those of the run record *Restoring four checks*:
T46 is the top with ``scan_en`` free in its shift constraints, on P40's
views; T47 repairs the shift mode's setup at placement and was stopped
there; T48 keeps the scan enable's tree as built, with strong upper levels;
P41 is the partition with such a tree, whose row is its route stage, stopped
in its ECO stage; T49 is T48 with a root buffer, taken back. P40 was rebuilt
bit for bit for these runs. P42, P43 and T50 to T55 are those of the run
record *Sharing the scan enable's bound*: the partitions with their new
enable trees, rebuilt from the floorplan on since their shift constraints
changed (P43 reads +4.8 ps against the constraints), T50 to T53 the top's
trials on P40's views in scratch folders, T54 the top on P43's views, and
T55 T54 with more hold kept into the partitions' pins, as the release build
of commit 222eb57 repeats it with P43. Placement slack: P17 to P19 +39.4 ps, T21 +63.5 ps, T22 +72.9 ps, T23
+63.6 ps.
