Nyeri-LBR integration notes
===========================

Nyeri-LBR is delivered as one hardened block, about 372 um square in ASAP7,
with four copies of the hardened partition ``lbr_partition`` inside it. The GPU
places eight blocks, one for each graphics cluster. The hand-off views are the
GDS, LEF, Liberty timing models, netlist, SPEF and SDC of the block, and the
LEF and timing models of the partition.

Clocks
------

============ ============================= ==========================================
Clock        Source                        Notes
============ ============================= ==========================================
``core_clk`` GPU core clock, 1.40 GHz      geometry port, setup ports, all core logic
``fab_clk``  memory fabric clock, 900 MHz  AHB-Lite slave and the pass-through bus;
                                           asynchronous to ``core_clk``
============ ============================= ==========================================

Both clock pins feed the block's own trees. The block's Liberty model gives
each clock's insertion delay at the pins, and the chip's trees balance to it.
Inside the block the core tree delivers the clock to each partition early by
the partition's insertion delay, so the port budgets count from the block's
mean register arrival. In scan shift both clocks run at 10 ns on their own
pins.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low and independent.
Each must be held low for at least 16 cycles of core_clk and 16 cycles of
fab_clk (17.8 ns at the nominal clocks), and both clocks must run during the
reset. They may be asserted and released in any order. A core reset alone
leaves the AHB bus and the pass-through bus working, and AHB transfers get
ERROR responses until the core has left reset. A fabric reset alone leaves
geometry traffic running. The block synchronizes both edges of each reset
itself.

AHB-Lite
--------

The slave decodes ``ahb_haddr[11:2]`` and ignores the upper bits, so the chip's
fabric decoder assigns each block a 4 KB region at a 4 KB aligned base and
drives ``ahb_hsel`` for it. Only 32-bit aligned accesses are valid. The
registers are in the interface specification, section Registers. Accesses
insert wait states while they cross to the core clock (at most 24 fab_clk
cycles). ``ahb_hburst`` and ``ahb_hprot`` are not used, and the block never
splits or retries a transfer.

Pass-through bus
----------------

The 576-bit memory-fabric return bus to the neighbouring texture cluster
enters on the north edge (``mfn_data``) and leaves on the south edge
(``mfs_data``) two fab_clk cycles later, through two register stages in the
middle of the block. Each side has a budget of 555 ps, so the neighbours must
launch and capture it in flops close to the block's edges. The bus is 0 while
the fabric domain is in reset and is not affected by a core reset.

Neighbours
----------

The block expects of its neighbours:

* The clip-and-cull unit raises ``geo_valid`` independently of ``geo_ready``
  and holds ``geo_valid`` and ``geo_data`` stable until the transfer.
  ``geo_ready`` comes from a flop. The port budget is 290 ps each way.
* Each setup unit may raise ``setN_ready`` before or after ``setN_valid``,
  including only after it sees ``setN_valid``, and may drop it at any time.
  ``setN_valid``, ``setN_layer`` and ``setN_data`` come from flops (through
  buffers in the east strip) and stay stable until the transfer. The budget is
  360 ps each way.
* The AHB master follows AHB-Lite and handles ERROR responses, which the block
  gives for invalid sizes and alignments, while the core is in reset, and once
  after a fabric reset.

No port accepts a transfer while the logic behind it is in reset.

Physical
--------

============================ ==============================================
Item                         Value
============================ ==============================================
outline                      square, about 372 um
pins                         west: core clock, core reset, geometry port,
                             scan; north: fabric clock and reset, AHB,
                             ``mfn_data``; east: setup ports; south:
                             ``mfs_data``
routing layers               M1 to M7 for signals, M8 and M9 power mesh
power                        bump array on M9 over the block
static IR drop               2% at the top level and 1% in the partitions,
                             3% in all; 2.5 mW assumed per SRAM macro
macros                       20 ``fakeram7_64x256`` (4 in the top, 4 in each
                             partition)
scan                         36 chains on ``scan_in``/``scan_out``, shift at
                             100 MHz with ``scan_en`` = ``test_mode`` = 1
                             and both reset pins held high
============================ ==============================================

The chip routes no signal over the block, because the block uses every layer
up to M9. The SRAM macro has only a typical-corner timing view, so the block's
timing and power figures that include SRAM paths are estimates.

Partition views
---------------

The partition is hardened once and placed four times. Its LEF abstract has
the link and configuration pins on the west edge with ``core_clk`` at the
middle, the setup port on the east edge and the power pins on its M6 straps,
and it blocks M1 to M6. Its timing models are made per corner (SS and FF) and
mode (func and shift) from the partition's own constraints, and give the
insertion delay that the top's tree uses. Flat timing across the levels
confirms the block's sign-off.
