Hold buffers, power and SRAM clocks of release 1.0 (P22, T30)
==============================================================

Release 1.0 (commit e0ef373) was measured on its own databases before any
change for release 1.1. Three new project checks made the figures: the hold
trace (``make hold-trace``), the power split (``make power-split``) and the
SRAM clock-pin lines of the clock report (``make clock-report``). Each was
seen to fail on its bad input (``hold-trace-bad``, ``power-split-bad``,
``clock-report-slew-bad``).

Hold buffers by path kind
-------------------------

The trace follows each hold buffer of a level to the worst early path
through it, on the final database with its extraction, in the functional
mode at FF, and names the path's kind by its start and end. The worst slack
is that of the kind's endpoints. The stage is the one that placed the
buffers, from the placed-cell breakdown.

================================  ========  =========  =========  ==============================
Partition (P22)                   buffers   endpoints  worst, ps  place / cts / groute / eco
================================  ========  =========  =========  ==============================
scan shift                        5,639     5,255      7.9        1 / 3,325 / 2,311 / 2
store SRAM inputs                 2,737     896        17.1       35 / 2,658 / 44 / 0
input ports                       2,188     718        6.3        12 / 1,588 / 588 / 0
register to register              684       665        13.4       0 / 112 / 572 / 0
total                             11,248
================================  ========  =========  =========  ==============================

================================  ========  =========  =========  ==============================
Top (T30)                         buffers   endpoints  worst, ps  place / cts / groute
================================  ========  =========  =========  ==============================
geometry inputs                   3,678     883        14.0       0 / 3,013 / 665
partition set outputs             2,479     1,269      23.8       0 / 734 / 1,745
scan shift                        1,462     1,380      11.0       0 / 303 / 1,159
FIFO SRAM outputs                 727       257        71.1       0 / 2 / 725
FIFO SRAM inputs                  267       267        46.5       29 / 238 / 0
fabric-clock paths                212       46         46.0       0 / 80 / 132
register to register              109       85         34.3       0 / 5 / 104
partition inputs                  16        11         8.3        0 / 4 / 12
scan enable                       2         untimed    untimed    0 / 0 / 2
total                             8,952
================================  ========  =========  =========  ==============================

Causes, from the early paths through sample buffers at FF:

* Partition scan shift. The chains were stitched by location alone, so
  neighbours in a chain often sit under different clock gates whose branches
  part near the root. In one sample the capture clock arrives at 213.2 ps
  against 178.7 ps at the launch, and pessimism removal takes back 7 ps.
* Store SRAM inputs. The SRAM model asks a fixed 50 ps of hold, and the
  SRAM's clock copy put its pin about 30 ps after the write data registers.
* Partition input ports. The inputs have a minimum delay of 0 from the mean
  register arrival, and the landing registers of ``bc_body`` (2,050 of the
  2,188 buffers) sit behind clock gates about 30 ps later than the mean.
* Top geometry inputs. The same minimum delay of 0, against ``u_geo_in``
  registers behind their clock gates about 45 ps after the reference
  register, hence four to six buffers a bit.
* Top partition set outputs. The top's output minimum delay of 0 counts from
  the top's mean register arrival, and the partitions' launch registers were
  clocked a little before it at FF. The top's clock-tree stage also set the
  delay line against a partition clock about 50 ps later than the extracted
  one, so both stages before routing repaired hold against the wrong clock.
* Top FIFO SRAM outputs. All 727 pad the read data of ``u_fifo.u_odd_low``,
  whose clock copy stood beside a tree buffer far up the tree and drove
  about 240 um of wire to the pin. At the final clock most of them were
  surplus (one sample held 80 ps without its three buffers).
* Top scan shift and register to register. Launch on free leaves and capture
  behind clock gates, about 44 ps apart, of which 31 ps are taken back.

Power by kind
-------------

The split sums the sign-off run's per-instance power (TT, the sign-off
workload) by kind. The top counts each partition by the partition's own
split. The kinds add up to the report's figure in both runs.

======================  ==========  =============  ===============  ============
kind                    partition   top's own      four partitions  whole block
======================  ==========  =============  ===============  ============
clock network           11.35 mW    4.69 mW        45.40 mW         50.08 mW
hold buffers            1.43 mW     2.76 mW        5.74 mW          8.49 mW
flip-flops              20.38 mW    9.68 mW        81.51 mW         91.19 mW
SRAMs                   27.03 mW    26.94 mW       108.14 mW        135.08 mW
the rest                16.98 mW    12.07 mW       67.91 mW         79.98 mW
total                   77.17 mW    56.13 mW       308.70 mW        364.83 mW
======================  ==========  =============  ===============  ============

The SRAM rows hold each macro's model power plus the locked 2.5 mW. The
clock network row equals the report's clock power (11.35 and 4.69 mW).

SRAM clock pins
---------------

Slew at each SRAM clock pin on the SS extraction, at each corner's
libraries.

==============================  ========  ========  ========
SRAM                            SS (ps)   TT (ps)   FF (ps)
==============================  ========  ========  ========
``u_fifo.u_even_high``          52.7      46.0      42.7
``u_fifo.u_even_low``           40.9      33.6      30.1
``u_fifo.u_odd_high``           31.2      23.8      20.2
``u_fifo.u_odd_low``            220.9     213.3     209.2
``u_store.g_bank[0].u_high``    27.4      19.5      15.6
``u_store.g_bank[0].u_low``     29.6      21.7      17.8
``u_store.g_bank[1].u_high``    27.1      19.3      15.3
``u_store.g_bank[1].u_low``     28.5      20.8      16.9
==============================  ========  ========  ========

Only ``u_fifo.u_odd_low`` is over release 1.1's 80 ps, set by its 240 um of
unbuffered wire. The trace covers the functional mode only. Shift-mode
paths into scan inputs are counted there too, since the functional mode
times the scan input pins, but they were not timed in the shift mode.
