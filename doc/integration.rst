Integration notes
=================

trg is handed to chip integration as a hard block with its GDS, LEF, Liberty
timing model, netlist, SPEF and constraints. These notes give what the chip
must provide around it and how you use its views. Port and register
behaviour is in Interface, and the budgets behind the figures below are
derived in Specification. Every figure names its run. Figures that name
run 46 describe release 1.3, the delivered views. Run 46 is ``make
signoff`` from a clean clone of commit bee82fa at the flow's 8 threads,
judged against the record of run 45, whose every stage output it equals.
Its sign-off ended in ``SIGNOFF OPEN``, with only the crossings item of
``core_rst_n`` open (see Resets). Figures that name run 38 or run 40
describe release 1.1 and were not measured again, and the comparison of
release 1.0's rebuilds, at the end, keeps the runs of release 1.0.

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
pins within ±0.15 ns at every corner, with the divider's clock-to-output and
the difference between the two chip trees included. Either phase of the
divider may be used, but the divider must not skip or add an edge while
either domain is out of reset.

Inside the block the ``axi_clk`` tree is delayed by a chain of one
``sg13g2_dlygate4sd3_1`` and two ``sg13g2_buf_4`` (run 46), sized at the
clock tree stage from the gap at the slow and fast corners, so that its mean
insertion delay matches ``core_clk``'s. On the final database ``axi_clk``
arrives on average 0.005 ns before ``core_clk`` at the slow corner, 0.020 ns
before at the typical and 0.020 ns before at the fast corner (run 46),
within the specification's 0.07 ns. Sign-off times the remaining difference
together with the window. ``make crossing_hold`` lists hold on every path
between the two clocks with the window and sign-off's SPEF, 44 endpoints
from ``core_clk`` to ``axi_clk`` and 781 in the other direction, and the
worst is +0.098 ns at the fast corner (run 46).

.. list-table:: ``axi_clk`` phase at the block's pins
   :header-rows: 1

   * - Corner
     - Allowed pin skew, ``axi_clk`` against ``core_clk``
     - Mean insertion delay, ``core_clk`` (ns)
     - Mean insertion delay, ``axi_clk`` (ns)
     - Run
   * - slow (1.08 V, 125 C)
     - ±0.15 ns
     - 1.553
     - 1.548
     - run 46
   * - typical (1.20 V, 25 C)
     - ±0.15 ns
     - 0.988
     - 0.969
     - run 46
   * - fast (1.32 V, -40 C)
     - ±0.15 ns
     - 0.672
     - 0.652
     - run 46

The insertion delays and skews come from ``make clock_skew`` on the final
database with sign-off's SPEF of the corner, over every register and SRAM
clock pin of the clock, at all three corners. The script's means agree
with sign-off's mean clock arrivals to 1 ps.

.. list-table:: Clock insertion delay and skew on the final database, run 46
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay (ns)
     - Insertion delay range (ns)
     - Skew (ns)
   * - ``core_clk``
     - slow
     - 1.553
     - 1.363 to 1.743
     - 0.380
   * - ``core_clk``
     - typical
     - 0.988
     - 0.863 to 1.124
     - 0.261
   * - ``core_clk``
     - fast
     - 0.672
     - 0.587 to 0.772
     - 0.185
   * - ``axi_clk``
     - slow
     - 1.548
     - 1.536 to 1.560
     - 0.023
   * - ``axi_clk``
     - typical
     - 0.969
     - 0.960 to 0.978
     - 0.018
   * - ``axi_clk``
     - fast
     - 0.652
     - 0.645 to 0.660
     - 0.015
   * - ``trace_clk``
     - slow
     - 1.881
     - 1.715 to 1.950
     - 0.235
   * - ``trace_clk``
     - typical
     - 1.171
     - 1.074 to 1.216
     - 0.142
   * - ``trace_clk``
     - fast
     - 0.779
     - 0.721 to 0.808
     - 0.088

``core_clk``'s skew at the slow corner, 0.380 ns, is above the target of
0.35 ns (Specification, Clock trees), and that target is listed as open.
The latest pins are eight ``slot_length`` registers behind one clock gate,
at 1.743 ns, and the earliest are the receive port registers of lane 0, at
1.363 ns. Sign-off timing holds at every corner with this skew (setup
+0.317 ns at the slow corner, hold +0.079 ns at the fast corner, run 46).

Sign-off's largest skew between the port registers of one clock, at the
slow corner in ``func``, is 0.190 ns for ``core_clk`` over 160 port
registers, 0.012 ns for ``axi_clk`` over 92 and 0.096 ns for ``trace_clk``
over 258. In ``shift`` it is 0.166 ns for ``trace_clk``, whose two port
registers there are the ends of chain 9 (run 46).

Most of the planned ``core_clk`` tree's growth in skew comes after global
routing. The table gives its skew at the clock tree stage (placement
parasitics), at global routing (global-route parasitics) and on the final
database (sign-off's SPEF).

.. list-table:: ``core_clk`` skew by stage, run 46
   :header-rows: 1

   * - Stage
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clock tree
     - 0.229
     - 0.146
     - 0.090
   * - global routing
     - 0.317
     - 0.220
     - 0.153
   * - final database
     - 0.380
     - 0.261
     - 0.185

At the slow corner the skew grows by 0.088 ns from the tree to global
routing and by 0.063 ns from global routing to the final database, the
clock ECO stage included, while the mean insertion delay moves from 1.553
to 1.627 and back to 1.553 ns.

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

Each pin is sampled by exactly one flip-flop, the first stage of its
synchronizer. The first stage of the core synchronizer also feeds the AXI
slave's stage on ``axi_clk``, which gates the AXI ready outputs, so both
views of a core reset come from one sample of the pin. That flop takes the
first stage at least one ``core_clk`` period after it, the same resolution
time as the second stage's. A clock-domain crossing check that allows a
first stage only one load reports this flop. The block's sign-off reports
it too, as listed in the README's open items.

The resets can be asserted and released alone and in any order, and none
needs another to be asserted with it. At power-up, assert all three with
their clocks running, and release them in any order. The table gives what
each reset alone does. Interface, Resets gives the port behaviour in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - Clears the core registers, so profiles and conditions are disabled
       and the sequencer is disarmed. Bank contents are kept. Receive
       symbols are ignored and transmit lanes send D21.5. The AXI ready
       outputs are low in every ``axi_clk`` cycle that starts with the core
       domain in reset, and a transfer offered then waits until the reset
       ends. A transfer already accepted is answered with SLVERR
   * - ``axi_rst_n``
     - Clears the AXI slave. A transaction in progress gets no response,
       and the core domain drops it. The ready outputs stay low until the
       reset has ended and the core side has dropped the transaction.
       Replies and the core registers are not affected
   * - ``trace_rst_n``
     - Clears both capture stages, so ``cap_out_valid`` and
       ``cap_out_data`` are 0

With ``test_mode`` at 1 the synchronizers are bypassed and each pin resets
its domain directly (see Scan).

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

Pins
----

The die is 2,208.96 by 1,383.48 um. Positions are pin centres in um from the
die's south-west corner, read from the final DEF of run 38, which gives the
same figures as run 26's. Pins of one row alternate between the two layers
given.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pitch
     - Position
   * - South
     - ``rx_symbol[79:0]``
     - Metal2, Metal4
     - 3.84 um
     - lane *k*'s ten bits centred on the *k*-th eighth of the core, lane 0
       at the west; x from 123.84 to 2,084.64
   * - South
     - ``scan_in[9:0]``, ``scan_out[9:0]``, ``test_mode``, ``scan_en``,
       ``core_rst_n``, ``axi_rst_n``, ``trace_rst_n``, ``core_clk``,
       ``axi_clk``, ``s_axi_*``, in that order from the west
     - Metal2, Metal4
     - 1.44 um
     - x from 999.36 to 1,209.60, between lanes 3 and 4 (``core_clk`` at
       1,035.36 on Metal4, ``axi_clk`` at 1,036.80 on Metal2)
   * - North
     - ``tx_symbol[79:0]``
     - Metal2, Metal4
     - 3.84 um
     - above the gaps between the SRAM columns, lanes 0 to 2 at the western
       gap, 3 and 4 at the middle one, 5 to 7 at the eastern one; x from
       453.60 to 1,754.88
   * - West
     - ``cap_in_data[127:0]``, ``trace_clk``, ``cap_in_valid``
     - Metal3, Metal5
     - 2.52 um
     - y from 484.26 to 809.34, below the SRAM rows (``trace_clk`` at 645.54
       on Metal3, between ``cap_in_data[63]`` and ``cap_in_data[64]``)
   * - East
     - ``cap_out_data[127:0]``, ``cap_out_valid``
     - Metal3, Metal5
     - 2.52 um
     - y from 485.52 to 808.08
   * - Over the core
     - ``VDD``, ``VSS``
     - TopMetal1
     - 100 um for each net
     - straps north to south over the full height (see Power)

The LEF gives every pin's exact shape. Signals inside the block are routed
on Metal2 to TopMetal1, and Metal1 holds only the cells' pins and rails. The
LEF obstructs Metal1 to TopMetal1 over the whole block, so chip signals may
cross it on TopMetal2 only, between the chip's supply straps.

Power
-----

The block has one supply, VDD and VSS, and the SRAMs' ``VDD!`` and
``VDDARRAY!`` are both on VDD inside it. Its supply pins are 2.2 um
TopMetal1 straps that run north to south over the full height of the core,
in VDD and VSS pairs at a 100 um pitch for each net. The block has no ring.

The chip grid joins the block on TopMetal2. Its straps must run west to east
over the block at a pitch of 100 um for each net, VDD from 25 um and VSS
from 75 um above the die's south edge (14 straps of each net), with a
TopVia2 array at every crossing with a TopMetal1 strap of the same net. The
block's 22 TopMetal1 straps of each net lie at x = 30.04 to 2,130.04 um for
VDD and 23.84 to 2,123.84 um for VSS, which gives 308 feed points for each
net. The block's drop analysis is fed at exactly these points. If the chip
grid cannot meet them, the block's drop must be analysed again with the
chip's points.

Of the 3% static drop allowed on each rail, 1% is the block's, from the feed
points to its cells, and 2% is the chip's, from the pads to the feed points,
at the block's current. The drop and the current density are judged at the
slow corner. The TopMetal1 straps carry only the block's own current and must
not be used to feed anything else.

The block's power comes from its sustained ``workload`` run, with all eight
lanes receiving and replying, and the supply current is that power over the
corner's supply voltage. Sign-off measures it at the slow corner, and
``make supply_current`` at each corner with the same activity, on the final
database with sign-off's SPEF of the corner. The two agree within 0.2% at
the slow corner.

.. list-table:: Power and supply current, run 46
   :header-rows: 1

   * - Corner
     - Power (mW)
     - Supply current (mA)
     - Source
   * - slow (1.08 V, 125 C)
     - 33.62
     - 31.13
     - sign-off's power check (``make supply_current``: 33.59 mW, 31.10 mA)
   * - typical (1.20 V, 25 C)
     - 40.90
     - 34.08
     - ``make supply_current``, for information
   * - fast (1.32 V, -40 C)
     - 49.57
     - 37.55
     - ``make supply_current``, for information

.. list-table:: Drop and current density at the slow corner, run 46
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Static drop, VDD
     - 1% for the block (3% in all)
     - 0.15% (1.64 mV)
   * - Static drop, VSS
     - 1% for the block (3% in all)
     - 0.24% (2.59 mV)
   * - Current density, worst segment
     - the kit's DC limits
     - 28.3% of the limit (a Metal1 rail on VSS)

The drop is sign-off's, and the current density comes from
``make current_density`` on the currents of sign-off's drop analysis.

Decap and antennas
------------------

The block holds 500 pF of the kit's decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``), placed before detailed routing where the block's drop is
highest (14,908 cells in run 38). The drop analysis is static, so the
decap's effect on dynamic droop was not analysed.

Every data input that the logic reads (293 in run 38) has an
``sg13g2_antennanp`` diode on its net inside the block, beside the input's
port buffer, so that the chip's wire to the pin cannot charge that buffer's
gate beyond the kit's antenna ratio. The three clock inputs (``core_clk``,
``axi_clk`` and ``trace_clk``) have no diode, because the clock tree starts
on their nets. If your wire to one of them needs protection, the diode is
yours to add. Ten inputs that the logic leaves unread (the low address bits
of the AXI4-Lite slave and the like) reach no gate and have no diode.

Each signal pin of the LEF carries the antenna figures of the block's side of
its net, which your antenna check adds to your own wire: the gate area that
the pin drives (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``), the
diffusion area of its driver or diode (``ANTENNADIFFAREA``), and the block's
routed wire on each layer (``ANTENNAPARTIALMETALAREA``). Inside the block
the flow repairs cumulative antenna ratios to 10% under the kit's limits. A
stricter copy of the kit's antenna deck, which does not count a driver joined
only through a higher metal, marks no gate in the GDS of run 46 (31 rule
categories, no marker), as in runs 26, 28 and 38.

Scan
----

Scan is full, with ten chains stitched by the flow. Each chain holds the
flip-flops of one clock domain, so none has a lock-up latch, and a chip that
joins chains of different clocks must add one between them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input and output
     - Clock
     - Flops
     - Run
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 796 each, 797 in chain 3 and 789 in chain 7
     - run 46
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``axi_clk``
     - 96
     - run 46
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``trace_clk``
     - 260
     - run 46

Shift runs at 20 MHz on all three clocks with ``test_mode`` and ``scan_en``
at 1, and the clock gates pass the clock while ``scan_en`` is 1. Hold the
three reset pins high while shifting, because with ``test_mode`` at 1 each
pin reaches its domain's flops directly. The scan shift simulation passes
every chain of the final netlist with zeros and ones through every
synchronizer flop (run 46).

Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is timed by neither
the ``func`` nor the ``shift`` constraints. In capture the reset pins drive
the flops' resets through the synchronizers' bypass, untimed, and the clock
gates follow their functional enables. For a safe capture, you must:

* hold ``core_rst_n``, ``axi_rst_n`` and ``trace_rst_n`` high from the start
  of shift to the end of capture, unless a pattern tests the reset itself,
* pulse the capture clocks at the shift rate (50 ns) or slower,
* pulse ``core_clk`` and ``axi_clk`` together with the functional phase
  (each ``axi_clk`` edge on a ``core_clk`` edge), or capture one of the two
  domains alone with the other's clock held, because the paths between them
  are timed only with that phase,
* capture ``trace_clk`` in any relation to the others, since no path joins
  it to them.

The SRAMs are not on a chain and their BIST pins are tied off inside the
block, so the banks are tested through their AXI window.

Capture bus
-----------

``cap_in_data`` and ``cap_in_valid`` reach ``cap_out_data`` and
``cap_out_valid`` after exactly two ``trace_clk`` edges, through one register
near each edge, and the bus has no path to the rest of the block. The chip
routes the bus from the acquisition block to the west band and from the east
band to the trace memory controller.

Using the views
---------------

``make views`` writes the hand-off views from the final database, and
``make check_views`` compares each with that database (the LEF with the GDS,
the Liberty models timed against the database with each corner's SPEF, the
netlist's instances, and the SDC of each mode against the committed
constraints).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - Layout
     - ``trg.gds``
     - chip assembly, DRC and LVS
   * - Abstract
     - ``trg.lef``
     - placement and routing at the chip, with the pins, obstructions and
       antenna figures
   * - Timing model
     - ``trg_slow.lib``, ``trg_typ.lib``, ``trg_fast.lib``
     - chip timing at each corner, one model a corner
   * - Constraints
     - ``trg_func.sdc``, ``trg_shift.sdc``
     - the block's clocks, port budgets and exceptions in each mode
   * - Netlist
     - ``trg.v``
     - flat timing, simulation and LVS
   * - Parasitics
     - ``trg_slow.spef``, ``trg_typ.spef``, ``trg_fast.spef``
     - flat timing with the netlist, one a corner

Load one Liberty model per corner in its own timing session, the slow model
with the slow corner's libraries and the fast with the fast. The models time
the ports against the clock pins, with the block's clock insertion delay
inside the arcs. They carry no arc for the block's internal paths, so the
``axi_clk`` window above is a condition that you meet and check at your
clock pins, not one that the model checks. For flat timing, read the
netlist with the SPEF of the corner and the block's SDC of the mode, which
name only ports and leaf pins. The views of run 46 pass the check. Their
Liberty models agree with the database within 0.07 ps on the 36 arcs
compared at each corner, and the netlist holds the database's 67,033
instances, its fill aside, with the decap cells kept for LVS.

Rebuilding the block
--------------------

A rebuild from a release commit runs at the flow's pinned 8 threads, and
``make signoff`` writes ``build/trg/run_manifest.txt`` with the hash of each
stage's output and the tools and host that made it. Compare it with the
release run's manifest, which its run record carries, before you use a
rebuild's figures.

Release 1.0 (765dbf8) does not repeat across hosts. Its floorplan ordered
the port registers that share a pin by their handles, which are memory
addresses, so the host's allocator set their rows. Its release run (run 29)
and run 28 were made on a machine whose allocator put them in one order,
and the same commit built with malloc on transparent huge pages
(``GLIBC_TUNABLES=glibc.malloc.hugetlb=1``) repeats run 28 byte for byte.
Runs 30 and 31, on two other machines of the same kind, put them in
another, and from the floorplan on every stage differs from run 28 while
the two rebuilds agree byte for byte. The rebuild's figures of release 1.0
move as follows, and sign-off's record check then fails on the excepted
endpoints and the wire length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (release)
     - Runs 30 and 31 (rebuild)
   * - Setup WNS after placement
     - +0.640 ns
     - +0.618 ns
   * - Setup WNS after the clock tree
     - +0.362 ns
     - +0.444 ns
   * - Setup WNS after global routing
     - +0.387 ns
     - +0.490 ns
   * - Setup at sign-off
     - +0.076 ns
     - +0.234 ns
   * - Hold at sign-off (fast)
     - +0.058 ns
     - +0.096 ns
   * - Placed cells
     - 46,886
     - 46,962
   * - Power at the slow corner
     - 41.59 mW
     - 41.23 mW
   * - ``core_clk`` skew at the slow corner
     - 0.740 ns
     - 0.782 ns
   * - Wire length
     - 5.0786e6 um
     - 5.1892e6 um
   * - Excepted endpoints
     - 13,264
     - 13,282

From flow library 1.1 on the floorplan orders those registers by instance
name, and a 4-thread build gave the same databases through global routing
with the default allocator and with malloc on transparent huge pages.

Run 38, release 1.1's first release run, repeated run 37 byte for byte on the
same machine. It built commit 077fc8d with the same tools and kit, and every
one of its 29 stage outputs, from the technology file to the views, equals
run 37's (the GDS and SPEF files compared without their dates). Run 37 built
177e63c, whose flow, RTL and sign-off configuration 077fc8d keeps. Run 37's
manifest is ``runs/37_manifest.txt``, and run 38's is
``runs/38_manifest.txt``, which differs from it only in the build
folder, the commit and the dated hashes of the GDS and SPEF files.

Run 40, release 1.1's release run, repeated run 38 on another machine of
the same kind, the one that replaced run 38's. It built commit 230f9b6,
whose flow, RTL and sign-off configuration are 077fc8d's, and every stage
output again equals run 38's, the GDS and SPEF without their dates
(``runs/40_manifest.txt``). Release 1.0's flow did not repeat across
machines, and release 1.1's does.

Run 46, release 1.3's release run, repeated run 45, from which ``make
record`` wrote release 1.3's record. It built commit bee82fa from a clean
clone at the flow's 8 threads, and every stage output equals run 45's, the
GDS and SPEF without their dates (``runs/45_manifest.txt`` and
``runs/46_manifest.txt``). A metal-only ECO on release 1.3 starts from a
rebuild that equals these manifests.

Metal-only ECOs
---------------

From release 1.2 on the block carries 121 clusters of spare cells in its
base layers (Spare cells in the specification). A functional fix after
tape-out uses them in the metal layers alone, and sign-off's ``frozen``
check with ``base_layers`` kept judges it.

Start from a rebuild. Build the release commit with ``make gds`` at the
flow's 8 threads and compare its ``run_manifest.txt`` (``make manifest``)
with the release run's manifest in ``runs/``, stage by stage, the GDS and
SPEF without their dates. The ``frozen`` check compares the ECO with that
rebuild, not with the released masks, so an ECO on a rebuild that differs
from the release would change masks that were never checked. Stop if any
stage output differs.

Pick the spares near the change. Every spare is named
``spare_NNN_KIND``, where ``NNN`` is the cluster and ``KIND`` is one of
``nand2``, ``nor2``, ``inv``, ``aoi21``, ``xnor2``, ``mux2``, ``buf``,
``delay``, ``diode`` and ``flop``. The cluster's ties are ``spare_NNN_tie0``
and ``spare_NNN_tie1``, on nets ``spare_NNN_tie0_net`` and
``spare_NNN_tie1_net``. Every row lies within 100 um of a cluster's centre,
so the nearest cluster is found from the final DEF by the cells'
locations.

Free a spare's inputs before you use them. Each input is held low through
its cluster's tie net, so an ECO disconnects the input from the tie net and
connects it to the new net. The gates and ties are marked don't-touch in the
database: clear the mark on the cells you change, in the ECO script, and
leave it on the rest. The outputs of the spare gates and the diode's pin are
open. A spare flop is already clocked from the ``core_clk`` tree, reset by
the core reset, enabled by ``scan_en`` and stitched into a ``core_clk``
chain. Only its ``D`` is tied, so a new state bit needs ``D`` and ``Q``
rewired, and the chain stays whole. A delay cell or a diode can be used for a
hold or antenna repair of the ECO's own nets.

Route only the touched nets (``global_route -start_incremental``,
``odb::dbWire_destroy`` on each touched net, ``global_route
-end_incremental``, ``detailed_route``), then run sign-off with a
configuration of its own that holds a ``[frozen]`` table against the rebuilt
final database, keeping ``base_layers``, ``pins`` and ``outline``, with the
same limits. The router may move other wires but never a cell. ``make
spare_cells`` then reports the spares used as changed, which is expected,
and every spare left must still pass.
