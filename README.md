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

<img src="doc/images/nyeri_lbr_final.png" width="480" alt="Routed top level, run T55">

The routed top of commit 222eb57, run T55, with the partitions `u_part0`
(north) to `u_part3`, the FIFO SRAMs in the west column, the return-bus
stages in the middle strip and the setup-port buffers along the east edge.

## Targets and results

Results of the build of commit 222eb57: one `make signoff` from a clean
clone with an empty build folder, which built both levels to GDS, ran the
sign-off command whole on each with `--record`, and ran every project check
(the run record *Sharing the scan enable's bound*). The partition is run
P43 and the top run T55 (the run record *Layout runs*). Release 1.0's
figures (commit e0ef373, P22 and T30) are beside them. The commits after
222eb57 change documents, records and one comment in the top's flow
settings; the top, rebuilt on P43 after that comment changed, gave the same
DEF at every stage, the same GDS and the same hand-off files, by SHA-256, as
the build of 222eb57.

| target | limit | commit 222eb57 | release 1.0 | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS at every level | partition PASS (P43), top PASS (T55) | PASS, PASS | sign-off runs |
| core clock at SS, partition | 714 ps, setup and hold met | +9.8 ps setup, +7.1 ps hold at FF (sign-off) | +5.5, +4.9 ps | partition sign-off run |
| core clock at SS, top | 714 ps | +12.1 ps setup, +7.2 ps hold at FF (sign-off) | +5.9, +2.8 ps | top sign-off run |
| shift mode, each level | setup and hold met at SS and FF | partition +37.0 ps setup at SS (the scan enable's 470 ps), +7.1 ps hold at FF; top +42.6 ps setup at SS, +7.2 ps hold at FF | not timed behind clock gates | sign-off runs |
| flat timing across the levels | met at SS and FF, both modes | func: +4.8 ps setup at SS, +8.0 ps hold at FF; shift: +101.1 ps setup at SS, +315.7 ps at FF, +8.0 ps hold at FF | +10.6, +3.1 ps | `make flat-timing` |
| sustained throughput | ratio 0.98 or more | 500 accepted against 500 stated per 1000 cycles (1.00) | 1.00 | bench `workload` |
| credit round trip | 6 core cycles at most | 5 cycles on every link | 5 | `make credit-loop` |
| partition cells | 144,000 at most | 79,532 placed (68,263 synthesized) | 84,957 | `make cell-breakdown` |
| top cells | 56,000 at most | 27,040 placed (16,605 synthesized) | 33,176 | `make cell-breakdown` |
| unapproved cells, SLVT share | none, 25% at most | none; 5.04% in the partition, 9.13% in the top | none; 6.33%, 15.46% | `make audit` |
| line and branch coverage | 90% each | 100% and 100% at the top; 100% and 99.5% in the partition | the same | sign-off coverage check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.23% VDD, 0.26% VSS in the partition; 0.87% VDD, 1.26% VSS at the top; at the partitions' pins 1.26% and 0.96%, so 1.49% and 1.22% in all | 0.26%; 0.86% and 1.27% | sign-off runs (estimates) |
| clock skew (own limit, 5% of the period) | 35.7 ps core, 55.6 ps fabric | partition 26.5 ps at SS; top 23.4 ps core, 18.2 ps fabric | 25.5; 20.7 and 16.4 ps | `make clock-report` |
| die area at RTL freeze | partition 29,760 um2, top 163,160 um2 | 29,753 um2, 163,151 um2 | the same | sign-off goals |
| CI wall time | 30 minutes | 1,846 s, 21 of 21 checks passed, from a clean clone of commit 2ddc825 on an idle machine (open); 1,786 s for commit 222eb57 | 1,266 s | CI trials |

### Release 1.1 targets

| figure | release 1.0 | target | commit 222eb57 (P43, T55) | state |
|---|---|---|---|---|
| partition mean register arrival, SS | 329.3 ps | 250 ps | 291.1 ps | open: see below |
| top mean register arrival, SS | 491.1 ps | 420 ps | 458.4 ps | open: follows the partition |
| partition hold buffers | 11,248 | 7,500 | 5,888 | met |
| top hold buffers | 8,952 | 6,000 | 3,425 | met |
| sign-off hold slack, each level | +4.9, +2.8 ps | +5.0 ps | +7.1 ps, +7.2 ps | met |
| SRAM clock-pin slew at SS, every macro | 220.9 ps | 80 ps | 27.2 ps worst (25.9 to 27.2 ps) | met |
| whole-block power on the workload | 364.8 mW | 360.5 mW | 356.5 mW | met |
| clock-network power, partition and top | 11.35, 4.69 mW | no higher | 10.22 mW, 4.29 mW | met |
| every own check, flat timing, spread, die area, CI under 30 minutes | all pass | all pass | all pass but CI, 1,846 s | open: CI wall time |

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

The design is signed off: one `make signoff` from a clean clone of commit 222eb57 gave SIGNOFF PASS at both levels and passed every project check, flat timing in both modes at SS and FF among them.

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
- Both levels from floorplan to GDS, signed off whole with SIGNOFF PASS, and
  the hand-off views of both levels (`make handoff`), with hand-off
  constraints for each mode and corner that stand without the sign-off
  command's helper.
- Release 1.1: the clock plan and hold recovery of both levels, the spare
  cells, and the project checks that measure them (section Release 1.1).
- The shift mode at both levels times every scan flop, with the scan
  enable's bound of one core period shared between the levels (section
  Scan enable and clock power).

Open:
- No sign-off item and no project check is open; `signoff/pending` is empty.
- CI wall time, 1,846 s against 1,800 s in an idle trial of commit 2ddc825,
  whose code differs from 222eb57 (1,786 s) only in a comment. Its two
  groups of four threads run side by side and each took about 1,840 s. The
  layout group ran synthesis, both flows (845 s and 260 s) and the
  partition's bench, mutants and coverage (682 s); the other group ran the
  top's bench, mutants and coverage (1,392 s) and then the checks of the
  layouts (374 s). A third group of four threads, which the machine's cores
  allow, would take the partition's bench out of the layout group; it is
  not yet made.

Of release 1.1's targets these are open as well:
- Partition mean register arrival, 291.1 ps against 250 ps. Four attempts
  on the tree (builder settings, copied clock gates, an own trunk, an upper
  tree on M5 and M6) are in the run record *Clock plan and hold recovery*;
  the best routed figure was 296.0 ps. What limits it is the outline: the
  register farthest from the pin at the middle of the west edge is about
  370 um of wire away. The ECO stage's spread balance also slows the early
  branches, since the routed tree spreads over 66 to 70 ps before it, its
  latest registers being the store's write-data registers in the SRAM pin
  channels (the run record *Closing release 1.1*).
- Top mean register arrival, 458.4 ps against 420 ps, which follows the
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
  port paths. Sign-off also extracts the wire to a partition's clock pin
  longer than the flow: T54's `set3_ready` read +3.7 ps of hold in sign-off
  against +10.1 ps in the flow. The top's ECO stage keeps 9 ps of hold, 13
  ps on paths into the partitions' pins, and the partition's 10 ps of setup.
- The partition's flow times its port paths against tighter budgets of its
  own than the committed constraints, which sign-off reads (the integration
  notes, section Port budgets). Its ECO stage therefore ends at -8.1 ps of
  setup against its own budgets, and at +4.8 ps against the committed
  constraints, on which the flow-slack gate judges it.
- The scan enable's trees are timed at placement on estimates that proved
  about half the routed delay (P42: 211.4 ps estimated, 456.5 ps routed), so
  the trees were chosen on global routes, and each level's share has been
  met with 40.7 ps (partition) and 45.0 ps (top) to spare on the routed
  extraction.
- The partition's ECO stage routes round the SRAMs: one net ran 281 um
  between pins 71 um apart in P35, and the stage splits such nets with a
  buffer. The stage took 544 s in the release build of commit 222eb57, beside a CI trial.
- A stage that fails after writing its database leaves the database in
  place, and make then takes the stage as built: when the disk filled
  during a trial, the top's final stage wrote its database but no DEF, and
  the GDS stream failed on the missing DEF. Emptying the stage's folder
  reruns it.
- The SRAM's power is its typical model's plus the locked 2.5 mW, so each
  macro is counted twice over, a margin on power and drop.
- The protocol models were run when they were written and are outside CI
  and the release build.

## Scan enable and clock power

In shift mode the top bounds `scan_en`, a static input while the chains
shift, to one core period (714 ps) from its pin to every flop and clock gate
of either clock. The bound is shared between the levels: the top's shift
constraints give each partition's `scan_en` pin 244 ps from the top's pin,
and the partition's bound the enable to 470 ps from its own pin, as a
static input with a crossing entry of its own. Each level's sign-off times
its share, and flat timing the whole. The enable's trees are grown from
their pins with repeaters 80 um apart and kept from repair: the partition's
along a trunk through its middle, the top's from a pin on M6 midway between
the partitions' pins (the specification, section Scan and clock gating).
On the routed extraction at SS the partition reaches its 19,912 pins within
359.5 ps of its pin and the top the partitions' pins within 199.0 ps.

The top's clock tree is built in clusters of 32 registers, where 24 gave
T48 4.73 mW of clock-network power against release 1.0's 4.69 mW: its tree
builder had made eight more upper-level buffers for the same registers than
T45's, from the new placement. The top's ECO stage keeps 13 ps of hold at FF
on paths into the partitions' pins, since sign-off extracts the wire to a
partition's clock pin longer than the flow does.

No ECO or metal-change script of an earlier layout stands outside the flow:
every change is a stage of the flow and is rebuilt on the new layouts.

From a clean clone of commit 222eb57 with an empty build folder, `make
signoff SIGNOFF_JOBS=8` took 7,089 s, beside a CI trial for part of it:

    SIGNOFF PASS lbr_partition: 27 passed
    SIGNOFF PASS nyeri_lbr: 28 passed
    signoff: every level and check passed

The lock check had nothing to compare in that clone and read N/A, and
`signoff lock` passed in the working copy. Every other project check passed,
and the hand-off constraints equal the committed ones to 0.0000 ps at both
levels in every mode and corner. Part of the run shared the machine with a
CI trial and with a sign-off run of the same layouts in the working copy.

The routed partition, P43, with its store SRAMs along the south edge of its
western half:

<img src="doc/images/lbr_partition_final.png" width="640" alt="Routed partition, run P43">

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
from their own checkout. The commits after 12c4ef9 restore four checks (the
run record *Restoring four checks*) and share the scan enable's bound
between the levels, with new layouts of both (P43 and T55, section Scan
enable and clock power).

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
