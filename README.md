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

<img src="doc/images/nyeri_lbr_final.png" width="480" alt="Routed top level, run T48">

The routed top of commit 17ddc86, run T48, with the partitions `u_part0`
(north) to `u_part3`, the FIFO SRAMs in the west column, the return-bus
stages in the middle strip and the setup-port buffers along the east edge.

## Targets and results

Results of the build of commit 17ddc86: one `make signoff` from a clean
clone with an empty build folder, which built both levels to GDS, ran the
sign-off command whole on each with `--record`, and ran every project check
(the run record *Restoring four checks*). The partition is run P40, as in
release 1.1, and the top run T48 (the run record *Layout runs*). Release
1.0's figures (commit e0ef373, P22 and T30) are beside them.

| target | limit | commit 17ddc86 | release 1.0 | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS at every level | partition PASS (P40), top PASS (T48) | PASS, PASS | sign-off runs |
| core clock at SS, partition | 714 ps, setup and hold met | +18.4 ps setup, +5.9 ps hold (sign-off) | +5.5, +4.9 ps | partition sign-off run |
| core clock at SS, top | 714 ps | +12.8 ps setup, +8.8 ps hold (sign-off) | +5.9, +2.8 ps | top sign-off run |
| shift mode, top | setup and hold met at SS and FF | +140.2 ps setup at SS, +359.8 ps at FF; +28.0 ps hold at SS, +8.8 ps at FF | not timed behind clock gates | top sign-off run |
| flat timing across the levels | met at SS and FF, both modes | func: +5.2 ps setup at SS, +2.4 ps hold at FF; shift: setup at SS missed by 455.4 ps at the 79,648 scan-enable pins inside the partitions (open), met at FF | +10.6, +3.1 ps | `make flat-timing` |
| sustained throughput | ratio 0.98 or more | 500 accepted against 500 stated per 1000 cycles (1.00) | 1.00 | bench `workload` |
| credit round trip | 6 core cycles at most | 5 cycles on every link | 5 | `make credit-loop` |
| partition cells | 144,000 at most | 79,507 placed (68,263 synthesized) | 84,957 | `make cell-breakdown` |
| top cells | 56,000 at most | 27,705 placed (16,605 synthesized) | 33,176 | `make cell-breakdown` |
| unapproved cells, SLVT share | none, 25% at most | none; 4.97% in the partition, 12.44% in the top | none; 6.33%, 15.46% | `make audit` |
| line and branch coverage | 90% each | 100% and 100% at the top; 100% and 99.5% in the partition | the same | sign-off coverage check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.22% VDD, 0.25% VSS in the partition; 0.80% VDD, 1.26% VSS at the top; rails 1.02% and 1.51% in all | 0.26%; 0.86% and 1.27% | sign-off runs (estimates) |
| clock skew (own limit, 5% of the period) | 35.7 ps core, 55.6 ps fabric | partition 23.2 ps at SS; top 22.4 ps core, 16.4 ps fabric | 25.5; 20.7 and 16.4 ps | `make clock-report` |
| die area at RTL freeze | partition 29,760 um2, top 163,160 um2 | 29,753 um2, 163,151 um2 | the same | sign-off goals |
| CI wall time | 30 minutes | 2,712 s, 21 of 21 checks passed, from a clean clone of commit 17ddc86 on an idle machine (open: over the limit, see Status) | 1,266 s | CI trial |

### Release 1.1 targets

| figure | release 1.0 | target | commit 17ddc86 (P40, T48) | state |
|---|---|---|---|---|
| partition mean register arrival, SS | 329.3 ps | 250 ps | 309.6 ps | open: see below |
| top mean register arrival, SS | 491.1 ps | 420 ps | 470.8 ps | open: follows the partition |
| partition hold buffers | 11,248 | 7,500 | 5,882 | met |
| top hold buffers | 8,952 | 6,000 | 3,186 | met |
| sign-off hold slack, each level | +4.9, +2.8 ps | +5.0 ps | +5.9 ps, +8.8 ps | met |
| SRAM clock-pin slew at SS, every macro | 220.9 ps | 80 ps | 27.4 ps worst (25.8 to 27.4 ps) | met |
| whole-block power on the workload | 364.8 mW | 360.5 mW | 356.3 mW | met |
| clock-network power, partition and top | 11.35, 4.69 mW | no higher | 10.02 mW, 4.73 mW | partition met; top 0.04 mW over, open |
| every own check, flat timing, spread, die area, CI under 30 minutes | all pass | all pass | all pass but flat timing in shift mode; CI 2,712 s | flat timing and CI time open |

The hold buffers are the placed-cell breakdown's, the mean arrivals the
clock report's, and the powers the power split's of the sign-off runs'
per-instance power (TT, the sign-off workload), each partition counted four
times.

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
  credit-loop checks, equivalence of each level's synthesized netlist and
  of its last layout's netlist with its RTL, and the approved-cell audit of
  the netlists and the last layouts.
- Both levels from floorplan to GDS, signed off whole with SIGNOFF PASS in
  release 1.1, and the hand-off views of both levels (`make handoff`), with
  hand-off constraints for each mode and corner that stand without the
  sign-off command's helper.
- Release 1.1: the clock plan and hold recovery of both levels, the spare
  cells, and the project checks that measure them (section Release 1.1).
- After release 1.1: the top's shift mode times every scan flop, the
  flow-slack gate holds each open row to its figure on the committed
  constraints, and CI audits and proves the last layout that it builds
  (section Checks restored after release 1.1).

Open: no sign-off item is open, and both levels pass whole. These stay
open:
- Flat timing of the shift mode at SS, which `signoff/pending` lists as the
  project's own row `flat_timing_shift`. The top's shift constraints bound
  `scan_en`, a static input while the chains shift, to 714 ps from its pin
  at every flop and clock gate. The top meets that bound on its own flops
  (+140.2 ps in sign-off), but flat timing carries it into the partitions,
  whose own trees were built for the 3 ns synchronous budget of the
  partition's shift constraints: every one of the 79,648 scan-enable pins
  inside the four partitions misses, by up to 455.4 ps (the top reaches the
  partitions' pins after 367 to 442 ps, each partition's tree adds 751 to
  966 ps). FF meets it. Closing it needs a budget for the enable at the
  partition's pin and a partition tree built to it (the run record
  *Restoring four checks*). `make signoff` therefore ends with `signoff:
  failed: flat-timing`.
- The top's clock-network power, 4.73 mW against release 1.0's 4.69 mW,
  0.04 mW over. T48 is a new layout of the top, and the cause of the
  difference from T45's 4.67 mW was not analysed.
- CI wall time, 2,712 s against 30 minutes, 21 of 21 checks passed (a
  clean clone of commit 17ddc86, nothing else running). The partition's
  flow, whose work is the same as in the trial of commit 3d7c096 (1,661 s in
  all), took 1,793 s here against about 1,090 s there, so the machine of
  this trial ran about 1.6 times slower. The trial was not repeated on a
  faster machine.

Of release 1.1's targets these are open as well:
- Partition mean register arrival, 309.6 ps against 250 ps. Four attempts
  on the tree (builder settings, copied clock gates, an own trunk, an upper
  tree on M5 and M6) are in the run record *Clock plan and hold recovery*;
  the best routed figure was 296.0 ps. What limits it is the outline: the
  register farthest from the pin at the middle of the west edge is about
  370 um of wire away. In the release the ECO stage's spread balance also
  slows the early branches, since the routed tree spreads over 66 to 70 ps
  before it, its latest registers being the store's write-data registers in
  the SRAM pin channels (the run record *Closing release 1.1*).
- Top mean register arrival, 472.1 ps against 420 ps, which follows the
  partition's flops through the delay line.

Weaknesses found along the way:
- The top's clock-tree and global-route stages take 55 ps off the global
  routes' estimate of the partitions' flop arrival. On the release 1.1
  views the estimate was 33 ps late, so the correction overshoots by 22 ps:
  the global-route stage set the delay line at 10 stages and the ECO stage
  at 13 (the partitions' flops at 493.7 ps, then 515.3 ps on the
  extraction, T45), and hold before routing was repaired against a top
  clock three stages early. In release 1.0 the stage estimated the
  partitions' pin arrival 23 ps late.
- Each timing session picks anew the register that the port budgets count
  from, and the picks of the flow and sign-off differ by up to 3.4 ps of
  hold on the top's setup ports and up to 6 ps of setup on some partition
  port paths. The top's ECO stage keeps 9 ps of hold and the partition's
  10 ps of setup for it.
- The partition's flow times its port paths against tighter budgets of its
  own than the committed constraints, which sign-off reads (the integration
  notes, section Port budgets). Its ECO stage therefore ends at -9.6 ps of
  setup against its own budgets, and at +12.0 ps against the committed
  constraints, on which the flow-slack gate judges it.
- The partition's ECO stage routes round the SRAMs: one net ran 281 um
  between pins 71 um apart in P35, and the stage splits such nets with a
  buffer. The stage took 949 s in the release build, 796 s of it in
  detailed routing, against 424 s for P22's.
- A stage that fails after writing its database leaves the database in
  place, and make then takes the stage as built: when the disk filled
  during a trial, the top's final stage wrote its database but no DEF, and
  the GDS stream failed on the missing DEF. Emptying the stage's folder
  reruns it.
- The SRAM's power is its typical model's plus the locked 2.5 mW, so each
  macro is counted twice over, a margin on power and drop.
- The protocol models were run when they were written and are outside CI
  and the release build.

## Checks restored after release 1.1

Four checks were weaker than the requirements, and commits 67c16c8 to
17ddc86 restore them (the run record *Restoring four checks*):
- The top's shift constraints held `scan_en` at 1, so no setup or hold check
  was made on the shift paths of the 2,688 registers behind clock gates.
  `scan_en` is now free, bounded as a static input to 714 ps from its pin,
  and the top's enable tree is built with BUFx12f upper levels and kept from
  repair (run T48). Sign-off now times the 5,376 data and scan inputs of the
  gated registers in shift mode at every corner, and 41,510 endpoints in all
  against 35,235.
- The flow-slack gate held a listed row to no figure. Each row now carries
  its figure, and the ECO stage's slack is judged against the committed
  constraints: the partition reads +12.0 ps there (and -9.6 ps against its
  own tighter budgets), so its row was removed.
- CI's cell audit read no layout, and now audits the last layout that was
  built, failing on a stage whose layout is missing.
- CI's equivalence check proved the route stage's netlist, and now proves
  the last layout's: the ECO stage's in CI, the final one in `make signoff`.

From a clean clone of commit 17ddc86 with an empty build folder, `make
signoff SIGNOFF_JOBS=8` took 7,535 s, beside a CI trial for part of it:

    SIGNOFF PASS lbr_partition: 27 passed
    SIGNOFF PASS nyeri_lbr: 28 passed
    signoff: failed: flat-timing

The lock check had nothing to compare in that clone and read N/A, and
`signoff lock` passed in the working copy. Every other project check passed.
The top's shift mode in sign-off reads +140.2 ps of setup at SS (the scan
enable into `u_pass`) and +359.8 ps at FF, and +28.0 ps of hold at SS and
+8.8 ps at FF. The hand-off shift constraints equal the committed ones to
0.0000 ps at SS, TT and FF.

## Release 1.1

Release 1.1 is commit 12c4ef9. From a clean clone with an empty build folder,
`make signoff SIGNOFF_JOBS=8` rebuilt every result in 4,926 s and ended
with `signoff: every level and check passed` (the run record *Release 1.1
build*):

    SIGNOFF PASS lbr_partition: 28 passed
    SIGNOFF PASS nyeri_lbr: 29 passed

It is the block's first power and area recovery, with the RTL, testbench,
port budgets, uncertainties, derates, outlines and pins of release 1.0:
- Clock trees. The partition's tree is built in clusters of 40 with a skew
  limit of 40 ps, and the ECO stage balances the routed tree by threshold
  swaps at SS and then FF. The landing registers of `bc_body` and the top's
  geometry registers are clocked ahead of the tree through clock gates one
  level higher. Every SRAM is clocked ahead of the flops that launch into
  it, through a buffer beside its clock pin. The top's tree hangs on the
  partitions' root buffer, and its clock-tree stage corrects the global
  routes' estimate of the partitions' arrival.
- Hold recovery. The scan chains run in columns, one clock net after
  another, and start and end on ungated flops near their ports. Hold is
  kept at 6 ps (partition) and 9 ps (top) at FF in both modes, and mended
  last by slower threshold voltages.
- Closure. The partition's flow keeps room on its port paths for the top's
  wires, buffers an input that would meet logic directly, and splits nets
  that the ECO stage's routing takes round the SRAMs.
- Spare cells for metal-only changes at both levels: 402 in the partition
  and 168 at the top, with their tie cells, about 0.5% of the placed cells.
- Project checks: the hold-buffer trace by path kind in the placed-cell
  breakdown, the power split by kind, the SRAM clock-pin slew in the clock
  report, and the hand-off constraints check.

Hold buffers by path kind, release 1.0 against release 1.1 (`make
cell-breakdown-holds`):

| path kind | partition P22 | partition P40 | top T30 | top T45 |
|---|---|---|---|---|
| scan shift | 5,639 | 1,037 | 1,462 | 223 |
| store or FIFO SRAM inputs | 2,737 | 327 | 267 | 26 |
| FIFO SRAM outputs | - | - | 727 | 0 |
| input ports (partition), geometry inputs (top) | 2,188 | 3,477 | 3,678 | 2,756 |
| partition set outputs | - | - | 2,479 | 82 |
| register to register | 684 | 1,040 | 109 | 199 |
| fabric-clock paths | - | - | 212 | 198 |
| partition inputs, scan enable, output ports | 0 | 1 | 18 | 86 |
| total | 11,248 | 5,882 | 8,952 | 3,570 |

Release 1.0 (commit e0ef373) and release 1.1 (commit 12c4ef9) each build
from their own checkout. The commits after 12c4ef9 restore four checks and
rebuild the top as T48 (section Checks restored after release 1.1).

The routed partition, P40, with its store SRAMs along the south edge of its
western half:

<img src="doc/images/lbr_partition_final.png" width="640" alt="Routed partition, run P40">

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
the script that writes the pin tables of the integration notes. Release
1.0 builds from its own checkout of e0ef373, and its records (the run
records *Release 1.0 build* and *Hold buffers, power and SRAM clocks of
release 1.0*) keep its figures.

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
at both levels, the floorplan check, the ECO stage's last slack against the
committed constraints, held to the figures of `signoff/pending`, `signoff
run --early` on each placed layout, the cell audit of each level's netlist
and of the last layout that was built, the credit-loop, four-state reset
and scan-flush simulations and the equivalence of each level's
synthesized netlist and of its last layout's netlist with its RTL. The checks run in
two groups side by side, each on 4 threads; a group prints its results when
it ends, so the log can sit still for half an hour. Each check's log is in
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
`make model` (the protocol models, outside CI). `make handoff` writes one
constraint file for each mode and corner (`LEVEL.MODE.CORNER.sdc`), with
every reference register pin named.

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
