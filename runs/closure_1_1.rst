Closing release 1.1 (P32 to P40, T38 to T45)
=============================================

The trials of the record *Clock plan and hold recovery (P23 to P31, T31 to
T37)* left two causes open: the top missed setup into the partitions' input
pins, and the partition's ECO routing did not converge once hold buffers were
trimmed off its input paths. These runs start from that record's trial
configuration without the trims, build each partition from its synthesized
netlist, and build each top on the views of the partition named. Slacks are
the flow's own (``core_clk``, setup at SS, hold at FF), and from P34 on the
partition's ECO stage times its port paths against the flow's tighter budgets
(below), so its setup reads lower than against the committed constraints.

Port budgets of the partition's flow
------------------------------------

The committed budgets count from the mean register arrival and leave the top
nothing for its wires between a port and the pin. A partition whose hold
repair spends the room on its input paths fails at the top. The partition's
flow now times its port paths against tighter budgets of its own, which
sign-off, the views and the hand-off constraints never read:

=================================  =========  ==============  =========
Ports                              committed  placement on    ECO stage
=================================  =========  ==============  =========
``scan_in*``                       357 ps     433 ps          443 ps
``scan_out*``                      357 ps     433 ps          433 ps
``cfg_req``, ``cfg_write``,        450 ps     465 ps          475 ps
``cfg_addr*``, ``cfg_wdata*``
``bc_valid``, ``bc_body*``,        360 ps     370 ps          395 ps
``bc_layers*``
``set_ready``                      420 ps     420 ps          430 ps
``cfg_ack``, ``cfg_rdata*``,       360 ps     360 ps          380 ps
``cfg_busy*``
=================================  =========  ==============  =========

Each margin is what a top missed by or took beyond its share, plus about 10
ps: 66 ps of wire from a top scan input to the partition's ``scan_in`` pin
(T37b), and in T38 28.7 ps into the top's ``scan_out`` ports, 11.1 ps into
``bc_body``, 7.9 ps from ``cfg_ack``, 2.2 ps into ``scan_in`` and 1.9 ps into
``cfg_wdata``. A chain whose band lies south of the ports ends far from its
``scan_out`` pin (chain 5 of P32 ended on a flop 257 um away), so the scan
outputs are tightened from the placement on, and the placer buffers that
wire.

P33 tightened every budget from the placement on. The placer pulled the
landing logic west, and the routed partition missed setup by 112.9 ps on
the paths from ``u_land.read_select`` to the east bank's write data. Its ECO
stage stood at -221.2 ps after the second round and was stopped. From P34 on
the tighter budgets into ``bc_body``, the configuration port and
``set_ready`` hold in the ECO stage alone, where a few paths at a time are
mended.

ECO stage
---------

Each run below took one cause that the run before it showed:

* P32 routed with no marker in any ECO round. Its trial sign-off run failed
  only the electrical group: ``cfg_req`` met an ``AND2`` with no buffer
  between, since with fewer hold buffers no buffer stood at that pin, and
  one net read 442 ps of slew. An input that would meet logic directly now
  gets a ``BUFx4f`` beside its pin in the last round (P35 on: six inputs).
* The slew misses come from nets that the ECO stage's incremental global
  route takes round the SRAMs. In P35 one net ran 281 um between pins 71 um
  apart (380 ps), and repair found no row for a buffer on the straight
  line over the SRAMs. The last round now repairs slews, and a load still
  over its limit on such a net gets a ``BUFx12f`` between its pins, north
  of the SRAM where the middle falls on one (P37: one net, no pin over its
  limit after it).
* The clock spread after routing was 66 to 70 ps at SS. Against the tighter
  budgets the balance's setup guard stopped at a configuration input path,
  and P34 ended at 38.5 ps. The balance is now judged against the committed
  budgets (P36: 26.0 ps).
* The balance also moved the register that the port budgets count from, and
  the hold from ``bc_body`` into the landing registers came out at 4.1 to
  4.7 ps at FF (P35 to P37). The balance now keeps the ECO margin of 6 ps
  where hold had it, and a last step swaps cells on the worst hold path to
  a slower threshold voltage. In P38 that step found no cell: the worst
  path, from ``bc_body[109]``, runs through two ``BUFx4`` hold buffers that
  are RVT already, with 129.8 ps of setup to spare.
* P39 kept the landing registers' lead through the balance. Hold rose to
  8.7 ps, but the balance stopped at 43.1 ps of spread, since the leading
  registers set its early end, so this was taken back.

=====  ===========================================  ========  ========  ==============  ======================
Run    Change                                       setup     hold      spread SS, FF   result
=====  ===========================================  ========  ========  ==============  ======================
P32    flow budgets into the inputs, spares last    +11.1 ps  +7.8 ps   26.3, 26.8 ps   sign-off electrical
P33    every tighter budget from the placement on   -221.2    not read  not read        stopped in the ECO
P34    tighter budgets in the ECO stage alone       -0.9      +6.1      38.5, 28.0      spread over 35.7 ps
P35    buffers on bare inputs, slews in last round  -5.4      +4.4      32.0, 24.9      one net at 380 ps
P36    balance against the committed budgets        -3.0      +4.7      26.0, 24.9      one net at 380 ps
P37    detoured nets split, balance keeps 6 ps      -9.6      +4.1      26.1, 24.7      no pin over its limit
P38    hold mended by slower thresholds (none)      -9.6      +4.1      26.1, 24.7      sign-off hold +5.9 ps
P39    balance keeps the landing registers' lead    -8.4      +8.7      43.1, 32.1      taken back
=====  ===========================================  ========  ========  ==============  ======================

From P34 on the setup column is against the ECO stage's tighter budgets.
P38's layout is P37's, since its last step swapped no cell. Its trial
sign-off run (command version 1.6d, on 4 cores) passed electrical and slack,
with +18.4 ps of setup at SS and +5.9 ps of hold at FF in the functional
mode.

Tops
----

====  =================  ========  ========  ==============  ==========================================
Run   Partition views    setup     hold      spread SS, FF   misses within 5 ps
====  =================  ========  ========  ==============  ==========================================
T38   P32                -31.3 ps  +7.5 ps   24.2, 13.6 ps   14 setup ends, all into or from partitions
T39   P34                +12.2     +4.5      27.1, 17.1      hold into ``u_part1/set_ready`` (+3.5 ps)
T40   P37                +7.7      +7.0      27.6, 22.7      none
T41   P38                +7.7      +7.0      27.6, 22.7      none
T42   P38                +5.5      +7.0      27.6, 22.7      none
T44   P40                -0.2      +9.1      38.4, 21.6      one setup end
T45   P40                +9.6      +9.1      30.0, 18.8      none
====  =================  ========  ========  ==============  ==========================================

T38's misses were ``scan_out`` of chain 5 in each partition (-20.2 to -28.7
ps), ``bc_body`` into ``u_part0`` (up to -11.1 ps), ``cfg_ack`` of
``u_part3`` into the bridge (-7.9 ps), ``scan_in[7]`` of ``u_part2`` (-2.2
ps) and ``cfg_wdata[29]`` of ``u_part3`` (-1.9 ps). On the partitions of P34
and later none of these paths came within 5 ps. The top's own balance had
cost T39 1.9 ps of hold, and the ECO margin kept in the balance holds it at
7.0 ps in T40.

Run time
--------

The partition's ECO stage took 943 s in P37 against 424 s for P22. Most of
it is detailed routing: 439 s in the last round, which places the 469 spare
and tie cells, and 193 s in the third round.

Top hold in sign-off
--------------------

T41's trial sign-off run (4 cores, stopped once timing and the electrical
checks had passed) read the top's hold at +3.6 ps at FF, on the paths from
the setup ports ``setN_ready`` through a hold buffer and the port buffer to
the partitions' ``set_ready`` pins, against +7.0 ps in the flow's own
timing. Sign-off picks its own reference register for the port budgets
(``u_fifo.even_data[256]``), whose clock comes earlier than the flow's pick.
Two changes followed:

====  =================================================  ===============  =================
Run   Change                                             flow hold, FF    sign-off hold, FF
====  =================================================  ===============  =================
T41   release 1.0's margins: ECO 6 ps                    +7.0 ps          +3.6 ps
T42   last step: slower thresholds to 9 ps, every end    +7.0 ps          +4.6 ps
T44   ECO rounds keep 9 ps, and so does the balance      +9.1 ps          not run
T45   the balance may take hold to 6 ps                  +9.1 ps          {T_HOLD}
====  =================================================  ===============  =================

In T42 the last step moved six cells, among them the port buffer
``port_set2_ready`` from SLVT to LVT, and stopped where the setup through
the next cell had no room: the setup ports sit in a window between the
partition model's setup and its 157 ps of hold at FF, and ``set0_ready``
read +11.7 ps of setup in sign-off with two hold buffers. T44 keeps 9 ps in
the ECO stage's rounds, so a setup port short of it gets a hold buffer
while its setup has room. P40 is P38 with the last step going on through
every end under the margin, which moved one cell. T42 stands on P38's
views, and T44 and T45 on P40's. In T44 the balance, held to 9 ps of hold,
stopped after two swaps at 38.4 ps of spread, over the clock report's 35.7
ps, and setup ended at -0.2 ps, so it went no further. T45 lets the balance
take hold down to 6 ps, and the last step took it back to 9.1 ps with three
swaps: its spread is 30.0 ps at SS and 18.8 ps at FF, and its setup +9.6 ps
in the flow.

What failed or went unchecked
-----------------------------

* T41's and T42's trial sign-off runs were stopped once the checks above
  had passed. The release builds are given in the run record *Release 1.1
  build*.
* The partition's latency was not worked on in this round. Its mean
  register arrival rose back to release 1.0's, since the ECO stage's
  balance slows the early branches (section ECO stage).
