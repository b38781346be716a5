Nyeri-LBR design review
=======================

The plan was worked through concrete cases, independently of its writing,
and each fault below is shown by its failing case. The first pass found DR-1
to DR-11. A second pass, made while the plan was corrected, added R2-1 to
R2-5. Every fix except DR-10's is part of the specification.

The last column names what covers each case. A testbench run is named by its
plusarg, and every one passed in the top's sign-off run of the release build
of commit e0ef373 (T30), on the RTL and again on the synthesized and routed
netlists. That run used the testbench as it stood before its access bound
was lowered from 64 to 24 fabric cycles, and no access took more than 9. The
testbench reaches the partition only through the top. A
protocol model is one of the two of ``make model``, whose results the
specification gives (section Protocol models). Layout runs are named by
their id in the run record *Layout runs*. Figures that rest on the
partition's timing model or on the SRAM's typical-only model are estimates,
as marked.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A store read of entry e (its last layer, bank A) is issued in cycle t.
       ``set_ready`` falls, the gated P3 register does not load, and in t + 1
       a landing body is written into bank A. The macro returns the old row on
       a write and X on an idle edge, so e's record leaves with another
       primitive's vertices or X. The FIFO's one-entry prefetch loses its head
       the same way during a credit stall.
     - Every SRAM read is captured at the next edge without condition, into a
       read buffer (store) or prefetch buffer (FIFO). A read is issued only
       when the buffer has room, counting reads in flight. A store entry is
       released when its last layer's data is captured.
     - partition pipeline model (passes, and fails with
       ``RELEASE_AT_FIRST``); ``stalls`` and ``full`` runs
   * - DR-2
     - serious
     - The pipeline enable was the registered ``set_ready``. A setup unit that
       raises ready only after it sees valid never gets a record, and the
       partition, the store, the credits and the FIFO lock up.
     - The pipeline advances while the output buffer has room, computed from
       its own flops. ``set_ready`` only pops the output buffer.
     - partition pipeline model with a ready-after-valid setup port (passes,
       and deadlocks with ``ADVANCE_ON_READY``); ``stalls`` run
   * - DR-3
     - serious
     - At power-up with ``set_ready`` low every pipeline clock gate is closed,
       so the synchronously reset valid bits get no edge and stay X, and up to
       twelve X or stale records leave after reset.
     - ``lbr_clock_gate`` is held open while its domain is in reset.
     - four-state reset check (``make reset-xcheck``) with every
       ``set_ready`` held low, on the RTL and synthesized netlists of both
       levels in the release build of commit e0ef373 (passes);
       ``core_reset`` run with a stalled setup port; every testbench run on
       T30's synthesized and routed netlists from three seeded random start
       states and from all ones, in its sign-off run (passes)
   * - DR-4
     - serious
     - The setup-port output budget counts from the top's mean register
       arrival. Partition flops at the east edge see 250 to 300 ps more tree,
       so 714 - 360 - 21 ps leaves about 183 ps and the path misses by 70 to
       120 ps although the partition signs off alone.
     - The top's tree delivers ``core_clk`` to each partition pin early by
       the partition's insertion delay. The partition clock pin is at the
       middle of its west edge.
     - flat timing across the levels on P22 and T30 (``make flat-timing``
       in the release build): setup +10.6 ps at SS and hold +3.1 ps at FF;
       port budgets in T30's sign-off run (pass, an estimate on the
       partition's timing model)
   * - DR-5
     - serious
     - Rows shorter than 14 um beside a macro (beside the FIFO SRAMs, the east
       and middle strips, the SRAM pin channels) get no taps from the stock
       insertion, so every cell there fails the 30 um tap rule.
     - The floorplan script places taps in every such row segment. Strips are
       sized by their contents.
     - floorplan check of tap distance at both levels, in CI and in the
       release build of commit e0ef373 on P22 and T30 (0 violations each);
       early sign-off run at both levels in CI
   * - DR-6
     - serious
     - A 296 x 84 um partition at 63% allows 15,664 um2, of which the SRAMs
       take 6,224. Scan flops (4,570 um2) and nine multipliers (2,860 um2)
       leave about 0.05 um2 for each remaining cell, less than any approved
       gate.
     - The outline is (cell area + 6,224 um2) / 0.63 from the first synthesis,
       about 29,000 um2, and the die grows to about 370 um.
     - the partition's synthesis in the release build (68,263 cells,
       10,836.5 um2 of cells) gives the 324.108 x 91.800 um outline
       (specification, section RTL freeze and outlines); P22 places at
       68.6% utilization in its sign-off run, and the floorplan check
       passes on it
   * - DR-7
     - minor
     - The state was selected at P3, so a write one cycle after a pick, or
       during a stall, changed a primitive-layer already picked, against the
       stated rule.
     - The state held in the pick cycle is registered with the pick and
       carried down the pipeline.
     - ``config`` run with writes at random times and during stalls
   * - DR-8
     - minor
     - With ``core_rst_n`` asserted 300 ps before an edge, ``geo_ready``
       stayed 1 through that edge, a transfer completed and the reset
       discarded it.
     - Superseded by R2-3: reset assertion is synchronized and the handshake
       outputs come from flops that it clears.
     - ``resets`` run
   * - DR-9
     - minor
     - The macro's 50 ps hold applies at FF and the approved view has no delay
       cell, so each of 264 inputs per macro needs two to five buffers, which
       adds 55 to 150 ps at SS to the pick and landing paths.
     - SRAM inputs come from flops in the pin channel, SRAM clocks hang on the
       register tree, and about three buffers per input (90 ps) are reserved.
     - hold at FF in the sign-off runs of P22 (+4.9 ps) and T30 (+2.8 ps),
       an estimate at the SRAM pins, whose hold comes from the typical-only
       model; about three hold buffers per SRAM input placed in P3 to P6
       (the run record *Partition clock tree*)
   * - DR-10
     - minor
     - If three lanes come to 84,000 cells and two to 62,000, two lanes are
       chosen and the one-layer workload runs at half rate.
     - No change. The sizing rule follows the statement of work (planned 3,
       accepted 1 to 3), and the throughput goal is the ratio of the measured
       rate to the rate stated for the configured lanes, read from PART_ID.
     - ``workload`` run, ``accept_per_kcycle`` against ``stated_per_kcycle``
       (500 against 500 with two lanes)
   * - DR-11
     - minor
     - The budget used 85 ps clock-to-output (20 ps slew, 1.4 fF). At a 40 ps
       leaf slew and 3 to 6 fF it is 103 to 125 ps, so a stage has about 480
       ps of logic, not 520.
     - The budget is restated at 115 ps and about 15 RVT levels, and the
       multiplier cuts are set against 480 ps.
     - timing at SS with scan flops, clock gates, OCV and uncertainty: -3.4
       ps at the placement of P2, +5.5 ps in P22's sign-off run
   * - R2-1
     - serious
     - A configuration write that waited until no pick of its layer was in the
       pipeline could wait forever behind a stalled setup port, and hold the
       AHB bus.
     - The state is registered with each pick and carried down the pipeline,
       so ``cfg_ack`` comes at a fixed latency.
     - ``config`` run: a write to a layer whose port is stalled with a record
       in flight completes in bounded time and the record uses the old state
   * - R2-2
     - serious
     - After a fabric reset alone, an AHB data phase interrupted by the reset
       was completed with OKAY.
     - The slave starts with an ERROR response after a fabric reset, which is
       cancelled if ``ahb_hready`` is 1 in its first cycle.
     - ``fab_reset`` run: reset during a waited write gives ERROR, and an
       address phase in the first cycle after reset with ``ahb_hready`` = 1
       is accepted
   * - R2-3
     - serious
     - Asynchronous reset assertion changed the handshake outputs inside the
       neighbours' setup window.
     - Assertion is synchronized as well as release, and the handshake outputs
       come from flops.
     - ``resets`` run: reset at random phase, outputs change only at edges and
       no transfer completes once the logic is in reset
   * - R2-4
     - minor
     - Software had no safe time to change a viewport.
     - LAYER_BUSY and the partitions' BUSY, with the safe state change
       procedure.
     - ``config`` and ``status`` runs: stop a layer, poll LAYER_BUSY, write,
       resume, and records before and after use the old and new state exactly
   * - R2-5
     - serious
     - Two-entry read and prefetch buffers with read-in-flight accounting allow
       one read every two cycles, because a read holds its slot for four
       cycles from issue to dequeue. The sustained workload reaches half the
       stated rate.
     - Four entries in both buffers.
     - partition pipeline model (a two-entry buffer fails its rate invariant);
       ``workload`` run, goal ratio 0.98 (ratio 1.00)

Not run: ``make model`` is outside CI and the release build. Its results were
recorded with the models in commit 400e22d, and the models have not changed
since. DR-10 has no fix, and its run checks the rate that the design states
for itself, not the planned rate of three lanes.

Release 1.1 clock plan review
-----------------------------

The plan's section on release 1.1 (clock plan and hold recovery) was worked
through concrete cases with numbers against the statement of work, the
released design's documents and run records, and the sign-off command's
help, and was corrected for each finding below. Runs are named by their id
in the run record *Layout runs*. The last column gives the release 1.1
build (commit 12c4ef9, P40 and T45, the run record *Release 1.1 build*) or
the trial that covered each row.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - serious
     - A partition clock pin on the long edge or inside the outline lands in
       the same place in all four instances, so the outer partitions hang on
       142 to 188 um of unbuffered M7 wire, and the partition's middle lies
       on the fourth store SRAM.
     - The pin stays at the middle of the west edge. Targets of 250 ps
       (partition) and 420 ps (top).
     - clock reports of the release build, 309.6 ps (P40) and 472.1 ps
       (T45) at SS; four attempts in the trials (best 296.0 ps, P31a); not
       met, open
   * - CR-2
     - serious
     - The hold-buffer targets did not follow from the stated causes, since
       cutting latency alone leaves the SRAM, scan and port kinds in place.
     - Every hold buffer is traced by kind first, and each kind gets its
       cause and fix.
     - hold trace by kind of P22 and T30 and of the release build
       (``make cell-breakdown-holds``): 5,882 (P40) and 3,570
       (T45) hold buffers, against 11,248 and 8,952
   * - CR-3
     - serious
     - Typed reference arrivals in the committed constraints break the early
       sign-off run and drop the reference pin's derate.
     - The committed constraints keep the helper. The hand-off constraints
       are written from the final session, one file per mode and corner,
       with the reference pin named.
     - ``handoff-sdc-check`` and its bad copy ``handoff-sdc-check-bad``, run
       on P22 and T30 and in the release build (no difference over 0.00 ps
       at any level, mode or corner)
   * - CR-4
     - serious
     - Spare scan flops fail the scan flush and the floorplan check, a kept
       spare flop stops the tree builder, and the breakdown's bad case used
       a buffer named ``spare_0``.
     - Plain spare flops, clock and data tied, not kept, listed by name
       outside the chains. The bad case's cell is renamed.
     - the bad cases of the scan tracer, the floorplan check and the
       breakdown; in the release build the partition's 402 spares (67
       flops) and the top's 168 (28 flops), listed by both scan checks
   * - CR-5
     - serious
     - Moving ``core_clk`` puts it behind the FIFO SRAM stack, in the strip
       measured at 73% density and 152% overflow.
     - ``core_clk`` and every other pin stay where they are.
     - no pin moved: the release build's abstracts and the top's floorplan
       check keep release 1.0's pins
   * - CR-6
     - minor
     - The power target could not be measured from the top's sign-off figure
       alone.
     - The hold buffers' share is read from the per-instance power, the
       partition counted four times.
     - ``power-split`` on the sign-off runs of P22 and T30 (8.49 mW of
       hold buffers in 364.83 mW) and of the release build (5.52 mW in
       356.66 mW)
   * - CR-7
     - minor
     - Repairing hold only on routed wires would put thousands of buffers
       into routed databases beside the SRAM channels.
     - Hold is repaired at the usual stages, against a clock estimate that
       matches the routed partition pins.
     - the top's trials T35 and T36 (set-output hold buffers 1,291 to 32)
       and the release build's hold trace (82 set-output hold
       buffers in T45); the correction of 55 ps overshoots by 22 ps on the
       release views (README, weaknesses)
