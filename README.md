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

The routed top above is run T26 (commit a5a8726), whose ECO stage takes the
hold buffers that flat timing showed to be surplus off the scan inputs. The routed partition (run P19, signed
off), with its store SRAMs along the south edge of its western half:

![Routed partition](doc/images/lbr_partition_final.png)

## Status

The partition `lbr_partition` is signed off: its whole sign-off run on P19
with the current testbench ends in SIGNOFF PASS. The top level's whole run on T26 ends in SIGNOFF OPEN:
every check passes but the static IR drop, whose pending row names the
sign-off analysis's model of a hardened block as the cause, and the
project's own drop check stands in for it (the run record *Sign-off runs*).
The figures below come from commit a5a8726, which rebuilds the partition P19
bit for bit and builds the top T26: the partition's whole sign-off run with
`--record` at commit 232eb53 (same partition, current testbench), the top's
whole run with `--record` at commit a5a8726 (T26 on the views of P19), the
project's own checks on T26, and the runs named in the run records *Layout
runs* and *Sign-off runs*.

Closed:
- The RTL of both levels at full size (LANES = 2, by the sizing rule in the
  run record *Partition sizing by vertex lanes*), frozen at commit bbb31e7;
  the specification, interface and integration notes and the plan review in
  `doc/`.
- Verification: the protocol models, the bit-exact reference model with its
  vectors, the testbench (twelve runs, which also pass on seeds 1 to 30 of
  `layers` and `config` since three faults of the bench were mended, see
  the run record *Testbench seeds*), 100% of lines and branches in CI
  (`make coverage`), the mutant bars at both levels, the scan flush,
  four-state reset and credit-loop checks, equivalence of each level's
  netlists with its RTL, the approved-cell audit.
- The partition from floorplan to GDS (run P19), with its own `scan_en`
  buffer tree: setup +4.8 ps at SS and hold +5.4 ps at FF on the flow's
  extraction, no router marker, no slew over its limit. Its whole sign-off
  run passes all 27 checks that apply, with setup +7.6 ps and hold +7.1 ps.
- The top from floorplan to GDS (run T26) on views of the routed partition,
  with its own clock plan for the partitions (the run record *Top closure*),
  every port buffered: core setup +1.2 ps and hold +4.6 ps, fabric +92.7 ps
  and +13.2 ps, no router marker (the run record *Closing the sign-off
  misses*). Its whole sign-off run passes 28 checks, among them setup (+6.9
  ps) and hold (+4.5 ps) at every corner in both modes, electrical, clocks,
  crossings, constraints, routing, DRC, LVS, levels, mutants and goals.
- Flat timing across the levels (T26 with P19, `make flat-timing`) meets
  setup and hold at SS and FF in both modes, with 0.9 ps of setup at SS and
  0.8 ps of hold at FF to spare. On T24 it had missed setup by 6.2 ps at five
  `scan_in` ends, where the partition's timing model reads 11 ps better than
  flat timing; T26's ECO stage takes surplus hold buffers off such paths
  and keeps each port's own buffer (the run record *Closing the sign-off
  misses*, section Port buffers kept).
- The four mutants that survive the top's mutant check (96.7%, over its bar)
  are equivalent at the ports, by reasoning that simulation with each one
  planted by hand supports, though no formal proof was run (the run record
  *Sign-off runs*).
- The top grid's static drop with each partition's current spread along its
  supply straps (`make ir-spread`): 1.30% on VDD and 0.98% on VSS against
  the top's 2% (T24 and T26).

Open (each listed in `signoff/pending` where a check measures it):
- The top's IR drop in sign-off, 7.7% on VDD and 6.0% on VSS against 2%. The
  sign-off analysis draws each partition's whole current at the middle of
  each of its M6 supply straps, and half of the drop lies in the few microns
  of M6 around those points. The same solver with the current spread along
  the straps reads 0.73% and 0.81%. The item stays open with a reason that
  starts with 'tool:', and `make ir-spread` stands in for it (the run record
  *Closing the sign-off misses*, section Static drop at the top). The IR
  check was run again alone (`--only ir`, command version 1.6d) this
  session and read the same figures.
- The partition's whole clock tree spreads 50.1 ps at SS, over the project's
  own limit of 35.7 ps (5% of the period); its port registers lie within
  34.6 ps and pass, and sign-off's clock checks pass. The tree spreads 22.2
  ps on the estimated wires of its own stage; the rest comes at routing, by
  the store SRAMs, whose registers end 13 ps later than the others relative
  to the estimate (the run record *Closing the sign-off misses*, section The
  partition's clock spread). The top's trees pass (21.3 ps core, 12.7 ps
  fabric at SS, T26).

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| core clock at SS, partition | 714 ps, setup and hold met | +7.6 ps setup, +7.1 ps hold (sign-off); +4.8 and +5.4 ps in the flow | partition sign-off run, run P19 |
| core clock at SS, top | 714 ps | +6.9 ps setup, +4.5 ps hold (sign-off); +1.2 and +4.6 ps in the flow | top sign-off run, run T26 |
| fabric clock, top | 1,111 ps | +92.7 ps setup, +13.2 ps hold (flow, extracted) | run T26 |
| flat timing across the levels | met at SS and FF, both modes | met: +0.9 ps setup at SS (functional mode), +0.8 ps hold at FF | `make flat-timing` on T26 |
| sustained throughput | ratio 0.98 or more | 500 accepted against 500 stated per 1000 cycles (1.00) | bench `workload` |
| credit round trip | 6 core cycles at most | 5 cycles on every link | `make credit-loop` |
| partition cells | 144,000 at most (estimate 72,000) | 68,263 synthesized | partition sign-off run |
| top cells | 56,000 at most (estimate 28,000) | 16,605 synthesized | top sign-off run |
| unapproved cells, SLVT share | none, 25% at most | none; 6.3% in the routed partition, 14.2% in the routed top | `make audit` on P19 and T26 |
| line and branch coverage | 90% each | 100% and 100% (sign-off's count in the partition: 100% and 99.5%) | `make coverage` |
| static IR drop | 1% partition, 2% top | 0.26% in the partition (sign-off); top 1.30% (VDD) and 0.98% (VSS) with each partition's current spread along its straps, 7.7% and 6.0% in sign-off, which draws it at the straps' middles | sign-off runs, `make ir-spread` on T26 |
| clock skew (own limit, 5% of the period) | 35.7 ps core, 55.6 ps fabric | top 21.3 ps core and 12.7 ps fabric, partition 50.1 ps at SS | `make clock-report` on T26, open |
| die area at RTL freeze | outline from 63% utilization | partition 29,753 um2, top 163,151 um2 | the specification, section RTL freeze and outlines |
| whole sign-off | SIGNOFF PASS at every level | partition: PASS (P19); top: OPEN on T26 (IR, with a 'tool:' reason) | the run record *Sign-off runs* |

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
`make flat-timing`, `make clock-report`, `make ir-spread`, `make coverage`,
`make model`
(protocol models, outside CI), `make equiv`, `make audit`, and `make
signoff`, which builds every level and runs the sign-off command on each,
whole, and then the project's own checks.

Every stage reruns when the content of its inputs or its command changes,
not their dates. `build/` is the output folder; it may be a link to a cache.
