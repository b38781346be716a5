# Nyeri-LBR

Nyeri-LBR is the layered render-target broadcast router of a desktop GPU. It
takes one primitive per cycle from a clip-and-cull unit over a 448-bit
valid/ready port, keeps it in a 128-entry FIFO and broadcasts it over credit
links to four identical partitions. Layer n belongs to partition n mod 4.
Each partition stores the primitive body once, queues it for every local
layer that its mask names, applies the layer's FP32 viewport, snaps x and y
to 16.8 fixed point, drops boxes outside the layer's scissor and sends a
384-bit record to its setup unit. An AHB-Lite slave on the fabric clock
writes the per-layer state and reads the stall counters, and a 576-bit
memory-fabric return bus passes through two fabric-clock register stages.

The block is built in ASAP7 at 1.40 GHz (714 ps at SS, 0.63 V, 100 C) on the
approved cell view. The top level `nyeri_lbr` (403.92 um square) holds the
FIFO's four SRAMs and four copies of the hardened partition `lbr_partition`,
each with four SRAMs.

<img src="doc/images/nyeri_lbr_final.png" width="480" alt="Routed top level, run T30">

The routed top, run T30, with the partitions `u_part0` (north) to `u_part3`,
the FIFO SRAMs in the west column, the return-bus stages in the middle
strip and the setup-port buffers along the east edge.

## Targets and results

Results of the release 1.0 build: one `make signoff` from a clean clone of
commit e0ef373 with an empty build folder, which built both levels to GDS,
ran the sign-off command whole on each with `--record`, and ran every
project check (the run record *Release 1.0 build*). The partition is run P22
and the top run T30 (the run record *Layout runs*).

| target | limit | result | source |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS at every level | partition PASS (P22), top PASS (T30) | sign-off runs |
| core clock at SS, partition | 714 ps, setup and hold met | +5.5 ps setup, +4.9 ps hold (sign-off); +10.2 and +5.4 ps in the flow | partition sign-off run, P22 |
| core clock at SS, top | 714 ps | +5.9 ps setup, +2.8 ps hold (sign-off); +3.4 and +3.1 ps in the flow | top sign-off run, T30 |
| fabric clock, top | 1,111 ps | +77.3 ps setup, +13.3 ps hold (flow, extracted) | T30 |
| flat timing across the levels | met at SS and FF, both modes | +10.6 ps setup at SS, +3.1 ps hold at FF | `make flat-timing` |
| sustained throughput | ratio 0.98 or more | 500 accepted against 500 stated per 1000 cycles (1.00) | bench `workload` |
| credit round trip | 6 core cycles at most | 5 cycles on every link | `make credit-loop` |
| partition cells | 144,000 at most | 67,955 logic cells (68,263 synthesized), 84,957 placed | partition sign-off run |
| top cells | 56,000 at most | 16,600 logic cells (16,605 synthesized), 33,176 placed | top sign-off run, `make cell-breakdown` |
| unapproved cells, SLVT share | none, 25% at most | none; 6.33% in the partition, 15.46% in the top | `make audit` |
| line and branch coverage | 90% each | 100% and 100% at the top; 100% and 99.5% in the partition (its reset synchronizer's test-mode arm is not taken) | sign-off coverage check at both levels |
| static IR drop | 1% partition, 2% top, 3% in all | 0.22% VDD, 0.26% VSS in the partition; 0.86% VDD, 1.27% VSS at the top; worst rail 1.53% (VSS) | sign-off runs (estimates, see below) |
| clock skew (own limit, 5% of the period) | 35.7 ps core, 55.6 ps fabric | partition 25.5 ps at SS; top 20.7 ps core, 16.4 ps fabric | `make clock-report` |
| die area at RTL freeze | partition 29,760 um2, top 163,160 um2 | partition 29,753 um2, top 163,151 um2 | sign-off goals |
| CI wall time | 30 minutes | 1,266 s, 21 of 21 checks passed, from a clean clone of commit 6009e50 | CI trial |

Power and static drop take each SRAM at the locked 2.5 mW on top of its
typical model, the top's sign-off timing takes the partitions from their
timing models, and every slack on a path from an SRAM rests on the SRAM's
typical-only model, so those figures are estimates. Flat timing is the
check that times the partitions from their netlists.

## Status

Closed:
- The RTL of both levels at full size (LANES = 2, by the sizing rule in the
  run record *Partition sizing by vertex lanes*), frozen at commit bbb31e7;
  the specification, interface specification, integration notes and plan
  review in `doc/`.
- Verification: the protocol models, the bit-exact reference model with its
  vectors, the testbench (twelve runs, also passing on seeds 1 to 30 of
  `layers` and `config`, see the run record *Testbench seeds*), the
  coverage and mutant bars of the sign-off command at both levels, the scan
  flush through every chain of the final layout, the four-state reset and
  credit-loop checks, equivalence of each level's synthesized and routed
  netlists with its RTL (and of the final netlists in sign-off), and the
  approved-cell audit.
- Both levels from floorplan to GDS, signed off whole with SIGNOFF PASS,
  and the hand-off views of both levels (`make handoff`).
- The top's static drop, open from T24 to T29, is closed. The partition's
  abstract now gives its M6 supply straps in pieces between the top's M7
  straps, so that the sign-off analysis takes each partition's current in
  along its straps as the partition draws it (the run record *Static drop
  at the top*).

Open: no sign-off item is open, and `signoff/pending` is empty. Release 1.1
(below) is open, and until it lands `make signoff` fails its own clock report
on the FIFO SRAM `u_fifo.u_odd_low`, whose clock pin reads 220.9 ps of slew
against release 1.1's 80 ps.

Weaknesses found along the way:
- Thin hold at the top: +2.8 ps in sign-off and +3.1 ps in flat timing at FF.
- The top's clock tree stage estimates the partitions' pin arrival about
  23 ps later than it is routed, so it sets the delay line a stage long and
  the ECO stage takes it back. Hold repair in the stages between works
  against the wrong clock: T30 places 8,952 hold buffers, 1,186 more than
  T29, whose global route differed only in the partition's pin shapes.
- Each timing session picks anew the register that the port budgets count
  from, and the picks of the flow, flat timing and sign-off differ by up to
  6 ps on some port paths. The ECO stage keeps 10 ps of setup in the
  partition and mends hold at SS within the margin to cover this.
- The FIFO SRAM `u_fifo.u_odd_low` is clocked from a buffer beside the delay
  line, about 240 um of route from its clock pin, with a slew of 221 ps at
  SS on T30 against the model's 227 ps limit, where the other three read 31
  to 53 ps (the run record *Hold buffers, power and SRAM clocks of release
  1.0*).
- The project's equivalence check reads each level's routed database from
  before the ECO stage. The sign-off command's own check covers the final
  netlists.
- The SRAM's power is its typical model's plus the locked 2.5 mW, so each
  macro is counted twice over, a margin on power and drop.
- The protocol models were run when they were written and are outside CI
  and the release build.

## Release 1.1 (open)

Release 1.1 is the block's first power and area recovery: shorter clocks,
fewer hold buffers and sharper SRAM clock edges at both levels, with the
RTL, testbench, port budgets and pins unchanged. It has not closed. What
landed:
- the project checks it is judged by: the hold-buffer trace by path kind,
  part of the placed-cell breakdown (`make hold-trace`,
  `make cell-breakdown-holds`), the power split by kind from the sign-off
  run's per-instance power (`make power-split`), the SRAM clock-pin slew
  in the clock report, and hand-off constraints for each mode and corner
  that stand without the sign-off command's helper, with a check that their
  slacks equal the committed constraints' (`make handoff-sdc-check`); each
  has a bad input that it fails on;
- the measurement of release 1.0 by these checks (the run record *Hold
  buffers, power and SRAM clocks of release 1.0*). From a clean clone of
  commit 92b9335 on a copy of the release 1.0 build, the main line rebuilt
  both levels and `make handoff`, the hold trace, the power split, the
  hand-off constraints check and the floorplan checks all passed, and each
  bad input failed as it must; the hand-off constraints matched the
  committed ones to 0.0000 ps at every level, mode and corner;
- the scan and floorplan checks' listing of spare flops, and the review
  rows CR-1 to CR-7 (`doc/design_review.rst`).

The layout changes were tried in runs P23 to P31d and T31 to T37b (the run
record *Clock plan and hold recovery*) and stay in the history from commit
bd78a7b. They did not close end to end, so the layout flow on the main line
is release 1.0's, which rebuilds P22 and T30. A CI trial of commit ce8e055,
the main line's code with these checks, passed 21 of 21 checks in 1,271 s
from a clean clone.

| target | release 1.0 | release 1.1 target | best trial | state |
|---|---|---|---|---|
| partition mean register arrival, SS | 329.3 ps | 250 ps | 296.0 ps (P31a routed again) | missed: the outline puts the farthest register 370 um of wire from the pin |
| top mean register arrival, SS | 491.1 ps | 420 ps | 460.4 ps (T37a) | missed: follows the partition |
| partition hold buffers | 11,248 | 7,500 | 6,289 (P30) | not on a release build |
| top hold buffers | 8,952 | 6,000 | 3,376 (T35), 3,718 (T36b) | not on a release build |
| sign-off hold, each level | +4.9, +2.8 ps | +5.0 ps | flow +7.3 ps (P30), +6.4 ps (T36b) | not signed off |
| SRAM clock-pin slew, SS | 220.9 ps | 80 ps | 27.0 ps at the top (T36) | not on a release build |
| whole-block power | 364.8 mW | 360.5 mW | not measured | no sign-off run of a trial |
| clock-network power | 11.35, 4.69 mW | no higher | not measured | no sign-off run of a trial |

What holds it back: the partition's ECO routing at the SRAM pin edges,
which converged or not on small changes (P26 to P31d), and the top's setup
into the partitions' `scan_in`, `cfg_wdata` and `bc_body` pins, which missed
by up to 45 ps (T37b) because the partition's input paths kept hold buffers
that the final clock did not need. The partition's spare lattice kept its
ECO routing from converging and is not placed.

## Release 1.0

Release 1.0 is commit e0ef373. From a clean clone with an empty build
folder, `make signoff SIGNOFF_JOBS=8` rebuilt every result in 4,378 s and
ended with `signoff: every level and check passed` (the run record *Release
1.0 build*):

    SIGNOFF PASS lbr_partition: 28 passed
    SIGNOFF PASS nyeri_lbr: 29 passed

It contains:
- the RTL, testbench, reference model, protocol models, constraints,
  layout flow and project checks that rebuild both levels from the
  checkout with one command;
- the hand-off views of each level, written by `make handoff` to
  `build/handoff/LEVEL/`: GDS, LEF abstract, Liberty at SS, TT and FF (each
  corner in a session of its own, from constraints without driving cells),
  the final netlist, SPEF, the SDC of each mode and `SHA256SUMS`;
- the integration notes (`doc/integration.rst`), with the pins, clocks,
  port budgets, resets, test, power and flat re-timing of both levels. The
  SRAM has no layout in the kit: both GDS files carry it as an empty
  structure `fakeram7_64x256`, into which the integrator merges the
  vendor's layout.

Up to commit dfb0685, the commits after e0ef373 changed only documents and
the script that writes the pin tables of the integration notes. Later ones
add release 1.1's checks and records, and the hand-off constraints for each
mode and corner (section Release 1.1). Release 1.0 builds from its own
checkout of e0ef373.

Nothing is open at sign-off. The weaknesses above stand, and the figures
that rest on the SRAM's typical-only model, its assumed power or the
partition's timing models are estimates.

The routed partition, P22, with its store SRAMs along the south edge of its
western half:

<img src="doc/images/lbr_partition_final.png" width="640" alt="Routed partition, run P22">

## Building and testing

Required:
- the ASAP7 platform of the open flow scripts: export `FLOW_HOME` as their
  `flow` folder, the one that holds `platforms/asap7` (make stops at once
  when it does not);
- `PYTHON_EXE`, a Python 3 with the klayout module, for the GDS stream
  (`python3` otherwise, which changes the stamped command and reruns it);
- the implementation tools named in `tools/README.rst`, Verilator, and
  Python 3 with numpy, all taken from `PATH` (each tool's make variable is
  listed in `tools/README.rst`);
- the sign-off command `signoff`, which is the project's sign-off.

The build output goes to `build/`. To keep it outside the clone, create a
cache folder and link it before the first build, for example `ln -s
/var/cache/nyeri build` (git ignores the link). Every stage reruns when the
content of its inputs or its command changes, not their dates, so a second
run of a finished target does nothing.

The test command, which CI runs on every landing:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff` at
both levels, the reference-model vectors, the bad-input tests of the
project's own checks, synthesis and the layout flow through the ECO stage
at both levels, the floorplan check, the flow's last slack against
`signoff/pending`, `signoff run --early` on each placed layout, the cell
audit, the credit-loop, four-state reset and scan-flush simulations and the
equivalence of each level's last netlist with its RTL. The checks run in
two groups side by side, each on 4 threads; a group prints its results when
it ends, so the log can sit still for 20 minutes. Each check's log is in
`build/ci/NAME.log`, and the run ends with `ci: N passed, N failed`. It
reuses stages already built in `build/`.

The hand-off views:

    make handoff

builds both levels through GDS and writes the views to
`build/handoff/LEVEL/`. The layout flow runs each tool on 4 threads. From a
fresh clone of commit 2867506 this took 1,068 s and peaked at 2.8 GB, and
the ECO stage's last `eco:` lines in `build/LEVEL/eco/log.txt` give the
worst slacks.

The whole sign-off:

    make signoff SIGNOFF_JOBS=8

builds every level, runs the sign-off command whole on each with
`--record` (which writes `runs/signoff.csv`), and then the project's own
checks. It takes most of the machine's memory, so nothing should run
beside it. `SIGNOFF_JOBS` sets the command's cores (4 unless given).

Other targets: `make synth-part`, `make synth-top`, `make size` (partition
at one, two and three lanes), `make eco-part`, `make eco-top`, `make
gds-part`, `make gds-top`, `make flat-timing`, `make clock-report`, `make
ir-spread`, `make cell-breakdown`, `make scan-flush`, `make reset-xcheck`,
`make credit-loop`, `make equiv`, `make audit`, `make hold-trace`, `make
cell-breakdown-holds`, `make power-split`, `make handoff-sdc-check` and
`make model` (the protocol models, outside CI). Since release 1.0, `make
handoff` writes one constraint file for each mode and corner
(`LEVEL.MODE.CORNER.sdc`), with every reference register pin named, in
place of the two that sourced the sign-off command's `sdc.tcl`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `top/` the top level, `part/` the partition, `common/` the SRAM, clock-gate and synchronizer wrappers, `models/` simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and the bit-exact reference model |
| `tests/` | the project's own checks: FP32 vectors and their bench, the credit-loop bench; `tests/cases/` holds inputs written by the project |
| `model/` | protocol models of the credit broadcast and the partition pipeline (`make model`) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | the layout flow: floorplan, scan swap, power grid, placement, clock trees, global and detailed routing, ECO, fill, GDS, abstracts and hand-off views, per-level settings and the die plan |
| `scripts/` | approved-view derivation, cell audit, floorplan check, pin tables, stamps, CI driver |
| `tools/` | everything that names the implementation tools: the make include, the synthesis script, tool versions and which tool runs each step (see `tools/README.rst`) |
| `signoff/` | sign-off configurations of both levels, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface specification, integration notes and the plan review |
| `runs/` | the table of runs and a record of each run that decided something |
