Partition detailed route
========================

Run P11 took the partition of P10, with the turned macros standing half an
M4 pitch higher, from the floorplan through detailed routing on M2 to M6
(``flow/route.tcl``: a fresh global route as guides, then the router).

The first P10 route stopped before it began: the turned macros' pins lay
half an M4 pitch off the tracks.

The router found no access point for 882 SRAM pins, the first being
``u_store.g_bank[1].u_high.u_macro/rd_out[0]``.

Pins at 0.048 to 0.072 um from a macro's lower edge sit on the M4 tracks
(offset 0.012 um, pitch 0.048 um) when the macro stands on the 0.048 um grid
in R0. Turned by 180 degrees they sit at 46.728 to 46.752 um, half a pitch
off. The turned macros now stand 0.024 um higher than their partners.

The first call of the router ended with 220 markers after six rounds, in
the two pin channels (about 190) and a few in the logic, where the count no
longer fell. A second call, which goes on from the first one's wires,
ended with none, and the stage now makes up to three calls.

======  ==========================  ===============  ========
Stage   Check                       Result           Time (s)
======  ==========================  ===============  ========
place   setup / hold (ideal clock)  +10.2 / -8.8     64
cts     setup / hold                +4.8 / +7.9      132
groute  setup / hold, overflow      +10.1 / +8.3, 0  26
route   router markers              220, then 0      93
route   setup / hold, cells alone   +13.3 / +4.0
======  ==========================  ===============  ========

Slack is ``core_clk`` in ps, setup at SS and hold at FF, with OCV and
uncertainty, from the flow's reports. The route stage extracted the routed
partition but never read the result back, so its row times the cells alone,
and the global route's estimate carried no wire parasitics either (the run
record *Partition on extracted wires*). Times are wall seconds on four
threads.

The routed partition has 86,045 instances (8.7% SLVT), 20,206 um2 of design
area (69% of the core) and 575,376 um of signal wire (M2 92,192, M3 150,120,
M4 146,140, M5 76,101, M6 110,821). Nothing was routed above M6.

P12 repeated the flow with the chains ordered by their ports (see the scan
chain record). Its placement met setup by 15.8 ps, the clock tree stage missed
by 1.4 ps at one end and the global route met by 18.5 ps, with no edge short
of tracks. The first call of the router left no marker. The route stage's
report, which timed the cells alone, read setup +23.7 ps and hold +4.7 ps. It
has 86,049 instances (3.1% SLVT), 20,172 um2 of design area and 574,684 um of
signal wire, and took 220 seconds from placement to the routed database. The
floorplan check passes on its placed and routed DEF.

Not checked: timing on the routed wires of P11 and P12 (the routed P13,
timed on its extraction, missed setup by 372.4 ps), the sign-off DRC and LVS
decks, antennas (ASAP7 has no rules), the shift mode, static IR drop on the
routed grid, and timing with the sign-off command's own extraction.
