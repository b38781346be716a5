Sharing the scan enable's bound (P42, P43, T50 to T55)
======================================================

Two release 1.1 targets were missed after the top's shift mode began to time
its gated registers (the run record *Restoring four checks*): flat timing of
the shift mode at SS, and the top's clock-network power. Both needed new
layouts of the levels, and both are closed here by one partition (P43) and
one top (T55). Each level is built on four threads. The top's trials T50 to
T53 were built in scratch folders on P40's views, and T54 and T55 on P43's.

The scan enable's bound
-----------------------

The top's shift constraints bound ``scan_en``, a static input while the
chains shift, to 714 ps (one core period, the sign-off limits' longest
``set_max_delay``) from its pin to every flop and clock gate of either
clock. The partition's shift constraints timed its own pin as a synchronous
input with 3 ns of input delay, and its tree was built to that. No budget
joined the two, so each level signed off alone while flat timing, which reads
the top's constraints over both netlists, missed by 455.4 ps at all 79,648
scan-enable pins inside the partitions (T48 on P40).

The bound is now shared. The partition's shift constraints bound the enable
as a static input, 0 ps against ``core_clk``, ``set_max_delay
-ignore_clock_latency 470`` from its pin and no hold relation, with a
``static`` crossing entry for the shift mode like the top's. The top's shift
constraints add ``set_max_delay -ignore_clock_latency 244`` from its pin to
the four partitions' ``scan_en`` pins. The split follows the wire: the
partition's farthest flop is about 400 um of wire from its pin and sits four
levels of fan-out below it, and the SE pin's own setup takes about 75 ps at
SS, while the top's farthest partition pin is 228 um from a pin midway
between them.

Tree builder
~~~~~~~~~~~~

The old builder clustered the pins bottom-up into groups of 32 and then of
8, with each buffer at its group's centre. Its upper nets ran up to the
width of the partition unbuffered, and the root's net reached the middle of
the box before any sink, so a flop beside the pin was fed from the middle.
The placement stage now grows the tree from the root (``flow/scan_enable_tree.tcl``):

* each buffer splits its pins by location into compact groups, each with a
  buffer at its centre, down to leaves of at most 32 pins;
* a buffer that would stand more than 80 um of wire from its driver is
  reached through repeaters 80 um apart;
* a ``BUFx16f`` at the root drives the tree;
* the nets between buffers are routed in the clock nets' layers (M4 and up),
  the nets into the flops with the signals;
* with a trunk, the root feeds 80 um slices of the pins' box in turn from
  buffers along its middle, each slice from its own node;
* pins of hardened blocks are fed by chains of repeaters from the root,
  north and south, past each pin in turn, with a buffer beside each pin;
* every buffer and net of the tree is kept from repair, as at the top before.

Trials of the partition's tree on P40's placed database, timed on global
routes (``estimate_parasitics -global_routing``), shift mode, SS; the slack
is against a 400 ps bound:

=====  ==========================================================  ===============  ========
Trial  Tree                                                        Worst arrival    Slack
=====  ==========================================================  ===============  ========
G0     groups of four from the root, ``BUFx12f`` and ``BUFx6f``    488.7 ps         -164.3
       leaves, 80 um hops (as P42)
G1     G0 and a ``BUFx16f`` root                                   464.8 ps         -140.7
G2     G1 and inner nets in the clock layers                       455.7 ps         -131.6
G3     G2 in groups of eight                                       423.1 ps         -97.9
G4     G2 with ``BUFx16f`` buffers and 100 um hops                 451.2 ps         -126.6
G7     G3 on a trunk, signal layers                                411.8 ps         -90.2
G5     G3 on a trunk                                               388.6 ps         -67.0
G9     G5, each trunk node driving its slice's groups itself       480.2 ps         -157.2
G13    G5, the last slice fed from the node before it              365.3 ps         -43.7
G15    G13 with 60 um hops                                         389.2 ps         -71.8
G16    G13 with 100 um hops                                        358.5 ps         -42.9
G17    G13 with ``BUFx10`` leaves (P43)                            364.7 ps         -40.1
=====  ==========================================================  ===============  ========

The worst pin of G3 was a landing-buffer register beside the pin, reached by
way of the box's middle; the trunk (G5) removed that detour. In G9 each trunk
node drove nine loads and took about 70 ps a stage. G17's stronger leaves
sharpen the slew at the SE pins, whose setup falls with it.

Runs
~~~~

====  =========================================================  ===================  =====================  ==========================
Run   Change                                                     ECO setup, hold      Enable, routed (SS)    Clock tree (core, fabric,
                                                                 (constraints)                               partition pins)
====  =========================================================  ===================  =====================  ==========================
P42   G0's tree, 400 ps bound                                    +9.7, +8.6 ps        456.5 ps, -122.3 ps    not changed
P43   G17's tree, 470 ps bound                                   +4.8, +8.0 ps        359.5 ps, +40.7 ps     not changed
T50   new builder, pin as before (y 75.2 um), separate chains,   +9.9, +9.7 ps        partition pins 84.3    264, 83, 4 buffers
      clusters of 24, P40's views                                                     to 256.1 ps
T51   T50 with clusters of 32                                    +3.8, +9.0 ps        not timed              212, 60, 4
T52   pin on M6 midway, ``BUFx16f`` root, clock layers,          -3.5 ps (1 end),     partition pins 133.4   277, 80, 4
      chains north and south, clusters of 24                     +9.2 ps              to 201.5 ps
T53   T52 with clusters of 32                                    +5.5, +8.1 ps        partition pins 134.2   216, 64, 4
                                                                                      to 199.9 ps
T54   T53 on P43's views                                         +10.8, +9.2 ps       partition pins 134.6   210, 67, 4
                                                                                      to 199.0 ps, +45.0 ps
T55   T54 with 13 ps of hold kept on paths into the partitions'  +10.4, +9.2 ps       as T54                 as T54
      pins (commit 222eb57)
====  =========================================================  ===================  =====================  ==========================

The enable figures are the worst arrival from the level's pin on the ECO
stage's extraction, with the slack against the level's share where it was
timed. P42 missed its 400 ps by 122.3 ps: the routed wires were about twice
as slow as the placement estimate (211.4 ps), so the trials above were timed
on global routes. At the top the T52 miss was the set-port hold buffer of
``set1_ready`` (-3.5 ps); T53 and T54 meet.

T54's sign-off read +3.7 ps of hold at FF on ``set3_ready`` into
``u_part3``, against +10.1 ps in its ECO stage and the release 1.1 target of
+5.0 ps: sign-off extracted the wire from the partitions' last clock buffer
to ``u_part3/core_clk`` 6.5 ps later than the flow (122.7 against 116.2 ps).
The ECO stage's last threshold step now also holds the paths into the
partitions' pins to 13 ps; on T54's routed database it moved 5 cells, and
T55's sign-off reads +7.2 ps there.

Flat timing of T55 on P43 (``make flat-timing`` in the release build of
commit 222eb57; T54 read the same):

=======  ======  ===========  ===========
Mode     Corner  Setup        Hold
=======  ======  ===========  ===========
func     SS      +4.8 ps      +16.5 ps
func     FF      +126.6 ps    +8.0 ps
shift    SS      +101.1 ps    +16.5 ps
shift    FF      +315.7 ps    +8.0 ps
=======  ======  ===========  ===========

The top's clock-network power
-----------------------------

T48's sign-off read 4.73 mW on the clock network against release 1.0's
4.69 mW. T45 was rebuilt for the comparison at commit 12c4ef9, on P40's
views, with the power check of the sign-off command alone; its clock
network read 4.6696 mW, as in release 1.1. The power split's cells of the
clock network, by part of the tree:

=======================  ===================  ===================
Part                     T45                  T48
=======================  ===================  ===================
leaf buffers             271, 3.3353 mW       275, 3.3325 mW
upper buffers            64, 0.9953 mW        72, 1.0608 mW
SRAM clock buffers       8, 0.1665 mW         8, 0.1645 mW
delay line               13, 0.1262 mW        13, 0.1264 mW
partition root, others   3, 0.0344 mW         3, 0.0316 mW
clock gates              6, 0.0118 mW         6, 0.0119 mW
total                    365, 4.6696 mW       377, 4.7278 mW
=======================  ===================  ===================

The tree builder made 12 more buffers for the same registers (271 core and
72 fabric against 261 and 70). Eight of them are upper-level buffers: the
core tree's fifth level had 11 buffers in T48 against 3 in T45 (its fourth 6
against 7), because the new placement spread the registers differently.
That is +0.066 mW, the whole difference. Since the count follows the placement, the mend is in the
tree's shape: clusters of 32 registers in place of 24 take about a fifth of
the buffers out (T51 against T50, T53 against T52) at a largest leaf slew of
35 to 43 ps in the clock-tree stage, under sign-off's 60 ps, with the same
latency (255 to 271 ps behind the root). An estimate of the clock cells'
power on the ECO extraction at TT (inputs toggling at 0.2 a cycle) read
6.238 mW for T45, 6.326 mW for T48, 6.452 mW for T52, 5.747 mW for T53 and
5.720 mW for T54.

The power split of the release build of commit 222eb57 reads 4.29 mW on
the top's clock network (310 cells) and 10.22 mW on the partition's, against
4.69 and 11.35 mW in release 1.0 and 4.73 and 10.02 mW in T48 and P40.

Release build
-------------

From a clean clone of commit 222eb57 with an empty build folder, ``make
signoff SIGNOFF_JOBS=8`` took 7,089 s, beside a CI trial and a sign-off
run of the same layouts in the working copy for part of it:

::

    SIGNOFF PASS lbr_partition: 27 passed
    SIGNOFF PASS nyeri_lbr: 28 passed
    signoff: every level and check passed

=============================  ==================  ==================
Figure                         P43                 T55
=============================  ==================  ==================
setup, func, SS                +9.8 ps             +12.1 ps
hold, func, FF                 +7.1 ps             +7.2 ps
setup, shift, SS               +37.0 ps            +42.6 ps
timed endpoints                100,098             41,510
mean register arrival, SS      291.1 ps            458.4 ps
clock spread, SS               26.5 ps             23.4 ps core, 18.2 ps fabric
hold buffers                   5,888               3,425
placed cells                   79,532              27,040
SLVT share                     5.04%               9.13%
clock-network power            10.22 mW            4.29 mW
power on the workload          75.56 mW            356.48 mW whole
=============================  ==================  ==================

The partition and the top of that build are P43 and T55 bit for bit (the
ECO and final databases of the working copy's build compare equal).
