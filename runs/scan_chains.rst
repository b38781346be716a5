Scan chains
===========

The chains are stitched by ``flow/scan_stitch.tcl`` right after global
placement, before any repair. Each scan flop is assigned to the clock port
behind its clock pin (through clock gates). A clock's flops are cut into bands
of equal count from south to north, one band for each chain, and a chain runs
east along the lower half of its band and back west along the upper half, so
that it starts and ends on the west edge, where the scan ports are. The
bands take the chains in the order of their ports up the west edge, so that a
chain's ends lie near its ports. The scan output leaves its tie cell for the
last flop's QN.

=========  =====  ==========  ========================  ===============
Level      Chain  Clock       Ports                     Flops
=========  =====  ==========  ========================  ===============
partition  0-7    core_clk    ``scan_in[i]``,           2,401 or 2,402
                              ``scan_out[i]``
top        0-2    core_clk    ``scan_in[0..2]``,        1,673 or 1,674
                              ``scan_out[0..2]``
top        3      fab_clk     ``scan_in[3]``,           1,244
                              ``scan_out[3]``
=========  =====  ==========  ========================  ===============

Synchronizer stages are plain flops and stay out. A trace of each chain from
``scan_in[i]`` through buffers and inverters found all 19,212 partition flops
and all 6,265 top flops in their chains, each ending at its ``scan_out[i]``,
on the clocked databases of P8 and T5. Repair puts inverter pairs into some
chains, so a chain's polarity is not fixed.

Hold of the shift paths
-----------------------

P7 set ``scan_en`` free in the functional constraints for the hold repair.
That also timed the scan enable's paths at the functional period, so the
repair saw 19,154 setup violations and moved cells to make room for hold
buffers in full rows, where 711 hold fixes wanted their cells and each pass
that made way cost setup. The multipliers fell to -161.8 ps:

::

    cts: core_clk at ss wns -161.8 ps tns -60389.0 ps, 1176 failing endpoints

P8 repairs hold in the functional mode first, then reads the shift
constraints over the functional ones for a second hold repair, and reads the
functional ones again for a last setup repair. The timer keeps the hold check
of a scan input active in the functional mode too, so the first repair
already covered most chain paths (6,065 ends against about 3,500 without
chains), and the shift step added 240 buffers.

=====  ============================  =========  =========  =======  ===========  ===========  ============
Run    Change                        WNS (ps)   TNS (ps)   Failing  Hold (ps)    Shift hold   Area (um2)
=====  ============================  =========  =========  =======  ===========  ===========  ============
P6     no chains                     -19.5      -57.4      5        +8.8         not run      19,681
P7     chains, enable free           -161.8     -60,389    1,176    +4.8         not run      19,622
P8     chains, shift step            -6.7       -24.9      4        +8.0         +8.0         19,709
T4     no chains                     +11.4      0          0        +8.0         not run      129,739
T5     chains, shift step            +5.6       0          0        +7.4         -0.8 (2)     129,817
=====  ============================  =========  =========  =======  ===========  ===========  ============

Setup and hold are for ``core_clk`` (SS and FF). Shift hold was measured
afterwards on the saved database with the shift constraints. At the top, the
fabric clock met setup by 202.0 ps and hold by 9.1 ps in T5, and the two shift
hold misses are ``scan_en`` into two FIFO flops' SE pins (-0.8 ps), which the
last functional setup repair left behind.

``scan_en`` is buffered by repair: 842 buffers to 19,818 pins in the
partition (P8) and 303 to 6,275 at the top (T5). The trees are deep, up to 22
buffers from the port to a pin, but shift setup has over 5 ns of slack at both
levels. No scan shift simulation was run on these netlists.

Chains and ports
----------------

Up to P11 the bands took the chains in the order of their index, from south
to north, wherever the pin placer had put the ports. At the top of T7 the
paths between the partitions' scan ports and the top's then missed the
functional budget of half a period by up to 47.2 ps (the top clock tree
record has the lines). From P12 on, the bands take the chains in the order of
their ports' height. In P12 the partition's chains 4, 3, 0, 6, 2, 7, 1 and 5
run from south to north, and its routed setup slack rose from +13.3 ps (P11)
to +23.7 ps.
