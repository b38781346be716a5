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

![Routed top level](doc/images/nyeri_lbr_final.png)

The routed partition, with its store SRAMs along the south edge of its
western half:

![Routed partition](doc/images/lbr_partition_final.png)

## Status

Nothing is signed off yet: no level has reached SIGNOFF PASS. The figures
below come from commits 25323df (partition, run P16), 0af10dc (top, run
T19, signed off whole) and bb2700e (top, run T20, flow figures) and
the runs named in
`runs/table.rst` and `runs/signoff.rst`.

Closed:
- The RTL of both levels at full size (LANES = 2, by the sizing rule in
  `runs/sizing.rst`), frozen at commit bbb31e7; the specification, interface
  and integration notes and the plan review in `doc/`.
- Verification: the protocol models, the bit-exact reference model with its
  vectors, the testbench (twelve runs), 100% of lines and branches in CI
  (`make coverage`), the mutant bars at both levels, the scan flush,
  four-state reset and credit-loop checks, equivalence of each level's
  netlists with its RTL, the approved-cell audit.
- The partition from floorplan to GDS (run P16): setup +1.2 ps at SS and hold
  +4.8 ps at FF on the flow's extraction, no router marker. Its whole
  sign-off run passes 26 checks, with setup +13.6 ps and hold +5.5 ps, and
  fails one: electrical (slew, see Open).
- The top from floorplan to GDS (run T19) on views of the routed partition,
  with its own clock plan for the partitions (`runs/top_closure.rst`), every
  port buffered, no router marker, hold met at both clocks in the flow and
  in flat timing.

Open (each listed in `signoff/pending` where a check measures it):
- Partition slew: 26 pins over the 0.32 ns limit at SS in the sign-off run
  (worst 0.452 ns on one detoured net), two at TT and FF. The flow's own
  extraction reads about 10% lower and counts two.
- Top setup: -9.0 ps at six ends after the ECO stage (run T20), on the
  partitions' scan ports in the functional mode, whose budget is half the
  period, and on `set0_ready`. Flat timing across the levels misses setup at
  SS by 36.1 ps at 1,296 ends (`set0_ready` and `set1_ready` into the
  partitions' output buffers, and scan inputs); hold at SS and FF and the
  shift mode pass. The hierarchical view, on the partition's timing model,
  reads these paths about 20 ps better than flat timing does. Flat timing
  ran on the hand-off views of T19.
- The partition's whole clock tree spreads 49.2 ps at SS, over the project's
  own limit of 35.7 ps (5% of the period); its port registers lie within
  30.3 ps and pass. The top's trees pass (19.8 ps core, 32.1 ps fabric at SS).
- The top's whole sign-off run (on T19) passes 24 checks, DRC and LVS
  among them, and fails levels (the partition's run fails), and
  electrical (18 AHB and west-edge ports still meet logic unbuffered),
  slack (three `set0_ready` ends at SS, -17.8 ps, and in shift mode the
  crossing bound on `scan_en` and `fab_rst_n`, -3.7 ns), constrained (taken
  back since, see `runs/signoff.rst`) and IR drop: 7.8% on VDD and 6.0% on
  VSS at the middle of a partition, where the analysis draws the partition's
  whole current at one point; the top's own cells read up to 2.0%. The
  drop of the top grid with each partition's current spread over its pins
  is not measured.
- The interface description's reset table places the fabric's first cycle
  after reset after R3, while the RTL and the bench show the first ERROR
  cycle after R2; one of the two is to be corrected.
- `scan_en` is buffered by the flow's repair of long nets, not by a tree of
  its own.


## Targets and results

| target | limit | result | source |
|---|---|---|---|
| core clock at SS, partition | 714 ps, setup and hold met | +13.6 ps setup, +5.5 ps hold (sign-off); +1.2 and +4.8 ps in the flow | partition sign-off run, run P16 |
| core clock at SS, top | 714 ps | -9.0 ps setup at six port ends, +6.6 ps hold (flow, extracted); -17.8 ps at three ends in the sign-off run on T19 | runs T20 and T19, open |
| fabric clock, top | 1,111 ps | +82.2 ps setup, +10.1 ps hold (flow, extracted) | run T20 |
| flat timing across the levels | met at SS and FF, both modes | -36.1 ps setup at SS in the functional mode; the rest met | `make flat-timing`, open |
| sustained throughput | ratio 0.98 or more | 500 accepted against 500 stated per 1000 cycles (1.00) | bench `workload` |
| credit round trip | 6 core cycles at most | 5 cycles on every link | `make credit-loop` |
| partition cells | 144,000 at most (estimate 72,000) | 68,263 synthesized | partition sign-off run |
| top cells | 56,000 at most (estimate 28,000) | 16,613 synthesized | `make audit` |
| unapproved cells, SLVT share | none, 25% at most | none; 5.1% in the routed partition, 9.9% in the routed top | `make audit` |
| line and branch coverage | 90% each | 100% and 100% (sign-off's count in the partition: 100% and 99.5%) | `make coverage` |
| static IR drop | 1% partition, 2% top | 0.25% in the partition (sign-off); top 7.8% (VDD) and 6.0% (VSS) with each partition's current at one point, 2.0% at the top's own cells (sign-off) | sign-off runs |
| clock skew (own limit, 5% of the period) | 35.7 ps core, 55.6 ps fabric | top 19.8 ps core and 32.1 ps fabric, partition 49.2 ps at SS | `make clock-report`, open |
| die area at RTL freeze | outline from 63% utilization | partition 29,753 um2, top 163,151 um2 | the specification, section RTL freeze and outlines |
| whole sign-off | SIGNOFF PASS at every level | not reached | see Open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `top/` the top level, `part/` the partition, `common/` the SRAM, clock-gate and synchronizer wrappers, `models/` simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and the bit-exact reference model |
| `tests/` | the project's own checks: FP32 vectors and their bench, the credit-loop bench; `tests/cases/` holds inputs written by the project |
| `model/` | protocol models of the credit broadcast and the partition pipeline (`make model`) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | the layout flow: floorplan, scan swap, power grid, placement, clock trees, global and detailed routing, ECO, fill, GDS, hand-off views, per-level settings and the die plan |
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

It runs the lock, design, bench and mutant checks of `signoff` at both
levels, line and branch coverage, the reference-model vectors, the bad-input
tests of the project's own checks, synthesis and the layout flow at full size
through detailed routing and the ECO stage at both levels, the floorplan
check, the flow's last slack against `signoff/pending`, `signoff run --early`
on each placed layout, the cell audit, the credit-loop, four-state reset and
scan-flush simulations and the equivalence of the last netlist of each level
with its RTL. It ends with a line `ci: N passed, N failed`.

Other targets: `make synth-part`, `make synth-top`, `make size` (partition at
one, two and three lanes), `make eco-part`, `make eco-top` (the routed and
repaired layouts), `make gds-part`, `make gds-top`, `make handoff` (GDS, LEF,
Liberty at each corner, netlist, SPEF and constraints of each level),
`make flat-timing`, `make clock-report`, `make coverage`, `make model`
(protocol models, outside CI), `make equiv`, `make audit`, and `make
signoff`, which builds every level and runs the sign-off command on each,
whole, and then the project's own checks.

Every stage reruns when the content of its inputs or its command changes,
not their dates. `build/` is the output folder; it may be a link to a cache.
