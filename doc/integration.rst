Integration notes
=================

trg is handed to chip integration as a hard block with its GDS, LEF, Liberty
timing model, netlist, SPEF and constraints. These notes give what the chip
must provide around it. Port and register behaviour is in Interface, and the
budgets behind the figures below are derived in Specification.

Clocks
------

``core_clk`` runs at 8.533 ns (117.1875 MHz), and ``axi_clk`` at 17.066 ns
is ``core_clk`` divided by two in the chip. ``trace_clk`` runs at 10.0 ns,
asynchronous to both, and no path inside the block joins it to them.

The block times its paths between ``core_clk`` and ``axi_clk`` as
synchronous, with the rising edges of ``axi_clk`` at the block's pins within
±0.15 ns of every other rising edge of ``core_clk``. Its constraints give
``axi_clk`` that window as early and late source latency. The Liberty model
has no arcs for these internal paths, so chip timing cannot see them, and the
window is the allowed pin skew. You must hold the skew between the two clock
pins within ±0.15 ns at both corners, with the divider's clock-to-output and
the difference between the two chip trees included. Either phase of the
divider may be used, but the divider must not skip or add an edge while
either domain is out of reset.

The AXI4-Lite ports are timed against ``axi_clk`` at the block's pin. The
outside share of each period is 7.7 ns on AXI4-Lite, 3.4 ns on the receive
and transmit lanes and 5.0 ns on the capture bus, and the block's side is
budgeted from the mean clock arrival at its port registers. In ``shift`` the
tester drives all three clock ports at 50 ns (20 MHz).

Resets
------

``core_rst_n``, ``axi_rst_n`` and ``trace_rst_n`` are asynchronous and active
low. Inside the block each passes through two flip-flops on its own clock, in
assertion as well as release. The domain enters reset two edges after its
pin falls and leaves it two edges after the pin rises. Its clock must
therefore run while the pin is low, and the pin must stay low for at least
three cycles of that clock, so that both flops see the reset whatever the
first one resolves to. Until a domain's clock has run with its reset low, the
state of that domain is undefined.

The resets can be asserted and released alone and in any order. Interface,
Resets gives their port behaviour in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the core registers and disarms the sequencer. Bank contents are
       kept. Receive symbols are ignored, transmit lanes send D21.5, the AXI
       ready outputs are low, and a request already accepted is answered
       with SLVERR
   * - ``axi_rst_n``
     - Clears the AXI slave. A transaction in progress gets no response, and
       the ready outputs stay low until the core side has dropped it.
       Replies and the core registers are not affected
   * - ``trace_rst_n``
     - Clears both capture stages, so ``cap_out_valid`` is low

With ``test_mode`` at 1 the synchronizers are bypassed and each pin resets
its domain directly. Hold the reset pins high while shifting.

Transmit lanes after a core reset
---------------------------------

While the core domain is in reset every transmit lane sends D21.5, which is
neutral in both disparities, so the far end's running disparity does not
move. When the reset ends the encoder restarts at RD- and sends K28.5 until
the next reply. If the far end's running disparity was positive, it counts
one disparity error at the first symbol after the reset, and none after it.
A frame that was on the line when the reset asserted is cut off without EOF.
A link monitor in the chip should therefore allow one disparity error and one
unterminated frame per core reset on each transmit lane.

Pin map
-------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - South
     - ``rx_symbol[79:0]``
     - lane *k*'s ten bits centred on the *k*-th eighth of the edge, lane 0
       at the west
   * - South
     - ``s_axi_*``, ``core_clk``, ``axi_clk``, ``core_rst_n``,
       ``axi_rst_n``, ``trace_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[9:0]``, ``scan_out[9:0]``
     - middle of the edge, between lanes 3 and 4
   * - North
     - ``tx_symbol[79:0]``
     - above the gaps between the SRAM columns, lanes 0 to 2 at the western
       gap, 3 and 4 at the middle one, 5 to 7 at the eastern one
   * - West
     - ``cap_in_data[127:0]``, ``cap_in_valid``, ``trace_clk``
     - a band of at least 310 um below the SRAM rows, from 36% to 59.5% of
       the height on the projected outline
   * - East
     - ``cap_out_data[127:0]``, ``cap_out_valid``
     - the same band as on the west edge

The exact positions and layers of the pins are in the LEF. Signals inside the
block use Metal1 to TopMetal1, where they run between the supply straps. The
LEF obstructs Metal1 to TopMetal1 over the whole block, so chip signals may
cross it on TopMetal2 only, between the supply straps.

Antennas
--------

Every data input that the logic reads has an ``sg13g2_antennanp`` diode on
its net inside the block, beside the input's port buffer, so that the chip's
wire to the pin cannot charge that buffer's gate beyond the kit's antenna
ratio. The three clock inputs have none, because the clock tree starts on
their nets: their protection, if the chip's wire to them needs it, is the
chip's. Ten inputs that the logic leaves unread (the low address bits of the
AXI4-Lite slave and the like) reach no gate and have no diode.

Each signal pin of the LEF carries the antenna figures of the block's side of
its net, which the chip's antenna check adds to its own wire: the gate area
that the pin drives (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``), the
diffusion area of its driver or diode (``ANTENNADIFFAREA``), and the block's
routed wire on each layer (``ANTENNAPARTIALMETALAREA``). OpenROAD's abstract
writer gives none of these; the flow adds them from the final database.

Inside the block the flow repairs cumulative antenna ratios to 10% under the
kit's limits. A copy of the kit's antenna deck that does not count a driver
joined only through a higher metal marked no gate in the GDS of run 25.

Power
-----

The block has one supply, VDD and VSS, and the SRAMs' ``VDD!`` and
``VDDARRAY!`` are both on VDD inside it. Its supply pins are the TopMetal1
straps that run north to south over the full height of the core in VDD and
VSS pairs. The block has no ring.

The chip grid joins the block on TopMetal2. Its straps must run west to east
over the block at a pitch of at most 100 um for each net, with a TopVia2
array at every crossing with a TopMetal1 strap of the same net. The block's
drop analysis is fed at exactly these crossings. Of the 3% static drop
allowed on each rail, 1% is the block's, from the crossings to its cells, and
2% is the chip's, from the pads to the crossings, at the block's current. The
block's current comes from the sign-off power figure of its ``workload`` run:
47.54 mW at the typical corner (1.20 V, 25 C) in run 25, about 39.6 mA, with
all eight lanes receiving and replying. The TopMetal1 straps carry only the block's own
current and must not be used to feed anything else.

Scan
----

Scan is full, with ten chains stitched by the flow. Chains 0 to 7 run from
``scan_in[7:0]`` to ``scan_out[7:0]`` on ``core_clk``, chain 8 on ``axi_clk``
and chain 9 on ``trace_clk``. Each chain holds the flip-flops of one clock
domain, so none has a lock-up latch, and a chip that joins chains of different
clocks must add one between them. Shift runs at 20 MHz on all three clocks
with ``test_mode`` and ``scan_en`` at 1. The clock gates pass the clock while
``scan_en`` is 1. The chain lengths are in the flow's scan report, handed over
with the netlist. The SRAMs are not on a chain and their BIST pins are tied
off inside the block, so the banks are tested through their AXI window.

Capture bus
-----------

``cap_in_data`` and ``cap_in_valid`` reach ``cap_out_data`` and
``cap_out_valid`` after exactly two ``trace_clk`` edges, through one register
near each edge, and the bus has no path to the rest of the block. The chip
routes the bus from the acquisition block to the west band and from the east
band to the trace memory controller.
