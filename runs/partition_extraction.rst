Partition on extracted wires
============================

Run P13 took the partition with the new landing buffer and output buffer
(their clock-gate enables come from flops alone, and ``set_ready`` reaches the
output head register as a data enable) through the flow of P12. Synthesis gave
68,267 cells and 19,212 registers. The stages reported:

::

    place: core_clk at ss wns 41.8 ps tns 0.0 ps, 0 failing endpoints
    cts: core_clk at ss wns 21.7 ps tns 0.0 ps, 0 failing endpoints
    groute: core_clk at ss wns 11.6 ps tns 0.0 ps, 0 failing endpoints
    route: core_clk at ss wns 19.3 ps tns 0.0 ps, 0 failing endpoints
    route: core_clk hold at ff wns 5.4 ps tns 0.0 ps, 0 failing endpoints

The global route left no gcell edge short of tracks, and the first call of the
router left no marker.

Cause: two stages timed without wires
-------------------------------------

The route stage extracted the routed partition but never read the result
back, so its report timed the cells alone. The global route stage estimated
on the routes with the technology LEF's layer values, and that LEF gives the
layers no resistance or capacitance. Timed again from a SPEF written from the
extraction and read for each corner, the routed P13 missed by far:

=======================================  ==============  ==============  ===============
Timing of the routed P13                 Setup at SS     Hold at FF      Mean register
                                                                         clock at SS
=======================================  ==============  ==============  ===============
route stage report                       +19.3           +5.4
estimate on the routes, no layer values  met             +3.7            243
estimate on the placement                -245.2          +8.0            345
estimate on the routes, platform values  -393.3 (1,611)  -20.7 (187)     405
extraction read back as SPEF             -372.4 (1,586)  -5.4 (105)      341
=======================================  ==============  ==============  ===============

Slack and latency are in ps, with failing endpoints in brackets.

The worst path ran from ``cfg_wdata[1]`` through four INVx1 repair buffers,
each driving 7 to 16 fF, to ``u_part_regs.request_data[1]``. The repairs on
the routes had resized 19,387 cells against wires they could not see, 4,397 of
them down. The same holds for P11 and P12, whose route figures in the table
are not timed on extracted wires.

Fix: the global route stage now sets the platform's layer values before it
estimates (``source $platform/setRC.tcl``), and the route stage writes the
extraction as ``route.spef`` and reads it for each corner.

P14 and the ECO stage
---------------------

P14 reran the global route and the route on the clock tree of P13. Its repair
on the routes now saw the wires, and the router again left no marker:

::

    routes: core_clk at ss wns -159.9 ps tns -6803.5 ps, 463 failing endpoints
    groute: core_clk at ss wns -47.4 ps tns -110.4 ps, 5 failing endpoints
    route: core_clk at ss wns -84.2 ps tns -842.6 ps, 45 failing endpoints
    route: core_clk hold at ff wns 4.9 ps tns 0.0 ps, 0 failing endpoints

The misses were SRAM read paths into ``u_read_sel`` and ``cfg_wdata`` inputs
into ``u_part_regs``. The new stage ``flow/eco.tcl`` repairs the routed
database on its own extraction, locks every unchanged cell through
legalization, takes the wires off the nets of changed cells, and routes them
again, in up to three rounds until setup and hold are met. The trials below
were single rounds from the routed P14, but for the last, which went on
from the one before it.

==========================================  ==============  ===========  =======
ECO trial on P14                            Setup (ps)      Hold (ps)    Markers
==========================================  ==============  ===========  =======
none                                        -84.2 (45)      +4.9         0
buffers allowed, hold margin 8              -148.9 (15)     +7.3         0
sizes and thresholds, hold margin 0         -16.0 (35)      +8.2         0
as above, hold only where it fails          -15.8 (35)      +4.9         0
a second round with buffer removal          +0.5            +4.8         0
buffer removal in the first round           not extracted                10
P15: the stage as it stands, two rounds     +1.3            +4.7         0
==========================================  ==============  ===========  =======

With buffers allowed, a new buffer on an SRAM read bit found no room in the
full pin channel and was legalized far away, behind a 66 fF wire (355 ps). A
hold repair at any margin padded ends that already met (734 to 1,577
buffers), and the padding took setup on the ``cfg_wdata`` inputs, whose
window is 450 ps from the port. Buffer removal in the first round touched
3,338 nets, and three calls of the router still left 10 markers, on which the
extraction stops. The stage therefore sizes and swaps thresholds, removes
buffers from the second round on, adds none, and repairs hold only where it
fails.

P15 is the routed P14 after ``flow/eco.tcl`` as it stands: the first round
resized 15 cells and routed 41 nets again (-15.8 ps at 35 ends), the second
resized 102 and routed 198 nets again, and the router left no marker:

::

    eco round 2: core_clk at ss wns 1.3 ps tns 0.0 ps, 0 failing endpoints
    eco round 2: core_clk hold at ff wns 4.7 ps tns 0.0 ps, 0 failing endpoints

It has 87,504 instances and 20,144 um2 of design area, and the stage took 110
seconds on four threads.

Not checked: the ECO stage is not yet a make target, so it was run by hand on
``build/lbr_partition/route/route.odb`` into ``build/lbr_partition/eco``. The partition's views are still
written from the clock tree stage on the placement estimate. Views written
from the routed P14 on its extraction give a clock insertion of 267 to 388 ps
at SS, against 292 to 377 ps in the views that the top used, so the estimate
serves. The shift mode on extracted wires, the sign-off command's own checks
and its extraction were not run.
