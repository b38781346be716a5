Top global route
================

Runs T9 to T15 take the top to the global route on the views of the clocked
P13 partition. T8 had left 99 gcell edges short of tracks and 16,183 hold
buffers, and missed setup by 8.7 ps and hold by 20.6 ps at the partitions'
ports.

Hold buffers in T8
------------------

Each hold buffer of T8 was traced back to the cell or port that starts its
chain:

==========================================  =======  ===========================
Start of the chain                          Buffers  Reason
==========================================  =======  ===========================
``u_fifo.even_data``, ``u_fifo.odd_data``   5,558    FIFO SRAM write data
``geo_data`` ports                          2,676    input minimum delay of 0
``u_fifo.g_entry`` prefetch entries         1,766    scan shift between gates
``u_geo_in`` registers                      842      not traced further
partition ``set_data`` outputs              155      output minimum delay of 0
others                                      5,186
==========================================  =======  ===========================

The largest group sat on the SRAM write data. Each SRAM was clocked from a
copy of the leaf buffer of its chip-enable flop, and that leaf was later than
the leaves of the data flops:

::

    u_fifo.even_data[5]$_DFF_P_/CLK        247.5   launch at FF
    u_fifo.u_even_low.u_macro/clk          296.1   capture, through the copied leaf
    8 hold buffers of 10.7 ps before the inverter to wd_in[5]

Fixes
-----

``flow/cts.tcl`` now takes the copy further up the path to the chip-enable
flop's leaf, one buffer at a time, until the SRAM clock, measured at the
macro's pin, is ``sram_clock_lead`` (25 ps at FF) ahead of its earliest launch
flop, and stands the copy beside the buffer that it copies. In T9 the copy
still stood at the SRAM pin and was judged at the copied buffer's output; its
copies took 42 and 66 ps on their long input wires, so the even SRAMs were
clocked 28 and 68 ps late and kept 1,626 hold buffers. From T10 on the SRAMs are clocked 27
to 97 ps ahead of their launch flops.

``flow/floorplan.tcl`` places each partition's 16 scan ports on the west edge
at the height of the partition's own scan pins (at the top of its west edge).
``u_part0`` and ``u_part3`` get a 12 um window there, ``u_part1``, whose pins lie
just below the top of the SRAM stack, a window just above the stack, and
``u_part2``, whose pins lie deep within the stack, ports on M6 over the SRAMs
(which obstruct only M1 to M4), between the power straps.

``flow/place.tcl`` holds the strip between the SRAM stack and the partitions
to 45% density (``sram_strip_density``) through global placement and frees it
afterwards, so the hold buffers that come later find room beside their pins.
The top's hold margin went from 8 to 5 ps; the routed partition lost 3.1 ps
of hold from its global route estimate to extraction (P14).

======  ====================================================  ==========  ============  ==============  ============
Run     Change                                                Setup (ps)  Hold (ps)     Short edges     Hold buffers
======  ====================================================  ==========  ============  ==============  ============
T8      as before                                             -8.7 (4)    -20.6 (1)     99              16,183
T9      SRAM lead, judged at the copy; scan ports at height   -16.4 (4)   -3.2 (1)      33, then 97     13,050
T10     SRAM lead at the pin, strip density, hold margin 5    -78.3 (14)  -32.4 (3)     6, then 6       11,870
======  ====================================================  ==========  ============  ==============  ============

Short edges are those after the first route and after the repair on the
routes. The six left in T10 all lie on the gcell column at the SRAMs' pin
edge (x 33.6 to 34.2 um, y 160 to 199 um), each one track over.
The T10 misses were ``set2_ready`` into ``u_part2`` (seven hold buffers on the
port, 215 ps at SS) and ``scan_in`` into ``u_part2``. These figures, like
those of T1 to T8, came from estimates on the routes without wire
parasitics (see the partition's extraction record), and are not the top's
real timing.

Wires in the estimates (T11 to T15)
-----------------------------------

With the platform's layer values in the global route stage, T11 (T10
otherwise) missed by far, and the fabric clock missed too:

::

    routes: core_clk at ss wns -374.1 ps tns -175627.1 ps, 2619 failing endpoints
    groute: core_clk at ss wns -248.3 ps tns -53899.4 ps, 1127 failing endpoints
    groute: fab_clk at ss wns -204.2 ps tns -1292.9 ps, 60 failing endpoints

Two causes showed in the paths. The top's long wires (``cfg_rdata`` from
``u_part3`` to the bridge at the north end, ``bc_body`` to ``u_part0``) had been
estimated on the values of M4 to M7, while the routes also use M2 and M3. T12
estimates with the mean of all six layers in each direction, and its
placement met by 53.0 ps. The second cause is the clock. On the routes the
broadcast register is clocked at 775 to 798 ps at SS and the partition pins at
313 to 320 ps, against about 550 and 205 ps at the clock tree stage, so the
partitions' registers (about 340 ps inside) are some 130 ps early and every
``bc_body`` path into a partition misses. In T11 the net from
``clkbuf_2_0_0_core_clk`` at (44.7, 207.4) to its two buffers at 241.8 and
140.0 um up the column, about 100 um apart, had 602 um of route guides: the
trunk runs through the crowded strip beside the SRAMs and detours. T13 raised
the clock estimate by a fifth so that the tree would be built for such
wires; it made hold worse (-181.1 ps at 2,097 ends before the repair) and
the repair left 874 edges short, so it was taken back. T14 is T12 again with
the strip's density limit set through the database, and gave the same
figures. T15 kept the clock nets on M5 to M7, over the SRAMs and off the
strip's M4. Before the repair on the routes it missed hold by 49.0 ps, against
135.8 ps in T14, and setup by 413.2 against 493.5 ps, but the broadcast
register was still clocked at 819 ps and the partition pins at 345 ps, and
the repair ran into its limit on hold buffers (21,026 in all) and left
setup at -493.3 ps. It was taken back too.

======  ===============================  ============  ===========  ===========  =====  ========
Run     Change                           Setup (ps)    Hold (ps)    Fabric (ps)  Short  Hold
                                                                                 edges  buffers
======  ===============================  ============  ===========  ===========  =====  ========
T11     layer values on the routes       -248.3        -4.0 (17)    -204.2       57     18,319
                                         (1,127)
T12     signal estimate on M2 to M7      -364.8 (614)  -10.9 (144)  +121.0       28     18,314
T13     clock estimate raised (dropped)  -293.5 (588)  -25.7 (13)   -158.1       874
T14     as T12                           -364.8 (614)  -10.9 (144)  +121.0       28     18,314
T15     clocks on M5 to M7 (dropped)     -493.3 (826)  -40.5 (820)  -3.8         45     21,026
======  ===============================  ============  ===========  ===========  =====  ========

Open
----

The top was not routed in detail: no run reached the global route with no
short edge and timing near met. What stands in the way is the core clock
tree, which is some 45% slower on the routes than at the tree stage, and
the hold repair of some 11,900 buffers that the routed tree then needs. The
next steps are a clock trunk that does not share the strip beside the SRAMs
(over the SRAMs on M5 to M7, or a core clock pin nearer the stack), and a
tree stage judged on routed clock nets. Not done: a scan enable buffer tree
(its repair buffers run 17 deep), and scan chains that keep to one clock gate
at a time, which would spare most of the 1,766 shift hold buffers between the
prefetch entries. Flat timing across the levels and the sign-off command were
not run.
