Closing the sign-off misses (P17 to P19, T21 to T26)
====================================================

The whole sign-off runs on P16 and T19 left these misses: slews at 26
partition pins, 18 top ports without a buffer, three ``set0_ready`` ends at
the top (-17.8 ps), and in the top's shift mode the crossing bound on
``scan_en`` and ``fab_rst_n`` (-3.7 ns). These runs take each in turn. All are
on four threads, from the floorplan on, and repeat exactly.

Shift mode
----------

The shift mode is ``scan_en`` = 1 and ``test_mode`` = 1, and the tester keeps
both reset pins high while the chains shift. The top's shift constraints had
left ``scan_en`` free and timed the reset pins through the test-mode bypass,
so both reached the flops of the other clock, where the crossing bound of one
core period counted the port's 3 ns. Both are now held by case analysis in
that mode. A sign-off run of the timing and crossing checks on T20 with the
new constraints (``--only timing,crossings``) found no shift-mode failure
and asked for the pending row to go. The flow still frees ``scan_en`` for its
shift-mode hold repair, since the timer passes no edge through a clock gate
whose test enable is held, and flat timing does the same.

Slews and the scan enable tree
------------------------------

Of the partition's 26 slew misses in sign-off, 24 were ``SE`` pins of clock
gates and flops on the tree that repair had built for ``scan_en``. The flow
read them at about half of sign-off's figure (181 ps against 362 ps at
``u_land.g_slot[0].u_gate.u_icg/SE``), because the functional mode holds
``scan_en`` constant. The placement stage now builds the tree itself (the
specification, section Scan and clock gating): 1,170 buffers over 19,912 pins
in the partition, 292 over 6,275 at the top, after taking out the 1,336 and
283 buffers that the timing-driven placement had put on the net. The ECO
stage sizes up the drivers of pins above 85% of the slew limit in either
mode, since sign-off's extraction reads about 12% higher than the flow's.

The sign-off run on P17 (stopped after its timing checks, see below) found
no slew over the limit at any corner in either mode.

ECO stage
---------

The first P17 ECO stopped in its second round: a hold repair of one end
0.3 ps short had padded 368 scan inputs in the pin channel of an SRAM, and the
router left 64 markers there after three calls (shorts between SRAM read
nets on M6 at the SRAM's pin edge), on which the extraction stops. The stage
now mends a few failing hold ends with buffers beside their pins, and takes
the wires off the nets named in a call's markers before the next call.

The SRAM read nets make the stage's result depend on routing. Each round
repairs on estimated wires, and the nets that it touches come back from the
router up to 65 ps slower:

======  ================  ================  ================  ================
Run     Round 1           Round 2           Round 3           Round 4
======  ================  ================  ================  ================
P17     -144.4 (10)       -44.7 (5)         -8.1 (1)
P17'    -144.4 (10)       -44.7 (5)         -8.1 (1)          -72.8 (5)
P17''   -117.2 (10)       -70.6 (9)         stopped
======  ================  ================  ================  ================

Setup slack at SS in ps after each round's routing, with failing ends in
brackets. P17' ran a fourth round; P17'' also kept the wires of cells that
only changed threshold voltage, and its third round left 57 markers, so it
was stopped. The stage keeps three rounds.

The remaining miss of P17 is an SRAM read path,
``u_store.g_bank[0].u_low.u_macro/rd_out[200]`` to
``u_read_sel.in_body[200]``, whose 46 fF wire goes into an ``AO32x2``. The
stage now ends with a repair by threshold swaps alone, which keeps every
footprint, pin and wire, so the extraction stands. It swapped one cell and
took P18 to +4.8 ps.

The P17 sign-off run, stopped once its timing checks had reported, also
found five partition scan outputs that meet logic with no buffer
(``scan_out[0]``, ``[1]``, ``[2]``, ``[6]`` and ``[7]``), and the T21 timing
run one at the top (``scan_out[0]``). Each comes straight from the last flop
of its chain, whose output also feeds logic. P18 moved that logic behind a
buffer, and its sign-off run still found the same five ports: the check
wants a buffer to drive the port, as at the three other chains, where the
repair had put one. The stage's last round now puts a buffer between each
such flop and its port (P19).

Hold buffers on port paths
--------------------------

At the top, ``set0_ready`` carried seven hold buffers into ``u_part0``
(108 ps at SS) with 21.8 ps of hold slack left at FF. The ECO stage takes
hold buffers off failing setup paths while the fast corner keeps the hold
margin (5 ps at the top), counting 8 ps for each. On T21 it took out 10 of
15, and the top met setup after its first round.

Results
-------

======  =========  ==========  =========  =======  =============================
Run     Level      Setup (ps)  Hold (ps)  Markers  Notes
======  =========  ==========  =========  =======  =============================
P17     partition  -8.1 (1)    +5.4       0        scan enable tree, new ECO
P18     partition  +4.8        +5.4       0        P17 with the scan-output round
                                                   and the threshold pass
T21     top        +1.1        +3.8       0        on P17's views
T22     top        +0.1        +6.5       0        on P18's views
P19     partition  +4.8        +5.4       0        P18 with a buffer driving
                                                   each scan output
T23     top        +1.0        +4.6       0        on P19's views
======  =========  ==========  =========  =======  =============================

Flow figures at SS (setup) and FF (hold) on the flow's extraction after the
ECO stage; fab_clk on T21: +157.8 ps setup, +12.8 ps hold. The timing and
crossing checks of sign-off on T21 (``--only timing,crossings``) passed setup
(+2.7 ps) and hold (+1.2 ps) and everything else but the partition's minimum
period at its clock pin (-8.1 ps, the P17 miss carried by its timing view)
and ``scan_out[0]``.

T22 buffered every top scan output that no buffer drove, and so also the 17
that come from the partitions' own buffered ports, which sign-off accepts.
Its last round took it from +0.1 ps to -89.6 ps, and the threshold pass to
-53.7 ps; it was not kept. The stage now leaves outputs that a hardened block
drives alone. Rerun on the new stage, the partition's ECO repeated bit for
bit, and T23 is the top's run on P19's views (fab_clk +92.7 ps setup, +13.2 ps
hold).

The whole sign-off run on P19 passed (SIGNOFF PASS, the record *Sign-off runs*):
setup +7.6 ps at SS, hold +7.1 ps at FF, no slew over its limit.

The whole sign-off run on T23 (the record *Sign-off runs*) found 17 top scan
outputs that come straight from the partitions' ``scan_out`` pins with no
buffer at the top; in T21 the repair had put a buffer on each, and on T23 it
did not. The stage's last round now buffers them too, placing each buffer at
the partition's pin instead of at its origin, which is what had cost T22 its
90 ps. Run by hand on T23's routed database with that change (outside
``build/``), the round buffered 18 outputs and the stage ended at core setup
+1.0 ps and hold +4.6 ps with no marker, as T23 did. That layout has not been
through the final stage or a sign-off run. T24 is the same change built by
the flow (commit ad14559) through the final stage, with the same figures; its
GDS was not streamed and it was not signed off.

The whole sign-off run on T23 passed 27 checks, setup +5.0 ps and hold
+4.5 ps among them, with levels passing on P19's run, and failed electrical
(the 17 scan outputs above) and record (the top's figures on file are still
T19's); IR stays open (7.7% on VDD, 6.0% on VSS).

T24 sign-off
------------

The first whole run on T24 stopped at its structure check: 17 combinational
loops and 17 nets with fighting drivers, one for each scan output that the
ECO stage had buffered at a partition's pin. The stage left the partition's
net with the port's name, and a netlist writer names a port's wire after the
port, so the two nets became one, through the buffer. The final stage now
renames such a net with the suffix that it already gives to nets named like
cells (17 at the top, none in the partition, whose final database stayed the
same bit for bit). The second whole run, with ``--record``, passed 28 checks
and left IR open (SIGNOFF OPEN, the record *Sign-off runs*).

Static drop at the top
----------------------

Every drop figure in this section takes each SRAM at the assumed 2.5 mW and
draws each partition's current from its abstract, so all of them are
estimates.

Sign-off reads 7.7% on VDD and 6.0% on VSS at the middle of ``u_part0`` and
``u_part3``. Its current file shows why. Each partition's 77.2 mW enters the
top grid at one node on each of its 17 VDD straps (and 17 VSS straps), at
the strap's middle (x = 235.494 um), and the highest currents of the net are
the 3.6 to 4.5 mA in the 4.2 um pieces of M6 beside those nodes. At
1.32 ohm/um for a 0.288 um strap, one such piece drops about 25 mV, half
the total. In the partition the current reaches each M6 strap through the
vias of the M5 straps every 1.62 um along its whole length.

``make ir-spread`` solves the top grid with that spread: it cuts each supply
strap of the partition's abstract into pieces of 1.62 um (6,800 pieces), so
that the solver takes the same current in at every piece, and keeps the
rest as sign-off has it (the sign-off run's instance powers, 77.2 mW for
each partition from its own run, 354.3 mW in all, the bump array of the
power grid stage at 0.70 V, the kit's resistances). A second session keeps
the straps whole for comparison. On T24:

=================================  ============  ============
Analysis                           VDD           VSS
=================================  ============  ============
sign-off (straps whole)            7.73%         5.97%
open solver, straps whole          7.35%         5.53%
open solver, straps cut            0.73%         0.81%
``make ir-spread``, straps whole   1.30%         0.98%
``make ir-spread``, straps cut     1.30%         0.98%
=================================  ============  ============

The two open-solver rows are the same script run by hand under the open
flow's OpenROAD, whose power grid analysis is the one that sign-off runs;
its worst point with the straps cut is a top cell (VDD) and a FIFO SRAM
(VSS), and the partitions' pins read 0.43% and 0.31%. The router's own
analysis, which ``make ir-spread`` uses, spreads a block's current over its
pins itself and gives the same figure either way. Adding the partition's own
0.26% keeps the rail within its 3%. The IR row of ``signoff/pending`` states
this, with a reason that starts with 'tool:', and the check stands in for
it. ``make ir-spread-bad`` fails the check at a limit of 0.01%, as it must.

Own checks on T24
-----------------

Flat timing on T24 with P19 (``make flat-timing``) gives the same figures as
on T23: in the functional mode at SS, setup misses by 6.2 ps at five
``scan_in`` ends, each the first flop of a partition chain, whose clock
arrives 68 ps before the top's mean register arrival; hold at FF is +2.1 ps,
and the shift mode passes at both corners (+139.0 ps setup at SS). The
clock report gives the partition's tree 50.1 ps of spread at SS, against the
project's own limit of 35.7 ps, and 39.4 ps at TT; at FF it passes (34.0 ps).
Both stay open.

Flat timing into the partitions (T25)
-------------------------------------

The five ends that missed in flat timing on T24 are the partitions' first
chain flops behind ``scan_in`` ports. Each path passed one or two hold
buffers at the top and five to seven inside the partition. The top's view,
which times the partition by its model, read these paths at +5.0 ps of
setup and 20 to 23 ps of hold at FF; flat timing read -6.2 ps and 46 to
49 ps. The model is thus about 11 ps optimistic for setup and 25 ps
pessimistic for hold on these paths, so the top's hold buffers there were
not needed.

The ECO stage's trimming of hold buffers takes its candidates from failing
setup paths only. Commit 232eb53 took them from paths under a setup slack
that each level sets: 15 ps at the top, and 0 in the partition, which
rebuilt bit for bit as P19. The hold test is unchanged (the fast corner's
slack through the buffer, less 8 ps, must stay above the hold margin). T25
is the top rebuilt at commit 232eb53. Its first round took out 19 hold
buffers in three passes and its second 8 more, among them the ``scan_in``
hold buffers, and the stage ended at core setup +1.4 ps and hold +4.6 ps
with no marker.

================  ============  ============  ============  ============
Flat timing       T24 setup     T24 hold      T25 setup     T25 hold
================  ============  ============  ============  ============
func, SS          -6.2 ps       +14.9 ps      +1.7 ps       +14.8 ps
func, FF          +108.9 ps     +2.1 ps       +108.9 ps     +2.3 ps
shift, SS         +139.0 ps     +14.9 ps      +131.8 ps     +14.8 ps
shift, FF         +438.6 ps     +2.1 ps       +435.2 ps     +2.3 ps
================  ============  ============  ============  ============

The whole sign-off run on T25 (``--record``, 3,821 s) passed 27 checks,
setup +6.7 ps and hold +4.5 ps among them, left IR open with the same
figures, and failed electrical: ``scan_in[21]``, ``scan_in[22]`` and
``scan_in[26]`` met a partition's pin with no buffer between, since the
hold buffer that the stage took out had been their only one. The change was
taken back (commit 1446077), which rebuilds T24, and the flat timing miss
stayed open on T24. A margin that keeps the first buffer after an input
port was not tried then; the next section tries it.

Port buffers kept (T26)
-----------------------

Commit a5a8726 brings back the trimming margin of 15 ps at the top (0 stays
the default, so the partition rebuilds bit for bit as P19) and keeps every
hold buffer that sits on a port's net, since that buffer is the port's own.
A first try also counted the supply pins' nets, which reach the supply
ports, so it kept every buffer: no hold buffer was taken out and the stage
ended at -14.4 ps. With signal nets alone, T26's first round took out 18
hold buffers in three passes, met every clock, and the second and third
rounds had nothing to do. The stage ended at core setup +1.2 ps and hold
+4.6 ps, fabric +92.7 ps and +13.2 ps, with no marker and no slew over its
limit; the design area is 130,040 um2.

Of the five ``scan_in`` paths that missed on T24, two lost their top hold
buffer: ``scan_in[19]`` (``hold17125``, after the port's buffer) and
``scan_in[15]`` (``hold17493``). ``scan_in[22]`` kept both of its buffers,
the first being the port's and the second failing the hold test, and
``scan_in[25]`` and ``scan_in[23]`` have none at the top. Those three gain
3.8 ps because the clock's mean arrival, to which the port budgets refer,
now reads 513.6 ps at SS against 517.4 ps, after the round that rerouted
3,697 nets; they end at +0.9, +3.0 and +3.7 ps.

================  ============  ============  ============  ============
Flat timing       T24 setup     T24 hold      T26 setup     T26 hold
================  ============  ============  ============  ============
func, SS          -6.2 ps       +14.9 ps      +0.9 ps       +14.8 ps
func, FF          +108.9 ps     +2.1 ps       +108.9 ps     +0.8 ps
shift, SS         +139.0 ps     +14.9 ps      +137.7 ps     +14.8 ps
shift, FF         +438.6 ps     +2.1 ps       +438.1 ps     +0.8 ps
================  ============  ============  ============  ============

Flat timing passes in both modes at both corners, with little to spare: 0.9
ps of setup at SS and 0.8 ps of hold at FF. The project's other checks on
T26 give the same results as on T24: the clock report (top core tree 21.3
ps and fabric 12.7 ps at SS; the partition unchanged), the scan flush of
every chain at both levels, the approved-cell audit (SLVT 14.2% of 32,271
cells at the top), equivalence, the four-state reset check and the credit
loop.

The whole sign-off run on T26 (``-j 8``, ``--record``, 2,532 s) passed 28
checks, electrical among them, with setup +6.9 ps at SS and hold +4.5 ps at
FF, and left only IR open at the same figures as on T24 (the run record
*Sign-off runs*). T26 replaces T24 as the top of record.

The partition's clock spread
----------------------------

The clock report's 50.1 ps in the partition at SS (305.9 to 356.1 ps over
19,212 registers) comes from a tail: 803 registers lie above 340 ps, 637 of
them the store banks' address and write-data registers of ``g_bank[0]`` and
``g_bank[1]``. The same report on P19's clock-tree database, with the
flow's estimated wires in place of the extraction, reads 22.2 ps (326.6 to
348.8 ps), so the spread is made at routing, around the SRAMs. A first
trial of the tree builder's level balancing was stopped before its tree
stood, since the tree is balanced before routing. The wires were traced and
the spread mended in P21 (the run record *Partition clock spread*).
