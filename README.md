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
approved cell view. The top level `nyeri_lbr` holds the FIFO's four SRAMs and
four copies of the hardened partition `lbr_partition`, each with four SRAMs.

![Placed top level](doc/images/nyeri_lbr_place.png)

## Status

Nothing is signed off yet. The figures below come from commit 1604ddf and
the runs named in `runs/table.rst`.

Closed: the RTL of both levels at full size (LANES = 2, chosen by the sizing
rule, see `runs/sizing.rst`), the specification and interface in `doc/`, the
protocol models, the bit-exact reference model with its vectors, the
testbench (twelve runs, all passing in `signoff run --only
lock,design,bench,mutants` at both levels), the mutant bars at both levels,
equivalence of each level's synthesized and layout netlists with the RTL,
the approved-cell audit, the scan flush, four-state reset and credit-loop
checks, and the partition's layout through detailed routing and a scripted
ECO (run P15: setup +1.3 ps at SS, hold +4.7 ps at FF on extracted wires, no
router markers).

Open (listed in `signoff/pending` where a check measures them):
- The top is clocked and globally routed but misses core setup by 364.8 ps
  and hold by 10.9 ps (run T14). On routed wires its clock tree is about 45%
  slower than at the clock-tree stage, so the partitions' registers run about
  130 ps early against the top's. The top is not detailed-routed.
- The partition's first whole sign-off run (before the ECO stage) could not
  read its layout netlist or SPEF, because an SRAM clock buffer shared its
  net's name; the clock-tree script is fixed and the run must be repeated.
  The top has had no whole sign-off run.
- Flat timing across the levels, IR drop from sign-off and the hand-off
  views on final data have not run on a routed top.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| core clock at SS, partition | 714 ps, setup and hold met | +1.3 ps setup, +4.7 ps hold (extracted) | run P15 |
| core clock at SS, top | 714 ps | -364.8 ps setup, -10.9 ps hold (global route) | run T14, open |
| fabric clock, top | 1,111 ps | +121.0 ps setup, +8.1 ps hold (global route) | run T14 |
| sustained throughput | ratio 0.98 or more | 500 accepted against 500 stated per 1000 cycles (1.00) | bench `workload` |
| credit round trip | 6 core cycles at most | 5 cycles on every link | `make credit-loop` |
| partition cells | 144,000 at most (estimate 72,000) | 68,021 synthesized | `make synth-part` |
| top cells | 56,000 at most (estimate 28,000) | 16,613 synthesized | `make synth-top` |
| unapproved cells, SLVT share | none, 25% at most | none, 3.1% in the routed partition | `make audit`, run P12 |
| scan chains | 8 per partition, 4 at the top | 8 of 2,401 or 2,402 flops, 4 at the top | `make scan-flush` |
| static IR drop | 1% partition, 2% top | 0.62% and 1.26% (placement estimates only) | flow's placed estimate |
| whole sign-off | SIGNOFF PASS at every level | not reached | see Open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `top/` the top level, `part/` the partition, `common/` the SRAM, clock-gate and synchronizer wrappers, `models/` simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and the bit-exact reference model |
| `tests/` | the project's own checks: FP32 vectors and their bench, the credit-loop bench; `tests/cases/` holds inputs written by the project |
| `model/` | protocol models of the credit broadcast and the partition pipeline (`make model`) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | the layout flow library: floorplan, scan swap, power grid, placement, clock tree, per-level settings |
| `scripts/` | approved-view derivation, cell audit, floorplan check, stamps, CI driver |
| `tools/` | everything that names the implementation tools: the make include, the synthesis script, tool versions and which tool runs each step (see `tools/README.rst`) |
| `signoff/` | sign-off configurations of both levels, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes and the plan review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

Required: the ASAP7 platform of the open flow scripts at `$FLOW_HOME`, the
implementation tools named in `tools/README.rst`, Verilator, Python 3 with
numpy, and the sign-off command `signoff`, which is the project's sign-off.

The test command, which CI runs on every landing:

    make ci

It runs the lock, design and bench checks of `signoff` at both levels, the
reference-model vectors, the bad-input tests of the project's own checks,
synthesis and the layout flow at full size through placement at both levels,
the floorplan check, the placed slack against `signoff/pending`, `signoff run
--early` on each placed layout, the cell audit and the equivalence of the last
netlist of each level with its RTL. It ends with a line `ci: N passed, N
failed`.

Other targets: `make synth-part`, `make synth-top`, `make size` (partition at
one, two and three lanes), `make place-part`, `make place-top`, `make model`
(protocol models, outside CI), `make equiv`, `make audit`.

Every stage reruns when the content of its inputs or its command changes,
not their dates. `build/` is the output folder; it may be a link to a cache.
