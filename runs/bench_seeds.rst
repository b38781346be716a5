Testbench seeds
===============

The sign-off runs use one seed for each of the testbench's twelve runs. The
bench was also run by hand with seeds 1 to 30 for ``layers`` and ``config``
and 1 to 10 for the other runs, in the simulator and in a Verilator build
with all-zero and all-one initial state, on the RTL frozen at commit
bbb31e7. Three kinds of failure came up, all in the bench.

========================  ==================================  ====================================
Run                       Failure                             Cause
========================  ==================================  ====================================
``layers``, seeds 4, 10   4 layers: 0.116 primitives per      The source offered a primitive at a
                          cycle against 0.125, record rate    rate a little above the stated one.
                          0.470 against 0.500                 When it paused for some 20 cycles,
                                                              the FIFO, landing buffer and layer
                                                              queues all emptied and the partition
                                                              had no work.
``config``, 11 to 12 of   partition did not drain within      The wait required the scoreboard's
30 seeds                  4,000 cycles                        queues to empty, but a primitive that
                                                              the scissor drops leaves its queue
                                                              only when a later record passes it,
                                                              and the partition's layers were
                                                              blocked. The design had drained in
                                                              322 to 695 cycles.
``config``, seeds 5, 9,   no record waits on the stalled      The three primitives sent to the
18, 30 (simulator only)   port                                stalled layer were all dropped by its
                                                              scissor.
========================  ==================================  ====================================

In the ``layers`` runs the pick stage never missed a slot while it had
work, and whenever the partition was kept fed the record rate was exactly
0.500 per cycle, as the specification states for two lanes (section
Throughput).

The bench now offers a primitive every cycle in ``layers``, ends the
``config`` wait once the port is idle and every entry left on the
partition's layers is one that the scissor drops, and redraws each of the
three primitives of the stalled-port step until the layer's scissor keeps
it. These changes are commit 1eec12c. With them all 30 seeds of ``layers``
and ``config`` pass in both simulators, seeds 1 to 5 of the other runs
pass, and the twelve sign-off runs pass in the simulator. Two faults
planted by hand in a copy of the RTL still fail the runs: a pick slot lost
after every grant of one local layer (``layers``, 0.110 primitives per
cycle) and picks parked for up to 5,000 cycles after the last new entry
(``config``, did not drain).

The extra seeds were run on the RTL alone, not on the synthesized or routed
netlists, and they are part of neither CI nor the sign-off runs.
