Partition placement: setup repair
=================================

Runs P1 to P3 placed ``lbr_partition`` with LANES = 2 and the reset input
registered inside the partition (68,021 cells, 19,212 scan flops). Timing is
at the SS corner with ideal clocks, OCV derates and 21 ps of setup
uncertainty, from the flow's own placement report.

P1: no setup repair
-------------------

The placement stage ran the timing-driven global placement and
``repair_design`` only. Two endpoints failed:

::

    Startpoint: u_store.g_bank[0].u_free_list.head_pointer[4]$_SDFFE_PP0P_
    Endpoint: u_store.g_bank[0].high_address[4]$_DFF_P_
      ... _110898_/Y (AO32x2_ASAP7_75t_SL)      497.6
      ... load_slew6792/Y (BUFx3_ASAP7_75t_R)   630.3
                                  -13.8   slack (VIOLATED)

The path reads the free list's head word (a 64-entry read across the free
list's registers, 14 cells) and then crosses to the SRAM address flop, which
the flow holds in the SRAM pin channel. The last three cells are the long wire
into the channel (about 170 ps). The flow never ran ``repair_timing`` at this
stage, so nothing sized or buffered that wire for timing.

P2: setup repair at placement
-----------------------------

``repair_timing -setup`` was added after ``repair_design`` with 20 ps of
margin, which the clock tree's skew and leaf slew take later. The repair
reached +7.3 ps, and the legalizer and ``improve_placement`` after it lost
10.7 ps of that. The one failing endpoint was then in the vertex pipeline:

::

    Startpoint: u_vertex_pipe.gen_beats.select[1]$_SDFFE_PP0P_
    Endpoint: u_vertex_pipe.gen_lane[0].u_mul_y.rows_s1[117]$_DFF_P_
      ... rebuffer2162/Y (BUFx4f_ASAP7_75t_SL)  235.1   (fanout 34)
                                   -3.4   slack (VIOLATED)

P3: repair on the legal placement
---------------------------------

The setup repair was moved behind ``detailed_placement`` and
``improve_placement``, followed by one more legalization, so that it sees the
wires that stay. Every endpoint met.

===  ====================================  ========  ========  =======  ==========
Run  Change                                WNS (ps)  TNS (ps)  Failing  Area (um2)
===  ====================================  ========  ========  =======  ==========
P1   none                                  -13.8     -27.2     2        18,811
P2   setup repair after ``repair_design``  -3.4      -3.4      1        18,809
P3   setup repair on the legal placement   +9.6      0         0        18,799
===  ====================================  ========  ========  =======  ==========

Area is the design area with the SRAMs, at 64% of the core in every run.
Repeating P3 with the same inputs gave the same figures.

The remaining near path starts at the beat select of the vertex pipeline. One
select register drives the operand multiplexers of both lanes and all three
multipliers (256 selects) through a buffer tree of four to five levels, ahead
of the first partial-product stage. A copy of the select register for each
lane and coordinate would take two of those levels off the path. That is an
RTL change and was not made.

Global routing was not run, so congestion is unchecked at this stage.
