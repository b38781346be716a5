Partition clock tree
====================

Runs P3 to P6 built the partition's ``core_clk`` tree on the placement of P3
with ``flow/cts.tcl``: BUFx12f (LVT) buffers, clusters of 24 registers, wire
values of M5, a skew limit of 25 ps, the four SRAM clock pins taken off the
tree and hung on copies of the leaf buffers of their input flops, then setup
repair (10 ps margin), hold repair (8 ps margin) and legalization. Timing is
from the flow's report with estimated wires: setup at SS and hold at FF, OCV
and uncertainty included.

The first tree
--------------

The tree itself is balanced (P3: latency 331 to 349 ps, 18 ps of skew,
44 ps of slew at the worst register). Repair left setup failing on
three kinds of path, here from an earlier P3 that read the constraints with
propagated clocks before the tree:

::

    Startpoint: bc_valid (input port clocked by core_clk)
    Endpoint: u_land.g_slot[1].u_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
                          387.0  387.0   clock network delay (propagated)
                          360.0  747.0 ^ input external delay
                                 884.4   data arrival time
                          245.4  959.4   clock network delay (propagated)
                          -84.4  854.0   library setup time
                                 -30.4   slack (VIOLATED)

The landing buffer's slot gates take ``bc_valid`` into their enables. The
input budget counts from the mean register clock (387 ps), while each gate is
clocked about 140 ps earlier, above its 432 registers, which stand along the
whole west edge. The tree builder had also sized these gates up to ICGx8DC,
whose enable setup at SS is about 80 ps against 45 ps for ICGx1 to ICGx5
(Liberty, SEQ LVT SS). ``set_ready`` reaches the output buffer's gates the
same way. The third kind is the second stage of the multipliers
(``rows_s1`` to ``product_s2``, 16 cells), which lost about 30 ps to the
tree's clock-to-output, skew and derates.

Hold was met in every run. About 4,000 to 6,000 hold buffers went in: some
2,700 on the landing registers behind the ``bc_body`` inputs, whose budget
has a minimum delay of 0, and about 3 for each SRAM input, as the plan
reserves.

Trials and fix
--------------

P4 let the tree builder copy clock gates, so that copies stand lower in the
tree beside their registers. It made 179 copies, but a gate was still reached
172 ps before its last register, and ``bc_valid`` now drove more gates: the
landing path fell to -66.4 ps. The option was dropped. P4 and P5 also let
repair spend more area for period; the multiplier paths came within the
spread of P3 (-18 to -24 ps against -21 ps), so that was dropped too.

P6 barred the DC variants of the clock gates in the clock tree step. The
landing gates then stayed ICGx2 to ICGx5, and the multiplier paths met.

=====  ==================================  =========  =========  =======  ==========  ============
Run    Change                              WNS (ps)   TNS (ps)   Failing  Hold (ps)   Area (um2)
=====  ==================================  =========  =========  =======  ==========  ============
P3     first tree                          -47.9      -223.2     9        +9.1        19,576
P4     gate copies, area price             -66.4      -270.1     10       +9.4        19,520
P5     area price                          -77.8      -464.7     21       +9.8        19,477
P6     no DC clock gates                   -19.5      -57.4      5        +8.8        19,681
=====  ==================================  =========  =========  =======  ==========  ============

That earlier P3 ended at -30.4 ps on the same paths, so runs differ by about
20 ps on the landing gates alone.

What remains
------------

After P6 the five failing endpoints are the landing slot gates
(``bc_valid`` to ``u_land.g_slot[*].u_gate.u_icg/ENA``, -13.9 ps, an input
port and four to five cells). The cause is in the RTL: the gate enable is
``write_select & bc_valid``. With an enable made of registered state alone
(the slot under the write pointer and not valid), the slot captures the
broadcast body in every cycle in which it is free, ``bc_valid`` only sets the
slot's valid bit, and the gates leave the input budget. The output buffer's
gates take ``set_ready`` in the same way and passed in P6 by 0 to 11 ps
across runs.

SLVT cells were 23.0% of the instances after P6, against the cap of 25%.
Routing and sign-off timing were not run on these trees.
