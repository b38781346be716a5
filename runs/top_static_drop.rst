Static drop at the top (T30a, T30)
==================================

From T24 to T29 the top's sign-off run read a static drop of 7.73% on VDD and
5.97% on VSS against the top's 2%, and the item stood open under a pending
row whose reason started with 'tool:'. The run record *Closing the sign-off
misses*, section Static drop at the top, traced it: the analysis takes each
partition's 77.2 mW in at the middle of each of its 34 M6 supply straps, and
half of the drop lies in the 4.2 um of M6 between that point and the nearest
M7 strap of the top. The item was read again at the release of T29 with
command version 1.6d (``signoff run --only ir``), with the same figures.

Cause
-----

The partition's abstract gave each supply strap as one pin shape, 323 um
long. The analysis draws a block's current in at the middle of each pin
shape, so a shape as long as the block takes all of its strap's current at
one point. In the partition that current enters the strap all along it,
through the M5 straps every 1.62 um. The abstract, not the analysis, was
the coarse part.

Fix
---

The partition's views stage now writes each M6 supply strap as 30 pieces,
one for each 10.8 um pitch of the top's M7 straps, cut midway between them
and overlapping by 0.1 um at the cuts (commit 01e49f1). The metal is the
same, and so are the partition's layout, GDS and timing models. A cut under
an M7 strap would make the power grid stage split that strap's via array in
two, with cuts too close at the seam, so the top's power grid stage now
counts the sizes of its M6 to M7 vias and stops when there is more than
one.

Trials
------

Each trial is the sign-off command's drop check (``--only ir``) unless
another run is named. The first two were made on T29's routed layout, with
only the abstract changed.

=================================================  ============  ============
Partition supply pins                              VDD           VSS
=================================================  ============  ============
whole straps (T29, sign-off run)                   7.73%         5.97%
pieces of 1.62 um, on T29's layout                 0.86%         not kept
pieces at the M7 pitch, on T29's layout            0.87%         1.27%
pieces at the M7 pitch, T30 (sign-off run)         0.86%         1.27%
=================================================  ============  ============

The pieces of 1.62 um are not used. The power grid stage built from them
split 680 of the top's M6 to M7 via arrays in two (``via6_7_376_288_4_5``
and ``via6_7_320_288_4_4`` beside the whole ``via6_7_544_288_4_7``), and its
new check stopped on that, as it must. With the cuts midway between the M7
straps, the stage's grid came out identical to T29's, with 5,700 vias of the
one size.

Rebuilt top
-----------

T30a is the top rebuilt from its floorplan on the new abstract at commit
0b21dd8. Placement and the clock tree came out as in T29, and the runs part
at global route, where the router takes the pieces' blockage a little
differently. The ECO stage ended at +3.3 ps of setup and +3.1 ps of hold. Its
sign-off run passed the drop check (0.86% and 1.27%) and failed the
electrical check on two pins, and was stopped before DRC:

::

    fail slew/func/SS: 2 pins over; worst load_slew20788/A 0.3373 ns (at most 0.32), _17776_/A2 0.3371 ns (at most 0.32)

Both pins hang on a branch of the ``test_mode`` net, 150 um of wire behind a
``BUFx3``. Both modes hold ``test_mode`` by case analysis, so the flow's
timer gave the net no slew at its driver and read 221 ps at the pins, while
sign-off judged 337 ps. With the held ports free, the flow read 338 ps. The
ECO stage now counts and repairs slews with the held ports free (commit
a1cfa49). In the partition this finds nothing, and its ECO stage rebuilt
P22 bit for bit.

T30 is the top rebuilt with that stage. The ECO stage's first round starts
with 9 pins over the limit instead of 8, and ends with none. Its sign-off run
passed every check but ``record``, which compared the top's cell area of
4,782.3 um2 with the 4,674.5 um2 that the T29 run had recorded (2% allowed),
a run without ``--record``. T30 places 1,542 more cells than T29, among them
1,186 more hold buffers, most from the global route stage (4,544 against
3,465).

=====================================  ==============  ==============
Figure                                 T29             T30
=====================================  ==============  ==============
flow, core clock setup / hold          +2.7 / +2.4 ps  +3.4 / +3.1 ps
flow, fabric clock setup / hold        +70.0 / +13.4   +77.3 / +13.3
sign-off setup, SS                     +6.3 ps         +5.9 ps
sign-off hold, FF                      +1.3 ps         +2.8 ps
sign-off static drop, VDD / VSS        7.73% / 5.97%   0.86% / 1.27%
placed cells                           31,634          33,176
hold buffers                           7,766           8,952
SLVT share of the placed cells         11.17%          15.46%
flat timing, setup SS / hold FF        +7.1 / +3.3 ps  +10.6 / +3.1 ps
=====================================  ==============  ==============

The T30 figures are those of a build of the release code in a scratch
folder, from the views of P22 and T29's synthesis. The release build of
commit e0ef373 repeats the run from an empty folder (the run record
*Release 1.0 build*). The drop figures rest on the assumed SRAM power and on
each partition's power from its own run, so they are estimates.

The worst points now lie in the top's own logic. VDD drops most at top
cells in the west column (x 40.8 um, y 278.9 um), and VSS at the pins of the
FIFO SRAMs (x 17.7 um), whose current includes the assumed 2.5 mW. ``make
ir-spread``, which stood in for the item, is kept as a second check: 1.31%
on VDD and 0.98% on VSS on T30.
