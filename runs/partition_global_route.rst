Partition global route
======================

The global route stage (``flow/global_route.tcl``) routes the clocked
partition on M2 to M6 with the platform's track pitches and no layer
adjustment, times it on the routes, repairs setup and hold in both modes as
the clock tree stage does, legalizes, and routes the changed nets again.

P9: the first global route
--------------------------

On the tree of P8 the first route left one gcell edge short of tracks, on M4
at the pin edge of ``u_store.g_bank[1].u_high.u_macro``, and the router
counted 13% of the die above what detailed routing can fill. The repair on
the routes added 4,810 hold buffers (the routed clock nets moved the skew, and
506 ends missed hold by up to 37.3 ps), and the second route left 69 edges
short:

========================  ====================  ==========================
Route                     Die over capacity     Worst place
========================  ====================  ==========================
first                     13.1%                 145% at (126.5, 8.0) um
after the repair          16%                   160% at (111.7, 1.1) um
========================  ====================  ==========================

Both hot spots are in the pin channel of bank 1, at the bottom of its 14.1 um
width. The macro's read data pins take every M4 track of the lowest 12 um of
its pin edge (``rd_out[0]`` at 0.048 um, then one pin every 0.048 um), and the
two macros of a pair, in MY and R0, put these bands across from each other.
Each channel also holds about 510 um2 of cells (77% of its area): the SRAM
input flops and their inverters (187 um2), 1,200 to 1,400 hold buffers
(113 to 121 um2), and the part of the read buffer that the placer draws to the
read pins (about 200 um2).

P10: west macros turned
-----------------------

The west macro of each pair was placed in R180, so that its read pins sit at
the top of the channel, across from the other macro's address and control
pins, and the two read bands no longer meet.

=====  ========================  ==============  ==============  ==========  ==============  ============
Run    Floorplan                 Edges short,    Edges short,    Die over    Setup, hold     Area (um2)
                                 first route     after repair    capacity    after repair
=====  ========================  ==============  ==============  ==========  ==============  ============
P9     pairs in MY and R0        1               69              16%         +5.2, +8.1      20,118
P10    pairs in R180 and R0      0               0               15%         +5.5, +8.5      20,219
=====  ========================  ==============  ==============  ==========  ==============  ============

Slack is ``core_clk`` in ps, setup at SS and hold at FF, on the routes'
estimated wires. Those estimates carried no wire parasitics, since the
technology LEF gives the layers none (the run record *Partition on extracted
wires*), so the slacks time the cells alone. Before the repair on the routes,
P10 missed setup by 6.8 ps at five endpoints and hold by 23.8 ps at 247.

The placement of P10 met setup by only 3.6 ps (P8: 23.4 ps), and its clock
tree stage ended at -72.5 ps, with the landing gates at -69.5 ps and the
second multiplier stage at -40.1 ps, against -6.7 ps in P8. Nothing but the
floorplan changed, so these paths move by some 40 ps from one placement to
the next; their RTL causes are in the clock tree record.

The router still rates 15% of the die above what detailed routing can fill
(146% at worst, at the west edge of the bank 0 channel), which it judges
closable. The partition now has about 12,000 hold buffers.

Not run on P9 and P10: detailed routing (the run record *Partition detailed
route* starts from P10's floorplan) and any timing with wire parasitics.
