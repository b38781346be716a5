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

The routed top above is run T29 and the partition below run P22, both from
the release build of commit a86b986 (the run record *Release build*). The
partition holds its store SRAMs along the south edge of its western half:

![Routed partition](doc/images/lbr_partition_final.png)

## Status

The figures below come from the release build of commit a86b986: one `make
signoff` from a clean clone with an empty build folder, which built both
levels to GDS, ran the sign-off command whole on each with `--record`, and
ran every project check (the run record *Release build*, 5,359 s). The
partition `lbr_partition` (P22) ends in SIGNOFF PASS with 28 checks passed,
its die-area goal among them. The top `nyeri_lbr` (T29) ends in SIGNOFF
OPEN: 28 checks pass and only the static IR drop is open, under a pending
row whose reason starts with 'tool:'. The project's own drop check stands
in for it. A CI trial of the same commit from a clean clone passed 21 of 21
checks in 1,506 s. Later commits change only documents.

Closed:
- The RTL of both levels at full size (LANES = 2, by the sizing rule in the
  run record *Partition sizing by vertex lanes*), frozen at commit bbb31e7;
  the specification, interface and integration notes and the plan review in
  `doc/`.
- Verification: the protocol models, the bit-exact reference model with its
  vectors, the testbench (twelve runs, which also pass on seeds 1 to 30 of
  `layers` and `config` since three faults of the bench were mended, see
  the run record *Testbench seeds*), 100% of lines and branches at the top
  and 100% and 99.5% in the partition by the sign-off coverage check, which
  CI runs at both levels, the mutant bars at both levels, the scan flush
  through every chain, four-state reset and credit-loop checks, equivalence
  of each level's netlists with its RTL, the approved-cell audit.
- The partition from floorplan to GDS (P22): setup +10.2 ps at SS and hold
  +5.4 ps at FF on the flow's extraction, no router marker, no slew over its
  limit. Its clock tree is balanced again on the routed wires by threshold
  swaps of 19 tree cells, which take its spread at SS from 50.1 ps to 25.5
  ps (the run record *Partition clock spread*). Sign-off: setup +5.5 ps,
  hold +4.9 ps, clock skew 27.5 ps, port skew 16.3 ps.
- The top from floorplan to GDS (T29) on views of the routed partition,
  every port buffered, its delay line set to the partitions' mean register
  clock arrival on the routed wires: core setup +2.7 ps and hold +2.4 ps,
  fabric +70.0 ps and +13.4 ps, no router marker. Sign-off passes 28
  checks, among them setup (+6.3 ps) and hold (+1.3 ps) at every corner in
  both modes, electrical, clocks, crossings, constraints, routing, DRC,
  LVS, levels, mutants and goals.
- Flat timing across the levels (`make flat-timing`) meets setup and hold
  at SS and FF in both modes: +7.1 ps of setup at SS, +3.3 ps of hold at FF
  and +14.8 ps at SS.
- The project's clock report: partition spread 25.5, 23.8 and 24.2 ps at
  SS, TT and FF, top 20.4 ps (core) and 13.9 ps (fabric) at SS, all within
  5% of the period, port registers within 12.5 ps of the mean.
- The top grid's static drop with each partition's current spread along its
  supply straps (`make ir-spread`): 1.30% on VDD and 0.98% on VSS against
  the top's 2%. With the partition's own 0.26%, the rail from the bumps to
  the partition's cells drops 1.56% against the 3% of both levels' shares.
- The placed cells of each level by kind (`make cell-breakdown`, the run
  record *Placed cells of the top*): T29 places 31,634 cells against 16,605
  synthesized, 7,766 of them hold buffers and 2,796 port buffers.
- The four mutants that survive the top's mutant check (96.7%, over its bar)
  are equivalent at the ports, by reasoning that simulation with each one
  planted by hand supports, though no formal proof was run (the run record
  *Sign-off runs*).

Open (listed in `signoff/pending`):
- The top's IR drop in sign-off, 7.73% on VDD and 5.97% on VSS against 2%
  on T29, the same as on T24 to T26. The sign-off analysis draws each
  partition's whole current at the middle of each of its M6 supply straps.
  On T29 the worst nodes lie at the straps' middle, and each of the 68 VDD
  and 68 VSS partition straps carries its largest M6 current within 5 um of
  its middle in the run's current files. The same solver with the current
  spread along the straps read 0.73% and 0.81% on T24. The item stays open
  with a reason that starts with 'tool:', and `make ir-spread` stands in for
  it (the run record *Closing the sign-off misses*, section Static drop at
  the top).

Weaknesses found along the way:
- Thin hold at the top in sign-off (+1.3 ps at FF), against +4.5 ps on T26.
- The top's clock tree stage estimates the partitions' pin arrival about 23
  ps later than it is routed, so it sets the delay line a stage long and
  the ECO stage takes it back. The hold repair of the stages between then
  works against the wrong clock, and the first release build's top (T27)
  placed 2,500 more hold buffers than T26.
- Each timing session picks anew the register that the port budgets count
  from, and the picks of the flow, flat timing and sign-off differ by up to
  6 ps on some port paths. The ECO stage keeps 10 ps of setup in the
  partition and mends hold at SS within the margin to cover this.

## Targets and results

Results of the release build of commit a86b986 (P22 and T29) unless the
source names another run.

| target | limit | result | source |
|---|---|---|---|
| core clock at SS, partition | 714 ps, setup and hold met | +5.5 ps setup, +4.9 ps hold (sign-off); +10.2 and +5.4 ps in the flow | partition sign-off run, P22 |
| core clock at SS, top | 714 ps | +6.3 ps setup, +1.3 ps hold (sign-off); +2.7 and +2.4 ps in the flow | top sign-off run, T29 |
| fabric clock, top | 1,111 ps | +70.0 ps setup, +13.4 ps hold (flow, extracted) | T29 |
| flat timing across the levels | met at SS and FF, both modes | met: +7.1 ps setup at SS, +3.3 ps hold at FF | `make flat-timing` |
| sustained throughput | ratio 0.98 or more | 500 accepted against 500 stated per 1000 cycles (1.00) | bench `workload` |
| credit round trip | 6 core cycles at most | 5 cycles on every link | `make credit-loop` |
| partition cells | 144,000 at most (estimate 72,000) | 68,263 synthesized, 84,957 placed | partition sign-off run |
| top cells | 56,000 at most (estimate 28,000) | 16,605 synthesized, 31,634 placed | top sign-off run, `make cell-breakdown` |
| unapproved cells, SLVT share | none, 25% at most | none; 6.33% in the routed partition, 11.17% in the routed top | `make audit` |
| line and branch coverage | 90% each | 100% and 100% at the top; 100% and 99.5% in the partition (its reset synchronizer's test-mode arm is not taken) | sign-off coverage check at both levels, in `make ci` |
| static IR drop | 1% partition, 2% top, 3% in all | 0.26% in the partition (sign-off); top 1.30% (VDD) and 0.98% (VSS) with each partition's current spread along its straps, 1.56% from bump to cell; 7.73% and 5.97% in sign-off, which draws it at the straps' middles (open) | sign-off runs, `make ir-spread` |
| clock skew (own limit, 5% of the period) | 35.7 ps core, 55.6 ps fabric | partition 25.5 ps at SS (50.1 ps on P19); top 20.4 ps core and 13.9 ps fabric | `make clock-report` |
| die area at RTL freeze | partition 29,760 um2, top 163,160 um2 | partition 29,753 um2, top 163,151 um2 | sign-off goals |
| whole sign-off | SIGNOFF PASS at every level | partition: PASS (P22); top: OPEN on T29 (IR, with a 'tool:' reason) | the run record *Release build* |
| CI wall time | 30 minutes | 1,506 s from a clean clone of commit a86b986 | CI trial |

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

It runs the lock, design, bench, mutant and coverage checks of `signoff` at
both levels, the reference-model vectors, the bad-input tests of the
project's own checks, synthesis and the layout flow at full size through
detailed routing and the ECO stage at both levels, the floorplan check, the
flow's last slack against `signoff/pending`, `signoff run --early` on each
placed layout, the cell audit, the credit-loop, four-state reset and
scan-flush simulations and the equivalence of the last netlist of each level
with its RTL. The checks run in two groups side by side on 8 threads, one of
them laying out the levels, and took 1,506 s from a clean clone of commit
a86b986. Each check's log is in `build/ci/NAME.log`, and the run ends with a
line `ci: N passed, N failed`.

Other targets: `make synth-part`, `make synth-top`, `make size` (partition at
one, two and three lanes), `make eco-part`, `make eco-top` (the routed and
repaired layouts), `make gds-part`, `make gds-top`, `make handoff` (GDS, LEF,
Liberty at each corner, netlist, SPEF and constraints of each level),
`make flat-timing`, `make clock-report`, `make ir-spread`, `make cell-breakdown`,
`make model`
(protocol models, outside CI), `make equiv`, `make audit`, and `make
signoff`, which builds every level and runs the sign-off command on each,
whole, with `--record`, and then the project's own checks (`SIGNOFF_JOBS`
sets the command's cores, 4 unless given; the release build used 8).

Every stage reruns when the content of its inputs or its command changes,
not their dates. `build/` is the output folder; it may be a link to a cache.
