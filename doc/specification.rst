Specification
=============

trg is the trigger sequencer and reply generator of the protocol analyzer
chip. It watches eight 8b/10b receive lanes, matches fields inside their
frames, steps an eight-level trigger sequencer over the matches and the lane
events, and answers on up to eight transmit lanes with frames held in eight
SRAM reply banks. A 128-bit capture bus crosses the block on its own clock.
The block is built flat, as one level named ``trg``, on IHP SG13G2 with the
kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAM, for a clock of 117.19 MHz.
What you see at the ports and registers is specified in Interface and is not
repeated here.

Data flow
---------

Data flows from south to north. Each receive lane delivers one symbol per
cycle at the south edge, where it is decoded, framed and checked. The decoded
byte stream of a lane is broadcast to the lane's C field comparators, and each
comparator keeps its partial match in its own flip-flops. This is the
character matcher of Hutchings, Franklin and Carver, "Assisting Network
Intrusion Detection with Reconfigurable Hardware" (section 4, Figure 1), with
a masked 32-bit field in place of a character. Section 4.5 of that document
pipelines its broadcast tree because one stream feeds every matcher of a large
rule set. Here a stream feeds only the C comparators of its own lane column,
so one register drives them. The wide broadcast in this block is the profile
set, which all lanes share. A profile write must reach every lane at one edge,
so that tree is buffered rather than pipelined.

The 8C hits and the 32 lane events converge on the trigger sequencer at the
centre. On a trigger the sequencer sends a start, a slot number and a length
to every lane in the level's lane mask, and each reply lane streams the slot
from its SRAM bank through a CRC generator and an 8b/10b encoder to its
transmit pins on the north edge. The host loads profiles, levels, slot
lengths and reply frames over the AXI4-Lite slave.

Units
-----

The block is built with C = 6 comparators per lane, the lowest value that
the requirement accepts. The table gives the plan's estimate, made at C = 8,
and the count of each unit at C = 6 from a synthesis of the frozen RTL with
its hierarchy kept (the kit's cells, ABC's default mapping, no buffers; see
the run 26 figures record).

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Plan, C = 8 (cells)
     - C = 6, synthesized (cells)
     - Flops at C = 6
   * - Receive lane
     - ``lane_rx`` with ``symbol_decoder``, ``frame_tracker``,
       ``crc32_check`` and the lane counters
     - 8 x 900
     - 6,388
     - 1,312
   * - Field matcher
     - ``field_matcher`` with C ``field_comparator``
     - 8 x 1,000
     - 6,560
     - 192
   * - Trigger sequencer
     - ``trigger_sequencer`` with ``condition_eval``, four
       ``event_counter`` and two ``interval_timer``
     - 6,500
     - 6,110
     - 311
   * - Reply lane
     - ``reply_lane`` with ``reply_streamer``, ``crc32_gen``,
       ``symbol_encoder`` and ``reply_ram``
     - 8 x 550
     - 4,760
     - 1,176
   * - Host interface
     - ``axi_slave`` on ``axi_clk``, and ``register_file`` on ``core_clk``
       with the profile registers, the condition masks and the slot length
       table
     - 3,200
     - 8,069 (register file 7,772)
     - 3,341 (register file 3,248)
   * - Capture pipeline
     - ``capture_pipe``
     - 300
     - 258
     - 258
   * - Total, with the reset synchronizers
     -
     - 29,600
     - 32,154
     - 6,596

C sets the number of profiles, of comparators (8C) and of sequencer sources
(8C + 38). The sources are the 8C comparator hits, the 32 lane events, the
four counter flags and the two timer flags, which is 86 at C = 6 (102 at the
plan's C = 8). One step of C costs about 1,500 to 1,900 cells, for eight
comparators, a profile of 75 register bits, and eight more sources in each of
the sixteen condition masks, which sit in the register file.

Cells are counted as sign-off counts them, without buffers and tie cells.
The first estimate was about 32,000 placed cells: 29,600 at synthesis at
C = 8, and at least 3,700 that the flow adds (about 560 port buffers, 760
clock buffers, 632 ties on the SRAMs' BIST and ``A_DLY`` pins, 352 hold
buffers at the SRAM inputs, 512 ties on the reset pins of flops without
reset and about 900 repeaters on the profile and source nets). It was low
because it gave the whole host interface 3,200 cells, while the register
file alone holds 3,248 flops at C = 6, one for each bit of the register map,
with their read multiplexers and byte clock gates. The flow's own synthesis
is flat and maps for delay, and gives 37,611 cells without buffers or
macros, against 32,154 for the hierarchical count above. The corrected
estimate is therefore 38,000 cells at C = 6, and the sign-off configuration
plans that size. Sign-off counts 37,609 (run 26). The placed database, with
buffers and ties, holds 47,241 cells (runs 24 to 26), of which 7,608 are
buffers. No C in the range brings the count near 32,000, so C is 6.

The register file's flops are clocked through one ``clock_gate`` for each
written byte, which removes the enable multiplexer of every bit, and its
read data is registered for each address region. The register selects and
byte writes are decoded from the request address and registered together
with the staged request, so the enable of every gate is one AND of two
flops.

Pipeline
--------

Every lane runs the same pipeline, one register per stage, and no stage
stalls. The table follows the last byte of a matched field, which is on
``rx_symbol`` in cycle *t*, to the first reply symbol. Each row gives the
register that holds the value during that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register and contents
     - Placed in
   * - *t* + 1
     - receive port register (the symbol)
     - lane column, within 100 um of its pins
   * - *t* + 2
     - decode (byte, control flag, code and disparity error)
     - lane column
   * - *t* + 3
     - frame, index and CRC (byte, 11-bit index, frame state)
     - lane column
   * - *t* + 4
     - compare (hits and lane events)
     - lane column
   * - *t* + 5
     - hit transport (the sequencer's sources)
     - beside the sequencer
   * - *t* + 6
     - sequencer step (level, trigger, lane mask, slot, length)
     - centre
   * - *t* + 7
     - trigger transport (start, slot and length of each lane)
     - reply channel, per lane
   * - *t* + 8
     - streamer state at SOF. The macro latched word 0's address at edge
       *t* + 8
     - reply channel
   * - *t* + 9
     - encoder (SOF) and streamer read register (word 0)
     - reply channel
   * - *t* + 10
     - transmit port register (SOF on ``tx_symbol``)
     - row A gap, within 100 um of its pin

Payload byte 0 follows in cycle *t* + 11. The address of word 0 is formed
combinationally from the trigger transport register, so the macro latches it
at the edge that starts the streamer's SOF cycle and byte 0 follows SOF with
no gap. The turnaround is therefore exactly 10 cycles on every lane, against
the requirement's bound of 14. The four spare cycles are not used. A
transport register added later would change the turnaround on every lane at
once, and that change goes through the same review as the plan.

The sequencer evaluates all sixteen conditions in parallel in every cycle from
the registered sources, and the current level selects its pair, so the level
register advances once per cycle. The counter and timer flags enter the source
vector straight from their own registers. Every hit and every lane event lasts
exactly one cycle, and a condition in mode "all" tests a single cycle. Two
fields at different offsets on one lane end on different bytes and never hit
together, so you match them in successive levels, with the first hit moving
the sequencer to a level that waits for the second. Counter and timer flags
are levels, held as Interface, Counters and Timers define them, so "all" can
combine a flag with a hit.

Each reply bank is one single-port 512x32 macro with eight slots of 64
words. A sending lane reads one word every fourth cycle, and the streamer has
priority at the port. ``A_DOUT`` feeds two capture registers with no logic in
front, one for the streamer and one for the host. Each loads only in the
cycle after its own read, through a ``clock_gate``, and the host copy holds
until the AXI side has taken it, so a host read never disturbs a reply in
flight. The ``reply_ram`` wrapper ties ``A_DLY`` to 1 and the BIST inputs
off.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 8.533 ns (117.1875 MHz)
     - master, the line rate over ten
   * - ``axi_clk``
     - 17.066 ns (58.59 MHz)
     - ``core_clk`` divided by two outside the block. Its rising edges
       coincide with every other ``core_clk`` rising edge at the block's
       pins within ±0.15 ns
   * - ``trace_clk``
     - 10.0 ns (100 MHz)
     - asynchronous to both, and no path joins it to them

Paths between ``core_clk`` and ``axi_clk`` are timed as synchronous. The
±0.15 ns window is given to ``axi_clk`` as early and late source latency in
the constraints, and Integration notes state it as the allowed pin skew. The
clock trees are balanced per clock, and these two also to each other.

There are two modes. In ``func`` the clocks run at the periods above with
``test_mode`` and ``scan_en`` at 0. In ``shift`` the tester drives all three
clock ports at 50 ns (20 MHz) with ``test_mode`` and ``scan_en`` at 1. Scan
is full, and every flip-flop, the capture pipeline included, is on a chain of
its own clock domain, so no lock-up latch is needed. There are eight chains
on ``core_clk``, one on ``axi_clk`` and one on ``trace_clk``, and no chain
ends on a synchronizer's first stage. The clock gates are the kit's
``sg13g2_slgcp_1`` with the test enable tied to ``scan_en``. Within one
clock there is no multicycle or false path.

Clock trees
~~~~~~~~~~~

The ``core_clk`` tree is built by the flow's own script to a fixed plan, and
the tree builder builds only the two small trees of ``axi_clk`` and
``trace_clk``. Release 1.0 left the whole ``core_clk`` tree to the tree
builder with a buffer every 70 um, and on run 28's clock-tree database the
average register saw 21 cells between the pin and its clock pin: 14.6 tree
buffers, 5.6 delay buffers that balance the gated branches against the free
ones, and for half of them a clock gate. Each cell costs 0.10 to 0.15 ns at
the slow corner, which gave 3.0 ns of insertion delay, and the tree held
2,690 buffers and 596 dummy loads. The plan below reaches every clock pin
through nine cells.

Topology
^^^^^^^^

The tree fits the floorplan rather than the square of an H-tree. The main
region, below row B's keep-out (3.78 to 837.02 um), holds about three
quarters of the clock pins, and the channel between the SRAM rows, with the
gaps of both rows, holds the rest and the eight ``A_CLK`` pins. The root
buffer stands at the ``core_clk`` pin at the south centre, and a trunk runs
north to the centre of the main region. From there an H-tree of three
levels feeds sixteen taps in the main region, and a spine runs north
through the middle gap of row B to the centre of the channel, where a bar
of three levels feeds eight taps along the channel. Every tap is reached
through six buffers.

.. list-table:: ``core_clk`` tree above the taps (x and y in um)
   :header-rows: 1

   * - Stage
     - Buffers
     - Place
     - Wire
   * - root
     - 1 ``sg13g2_buf_16``
     - at the pin, (1104.5, 12)
     - 408 um trunk, Metal4
   * - centre
     - 2 ``sg13g2_buf_16``
     - (1104.5, 420.4), one for the main bar, one for the spine
     - 1,101 um, Metal5, and 693 um, Metal4
   * - level 1
     - 2 + 1
     - main: x = 554.2 and 1654.8 at y = 420.4, channel: (1104.5, 1113.4)
     - 417 um, Metal4, and 1,101 um, Metal5
   * - level 2
     - 4 + 2
     - main: y = 212.1 and 628.7, channel: x = 554.2 and 1654.8
     - 550 um, Metal5
   * - level 3
     - 8 + 4
     - x = 279.0, 829.4, 1379.6 and 1930.0
     - 275 um, Metal5
   * - tap
     - 16 + 8
     - x = 141.4 to 2067.6 in steps of 275.2, at y = 212.1, 628.7 and 1113.4
     - up to about 550 um, to the branches of a region of 275 by 417 um
       (main) or 275 by 130 um (channel)

The positions are the centres of the regions that each stage serves, taken
from the core and the SRAM rows. Below each tap the script builds three
levels by recursive bisection of the clock pins of the tap's region, each
pin going to the nearest tap: leaf buffers (``sg13g2_buf_4``) over at most
eight registers within 60 um, twig buffers (``sg13g2_buf_8``) over at most
eight leaf drivers within 150 um, and branch buffers (``sg13g2_buf_16``)
over at most eight twig drivers within 300 um. A twig or branch with a
single load is an ``sg13g2_buf_4``, whose slower edge keeps sparse corners
from running early. A tap drives at most eight loads and is doubled at its
point where it needs more, and no net of the tree has more than eight
loads, the kit's fanout limit.

The clock nets route on Metal3 to Metal5, the layers that the specification
gives the clock. The trunk, the spine and the vertical bars take Metal4 and
the horizontal bars Metal5, the preferred directions, and the estimates
before routing take the clock's wire RC from those two layers. TopMetal1
would cut the bars' resistance by forty, but the wire's own delay is
already small, so it gains nothing for the detailed router's trouble with
clock nets among the TopMetal1 straps.

Buffer spacing
^^^^^^^^^^^^^^

Metal4 and Metal5 have 0.44 ohm/um and 0.174 to 0.176 fF/um in the kit's
extraction rules, 0.197 fF/um with the slow corner's scaling of 1.12. The
delay of a buffered wire per unit length is least at a buffer spacing of
sqrt(2 (t\ :sub:`0` + R\ :sub:`d` C\ :sub:`in`) / (r c)), with
t\ :sub:`0` about 0.12 ns and R\ :sub:`d` about 0.3 to 0.6 kohm for
``sg13g2_buf_16`` and ``sg13g2_buf_8`` at the slow corner, which is about
1.7 mm, and 0.27 ns/mm there. A buffer every 70 um instead costs 1.9 ns/mm.
The slew binds first: ``sg13g2_buf_16`` reaches 150 ps at about 330 fF,
about 1.5 mm of Metal4. The longest net of the plan is the 1.1 mm bar at the
centre, 250 fF with its loads, with 0.12 ns of slew and 0.02 ns of wire
delay (Elmore, 0.5 r c L\ :sup:`2`). Buffers therefore stand only at the
branch points, and no net needs a repeater. The nets of 300 to 550 um under
the taps are driven by ``sg13g2_buf_16``, whose drive resistance of about
0.3 kohm turns the extra capacitance of a routed detour into little delay.

Clock gates and their registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register file has 462 clock gates, 304 of them over a byte of eight
registers, and run 28's placement spread half of those bytes over more than
200 um and 160 of them over more than 300 um. A gate that drives such a
byte needs a buffered net of several hundred microns, and those nets grew
most from the clock tree to the routed database. Global placement
therefore gathers the registers of every gate around their median point,
two columns for a byte and about square for more (the read data gate's
166), with the gate beside them, before the placement is legalized and the
chains are stitched. Registers held at their pins stay, which leaves the
reply lanes' read register gates (32 registers each, at the SRAM pins)
where they are. The register file's words are written rarely, so their
wires grow by up to the byte's old spread, and placement repair takes that
up against the +0.60 ns margin.

In the tree a gate stands in for one buffer stage. Its ``sg13g2_slgcp_1``
takes about as long as an ``sg13g2_buf_8`` when it drives only a small
buffer beside it (0.16 against 0.15 ns at the slow corner), but 0.27 ns
and 200 ps of slew with eight registers on it, and 0.33 ns into an
``sg13g2_buf_16``. Each gate with more than one register therefore drives
one root buffer beside it (an ``sg13g2_buf_8`` where it drives the
registers, never an ``sg13g2_buf_16``, into which the read data gate took
0.34 ns), and the gate hangs on the level that its subtree's depth gives it, so that every
register has the same count of stages. A gate deeper than the tap's levels
hangs on the plan's net at its height. A gate with a
single register drives it directly from the leaf level, next to the
register. The driver of each gate's enable is placed beside the gate.

SRAM branch
^^^^^^^^^^^

Each ``A_CLK`` pin gets a leaf buffer of its own beside the pin in the
channel, and the two macros of a column hang on a chain of three
``sg13g2_buf_4`` from the channel's third level, so that a macro is four
stages below that level, as a register is. The eight pins then arrive
within a few picoseconds of each other and about 0.04 ns before the mean,
in the direction of the read path, which has about 1.0 ns to spare against
7 ns on the macro's input side.

Balance
^^^^^^^

Sparse regions have lighter levels and run early, and the taps' means
span 1.545 to 1.697 ns at the slow corner in run 33. The clock stage
therefore balances the tree after it is legalized: every tap more than
0.03 ns before the mean of all taps becomes an ``sg13g2_buf_8``, a gate
above the taps hangs one level higher while its registers arrive more than
0.1 ns late (the read data gate), and a gate's root that drives registers
is an ``sg13g2_buf_8``. On run 33's placement (run 36, 4 threads) this took
the slow skew from 0.306 to 0.261 ns at the tree and from 0.341 to 0.290 ns
at global routing, with setup +0.602 ns after the tree and +0.503 ns at
global routing.

Latency and skew budget
^^^^^^^^^^^^^^^^^^^^^^^

The stage delays come from the kit's Liberty at each corner, and the
latency is the mean of the early and late arrival, so the derates cancel.
The 5% derates do count on the part of a path's clocks below their common
point, about 0.1 ns of setup or hold margin for each nanosecond there, and
in the plan that part is at most four stages below a tap instead of about
fifteen. The loads below the taps are those that the bisection gives, as
measured on run 33's tree at the slow corner:

.. list-table:: ``core_clk`` stages, run 33's tree, slow corner
   :header-rows: 1

   * - Stage
     - Load, median and most (fF)
     - Delay, least to most (ns)
   * - root, centre, levels 1 to 3
     - 106 to 254
     - 0.14 to 0.19
   * - tap
     - 156, 232
     - 0.12 to 0.17
   * - branch
     - 82, 217
     - 0.10 to 0.18
   * - twig, or gate with its root beside it
     - 48, 103
     - 0.10 to 0.20 (gates 0.14 to 0.33)
   * - leaf, or a gate's root
     - 25, 52
     - 0.12 to 0.26

The mean comes to about 1.57, 1.00 and 0.68 ns at the slow, typical and
fast corners. The spread of the loads sets the skew, 0.31, 0.19 and
0.11 ns at the tree stage of run 33, of which the read data gate and the
sparse taps take about 0.1 ns at the slow corner. The balance above
removed 0.045 ns of it at the tree in run 36. From the tree to global routing the skew grew by
0.035 ns in run 33 against 0.096 ns with the old tree, and run 28's old
tree grew 0.25 ns up to the final database. With the growth from global
routing to the routed database assumed to be at most that from the tree to
global routing, the stage limits below leave the final skew within the
specification's 0.35 ns.

.. list-table:: Clock figures, limits and stage acceptance
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Global routing
     - Final database
   * - ``core_clk`` skew over every register and ``A_CLK`` pin, slow
     - at most 0.29 ns
     - at most 0.31 ns
     - at most 0.35 ns
   * - ``core_clk`` mean insertion delay, slow
     - at most 2.1 ns
     - at most 2.15 ns
     - at most 2.2 ns
   * - Typical and fast skew and mean, all three clocks
     - reported
     - reported
     - reported
   * - ``axi_clk`` mean against ``core_clk`` mean, every corner
     - within 0.07 ns
     - within 0.07 ns
     - within 0.07 ns
   * - Clock network power, workload activity, slow corner
     - reported
     - reported
     - at most 20 mW

The tree of run 33 holds 1,975 clock cells (gates included) and 6 dummy
loads in 42,952 um2, against 3,329 and 610 dummy loads in 104,916 um2 for
the old tree on the same placement. OpenSTA's clock group at the slow
corner with its default activity, a relative figure only, falls from 22.3
to 12.0 mW of 86.0 and 79.2 mW at global routing. Of run 28's 31.95 mW of
clock network at the workload's activity, the tree can remove the padding
and the upper levels, about 10 mW, while the 11.4 mW on the clock pins of
free-running registers stays with any tree. The limit of 20 mW on the final
database follows from that, and going further needs clock gating in the
RTL, which is a change for its own review. The final utilization falls by
about two points from run 28's 51.2%, inside 48% to 52%.

Release 1.1 as built
^^^^^^^^^^^^^^^^^^^^

Run 38, the first release run of release 1.1, whose figures run 40, the
release run, repeats exactly, measured the tree against these
limits with ``make clock_skew`` (estimates at the tree and at global
routing, sign-off's SPEF on the final database) and sign-off's power check.

.. list-table:: ``core_clk`` in run 38, slow corner
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Global routing
     - Final database
   * - Skew
     - 0.261 ns
     - 0.290 ns
     - 0.396 ns, over the limit
   * - Mean insertion delay
     - 1.561 ns
     - 1.625 ns
     - 1.559 ns
   * - ``axi_clk`` mean less ``core_clk`` mean
     - +0.053 ns
     - +0.025 ns
     - +0.092 ns, over the acceptance
   * - Clock network power, workload
     - not measured
     - not measured
     - 22.1 mW, over the limit

The stage limits held at the tree and at global routing, but the skew grew
by 0.106 ns after global routing, against the 0.035 ns that the budget
assumed. Once extracted, the mean fell by 0.07 ns while the latest gated
bytes stayed late. Nine of the 6,250 clock pins lie outside the best
window of 0.35 ns, the registers of one clock gate in the condition masks
and one more, whose ``sg13g2_slgcp_1`` takes 0.28 ns into its root buffer
where a twig buffer takes 0.12 ns. Every setup and hold path meets
sign-off with that skew, and the crossing paths between ``core_clk`` and
``axi_clk`` keep at least 0.189 ns of hold at the fast corner. The clock
network's 22.1 mW comes with the block's 32.02 mW, below the release
target of 37.10 mW.

``axi_clk`` and ``trace_clk``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``axi_clk`` clocks 96 registers beside its pin, and the tree builder gives
them 0.63, 0.39 and 0.27 ns at the slow, typical and fast corners. A delay
chain at the pin makes up the difference to ``core_clk``'s mean, so that the
±0.15 ns window at the pins is the only phase difference between the two
domains. The chain is sized from one stage of ``sg13g2_dlygate4sd3_1`` and
one of ``sg13g2_buf_4`` measured at the slow and fast corners, with the mix
that leaves the smaller error at both: one delay cell and two buffers in
run 33 and in release 1.1 (run 38). In run 38 the means were 0.05 ns
apart at the tree stage (slow), and 0.092, 0.031 and 0.007 ns apart at the
slow, typical and fast corners on the final database, where the chain is
sized from estimates that the extraction of ``core_clk``'s tree undercuts. ``trace_clk`` has no path to the other clocks, and its
260 registers in the two capture strips keep the tree builder's tree. The
buffer in front of any ``axi_clk`` or ``trace_clk`` clock pin over 0.18 ns
of slew at the slow corner becomes an ``sg13g2_buf_16`` at the tree stage.

Resets
~~~~~~

Each domain has its own active-low reset pin and its own ``reset_sync``. The
synchronizer is two flip-flops without asynchronous reset, so both the
assertion and the release of the domain's reset fall on edges of its own
clock, two edges after the pin changes. Every reset path inside a domain is
then timed, as recovery and removal at flops with an asynchronous reset pin
and as setup and hold at flops with a synchronous reset. With ``test_mode``
at 1 the wrapper passes the pin straight through, so shifting a 0 through its
flops never resets the domain.

Two groups of registers take the synchronized reset as a synchronous clear
and have no asynchronous reset pin:

* every register whose output reaches an SRAM input (``A_MEN``, ``A_WEN``,
  ``A_REN``, ``A_ADDR``, ``A_DIN``, ``A_BM``) through logic, the trigger
  transport register included,
* every register that launches a signal across the ``core_clk`` and
  ``axi_clk`` boundary, on both sides.

A core reset that arrives in the cycle of a bank write therefore acts at a
clock edge, never inside the macro's setup and hold window, and the word is
either written whole at its own address or not written. A reset of one domain
alone changes the crossing only at an edge of the launching clock, so every
change that reaches the other domain is a path that sign-off times with the
±0.15 ns window. Data registers that need no reset, such as the SRAM read
capture registers, have none, and every control register has one.

Each side of the crossing also sees the other domain's synchronized reset as a
timed signal. The AXI slave samples the core synchronizer's first stage on
``axi_clk`` and holds its ready outputs low in every ``axi_clk`` cycle that
starts with the core domain in reset. Each reset pin is sampled by exactly
one flip-flop, so the slave's view of a core reset and the core domain's
come from one sample of the pin and agree at every edge. The core
synchronizer's first stage therefore feeds two flops, its second stage and
the slave's stage on the related ``axi_clk``, and nothing else. It answers a request accepted before a
core reset with SLVERR. On the synchronized AXI reset the register file drops a pending
request and any read data held for the host. A write that the core domain has
already begun, which for a bank write means handed to its reply lane, is
completed, and one that it has not begun is dropped. After an AXI reset the
ready outputs stay low until the core side is idle, so the first transaction
returns its own data. The port behaviour of each reset alone is given in
Interface, Resets. No port accepts a transfer while the logic behind it is in
reset.

Floorplan
---------

Utilization is the standard-cell area (no tap, fill or decap) plus the macro
area, over the core area. It is measured on the final database, with the
clock tree, the hold and repair buffers and the scan flops in place, and it
must be 50%, within 48% to 52%.

The outline is projected from synthesis: the cell area without ABC's
buffers, plus 14.5 um2 for each flop that becomes a scan flop
(``sg13g2_sdfrbpq_1`` against ``sg13g2_dfrbpq_1``), plus 18% for the clock
tree and repair, plus the eight macros (8 x 416.64 x 191.34 um2, or
0.638 mm2), at 50% in a rectangle 1.6 times as wide as tall. On the plan's
estimate (0.600 mm2 of cells and 5,300 flops) that gave a core of 2,144 by
1,340 um. A growth of 15% or 20% instead of 18% would end at 49.3% or 50.5%,
whereas an outline of twice the synthesized area would end at 57% to 59%.

The outline was frozen with the RTL from the projection at C = 6 and the
first full pass, whose global-routing database read 49.8% (run 08). The core
is 2,201.28 by 1,375.92 um, which is 4,586 sites of 0.48 um by 364 rows of
3.78 um, the point of the site and row grid nearest 50% at 1.6:1. With
margins of 3.84 and 3.78 um the die is 2,208.96 by 1,383.48 um, or
3,056,052 um2, and the sign-off configuration holds the die area to
3,055,000 to 3,057,000 um2 as a goal. On the frozen RTL the projection
gives 832,534 um2 of cells, 48.5% on this outline, and the final database
reads 51.8% (run 26). The positions below are those of the frozen outline.

Reply complex
~~~~~~~~~~~~~

The eight macros form two rows of four along the north edge. Row A is flush
with the north edge in R0, so its pins face south. Row B is mirrored (MX), so
its pins face north across a channel of 150 um between the macros. Column *c*
holds the bank of lane 2\ *c* in row A and of lane 2\ *c* + 1 in row B, and
the outer columns are flush with the west and east core edges. That leaves
three gaps of 178.2 um between macros, or 158.2 um between keep-outs, where
at least 100 um between keep-outs is required. Every macro has a 10 um
keep-out free of standard cells. Row A starts 1,188.36 um above the die's
south edge and row B 847.02 um (run 26's floorplan log), with the 150 um
channel between them.

The channel holds each lane's SRAM interface, streamer, CRC generator and
encoder, so every read capture register sits within a few tens of microns of
its macro's ``A_DOUT`` pins. Between the keep-outs it is 130 um deep. The
eight reply lanes with their ties, hold buffers and clock leaves were
estimated at about 137,000 um2, a density of 49% on the projected outline.
The limit after clock tree synthesis is 60%, and the final database reads
47.2% (run 26). The slot length
tables and the AXI bank staging stay in the main region, because with the
staging the channel would need about 176,000 um2 and reach 63%.

Transmit pins are on the north edge above the gaps, lanes 0 to 2 above the
western gap, 3 and 4 above the middle one and 5 to 7 above the eastern one.
Each transmit port register sits in its row A gap within 100 um of its pin,
and the encoder register reaches it through the gap on Metal2 to Metal4,
because the macros block Metal1 to Metal4 and the signals start on
Metal2. The trigger, slot and AXI bank
signals enter the channel through the gaps of row B.

Main region and capture band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Below row B each lane's receive logic and comparators form a column above the
lane's receive pins, lane 0 at the west. The sequencer, the profile registers
and the register file sit at the centre, above the AXI, clock, reset and test
pins at the middle of the south edge. The profile registers are duplicated
for each half of the block if placement shows the profile paths binding.

The capture bus enters on the west edge and leaves on the east edge. The
outer columns of row B are flush with those edges, so the pins must lie below
row B's keep-out, which starts 837 um above the die's south edge. Stage 1
holds 129 flops with their port buffers, about 10,000 um2, and at 65%
density in a strip 50 um deep it takes 308 um of edge. The pins are
therefore spread over a band of 340 um, from 477 to 817 um (34% to 59% of
the core height), which ends 20 um under the keep-out. Stage 1 sits within about 50 um of the west edge and stage 2
within about 50 um of the east edge. The wires between them run on Metal3
and Metal5 over the logic and never over the SRAM rows, which leaves Metal5
and TopMetal1 above the macros to their supply straps. ``trace_clk`` enters
on the west edge beside ``cap_in_data``. The floorplan script derives the
band from the final outline.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fix found after tape-out can be
made in the metal layers alone. A later metal-only ECO keeps every cell of
the released base layers in its place, so the spares must already stand
where such a fix will be needed, in the kinds that it will need.

The likely ECO sites follow the data flow. The table gives them with the
place of their registers after global placement without spares (run 41, a
4-thread trial of the frozen RTL).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Likely change
     - Place (um from the die's south-west corner)
   * - Trigger sequencer
     - a condition's mode or source select, a counter's or timer's clear
       and limit compare
     - main region, x 300 to 1,800, y 550 to 840
   * - Register file and AXI slave
     - a write decode term, a read multiplexer leg, a response bit
     - main region centre, x 650 to 1,400, y 390 to 850, and the AXI
       registers at the south centre
   * - Field comparators
     - a hit's mask or compare term
     - lane columns of the main region
   * - Reply lanes
     - the reply start, a CRC or encoder term
     - channel and the gaps of rows A and B
   * - Receive lanes
     - a decoder error flag
     - lane columns at the south edge

Every ECO site therefore lies in the standard-cell area, 2.27 mm2 of rows
outside the SRAMs and their keep-outs. The capture strips at the west and
east edges hold only the pass-through registers of the capture bus and are
left out of the spread.

A cluster holds one of each cell below. The mix covers a gate-level fix of
any of the sites above: a logic term needs the NAND, NOR, AND-OR-invert,
inverter or XNOR, a select needs the multiplexer, and a new state bit needs
the flop.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Cell
     - Width (um)
     - Why
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 1.92, 1.92, 1.44
     - any logic term
   * - ``sg13g2_a21oi_1``
     - 2.40
     - an enable or a clear folded into a term
   * - ``sg13g2_xnor2_1``
     - 3.84
     - compare and CRC terms
   * - ``sg13g2_mux2_1``
     - 4.80
     - a select, or a hold path in front of the spare flop
   * - ``sg13g2_buf_8``
     - 6.24
     - a net of about 300 um rerouted to a distant site. It is the tree's
       twig buffer too, so it can stand in for a clock buffer
   * - ``sg13g2_dlygate4sd3_1``
     - 4.32
     - a hold repair, the flow's own delay cell
   * - ``sg13g2_antennanp``
     - 1.44
     - an antenna repair of a rerouted net
   * - ``sg13g2_sdfrbpq_1``
     - 16.80
     - a new state bit, the kit's scan flop with reset that the design uses
   * - ``sg13g2_tielo`` (two)
     - 1.92 each
     - the ties of the cluster's inputs

A metal-only ECO can add neither a delay cell nor a diode, and the closure
ECOs of release 1.0 needed both, so each cluster holds one of each. No clock
gate is placed. A spare gate would need a live clock pin to be of use,
which adds a sink to the tree and moves the skew that the tree balances,
and an enable can be built from the multiplexer in front of the spare flop.

The spread sets the count. Every point of the rows outside the capture
strips must lie within 100 um of a cluster's centre, which keeps an ECO
net to a few hundred microns. A staggered lattice, with rows
*r* + *e* apart, *e* from the box's edges and points 2 sqrt(*r*\ :sup:`2` -
*e*\ :sup:`2`) apart in each row for a radius *r* of 100 um, covers a
region with the fewest points. Over the main region (2,201 by 833 um) it
takes 81 clusters in six rows, over the channel 15 in one row, and each of
the six gaps between SRAM columns two. Where the sequencer, the counters,
the timers and the register file's decode meet, a row of 11 more clusters
runs at y 630 to 770 um, so that the densest ECO sites have two clusters
within reach. Clusters that a held register or the edge push off their
lattice point leave small gaps, and two more clusters close them. That
gives 121 clusters. ``make spare_cells`` samples the rows every 5 um and
finds every point within 97.9 um of a cluster's centre (run 42).

Each cluster spans two rows and 30.24 um, and holds 12 cells in 185 um2.
The eight gates and the flop count as logic cells, so 121 clusters hold
1,089 spare logic cells, 2.9% of the 37,409 logic cells that sign-off
counts in release 1.1. The ties and the diode are not counted. At the power
corner a cluster leaks about 12 nW, from the cells' default leakage.

The inputs of every spare gate, and the flop's ``D``, are tied low by one of
the cluster's two ``sg13g2_tielo`` cells, which drive 8 pins each, the kit's
fanout limit. An ECO then frees an input by cutting its tie in metal. The
gates' outputs and the diode's pin stay open. The gates and ties are marked
don't-touch, so that repair neither sizes nor removes them.

The spare flop is live. A flop with a tied clock is an unclocked register
that the timing checks refuse, and the reset and ``scan_en`` trees are built
with at most 8 loads per buffer, so a later ECO could not find a free pin on
them. Each spare flop is therefore clocked by ``core_clk`` from a leaf of
the planned tree, reset by the core reset, enabled by ``scan_en`` and
stitched into one of the eight ``core_clk`` scan chains. Only ``D`` is tied.
The tree builder, the reset and ``scan_en`` tree builders and the chain
stitcher take the spare flops as they take every other flop.

Clusters are placed at the floorplan, fixed, before global placement, so
placement, the tree, repair and the fill flow around them and nothing moves
them later. ``make spare_cells`` reads the final database and judges the
count and mix of every cluster, the ties and open outputs, the spare flops'
clock, reset, scan enable and chain, their places against the floorplan,
and the spread.

As built in release 1.3 (run 45, and run 46 equal to it), the 121 clusters
hold 1,452 cells in 22,393 um2, and the utilization of the final database
is 49.7% with them (49.0% in release 1.1, before the spares). With the
spare flops on the tree, the ``core_clk`` skew on the final database is
0.380 ns at the slow corner, 0.261 ns typical and 0.185 ns fast, with a
mean insertion delay of 1.553 ns. The clock network draws 23.68 mW of the
33.62 mW on the sustained workload (22.10 of 32.02 mW in release 1.1),
because the spare flops are clocked on every cycle, unlike the register
file's gated bytes, and about 1.1 mW is drawn at their clock pins (1.14 mW
in runs 45 and 46). The spare cells leak about 1.9 uW.

Power grid
----------

Standard-cell rails are on Metal1, 0.44 um wide, with one rail of each net
every 7.56 um. TopMetal1 straps run north to south over the whole core in VDD
and VSS pairs and are the block's supply pins. Over the standard cells each
rail joins the TopMetal1 straps of its net through a via stack at every
crossing. Metal5 straps run west to east over the two SRAM rows, where they
cross the macros' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD,
``VSS!`` on VSS) and join the TopMetal1 straps above. The short ``VDD!`` pins
of a macro's periphery lie within 38.8 um of its pin edge, so at least one
Metal5 VDD strap must cross that band on every macro. The block has no ring
and uses no TopMetal2, because the chip grid crosses it on TopMetal2.

Signals route on Metal2 to TopMetal1, between the TopMetal1 supply straps,
and clock trees on Metal3 to Metal5. Metal1 carries the cells' pins and the
supply rails only. In the first full pass the router had
put the register file's gated clock nets on TopMetal1 in the densest area
of the die, where every TopVia1 stack must land between the straps, and
detailed routing stalled there. The clock trees use the default wire
spacing for the same reason.

The static drop must stay within 3% of the supply on each rail, counted from
the chip's pads to the cells. The drops of the two grids add, so on each rail
the chip grid, from the pads to the feed points on the block, may drop 2%
(24 mV at 1.20 V), and the block grid, from the feed points to the cell rails
and macro pins, 1% (12 mV). The chip takes the larger share because its grid
carries the current of every block over millimetres, while the block's
current crosses at most 50 um of strap and half a strap pitch of rail. For
the block's analysis the chip's TopMetal2 straps are taken to run west to
east at a 100 um pitch for each net, and the feed points are their crossings
with the block's TopMetal1 straps of the same net. The sign-off drop check is
fed at those points, and a goal in the sign-off configuration holds its
figure to 1% for the block.

Between a feed point and the farthest cell, the current *j* per unit area
passes three drops in series. With *P* the TopMetal1 pitch for each net and
the sheet resistances of the kit's technology LEF, they are:

* the Metal1 rail between two straps, *j* x 7.56 um x (0.135 ohm / 0.44 um)
  x *P*\ :sup:`2` / 8,
* the via stack from Metal1 to TopMetal1, its resistance times *j* x
  7.56 um x *P*,
* the TopMetal1 strap between feed points, *j* x *P* x (0.021 ohm / strap
  width) x (100 um)\ :sup:`2` / 8.

For a reference geometry of 2.2 um straps at a 75.6 um pitch for each net,
and a via stack of about 18 ohm (about five cuts a layer at the kit's 20 ohm
per cut for Via1 to Via4, and 4 ohm for TopVia1), the three terms are 1,660,
10,300 and 900 ohm um2 times *j*, so the via stacks dominate. The block's
12 mV is reached at *j* = 0.93 A/mm2, about 1.1 W/mm2 at 1.20 V. The Metal1
rail reaches its DC limit (1 mA/um in the technology LEF, 0.44 mA for the
rail) at about 1.8 W/mm2, where it carries half a pitch of current into each
stack. The final pitch and width are chosen so that the power density, over
the core and over the channel, stays below half of the lower limit. The
density comes from the sign-off power figure of the ``workload`` run. As an
estimate from the macro's slow Liberty, a sending bank reads one word every
fourth cycle at 29.2 pJ a read, about 0.85 mW, so the macros are not hot
spots. The grid as built has 2.2 um TopMetal1 straps at a 100 um pitch for
each net, 22 of each net, and 308 feed points on each net.

The drop and the current density are judged at the slow corner (1.08 V,
125 C), where the timing targets stand, so the block's 1% is 10.8 mV there.
The sign-off drop check gives the drop on each rail, and the project's
current density script checks every segment of the drop check's current
listing against the kit's DC limits. Run 26 judged both at the typical
corner: 0.17% on VDD and 0.26% on VSS, and 35.1% of the limit at worst (a
Metal1 rail on VSS). At the slow corner run 28 reads 0.16% on VDD and 0.26%
on VSS, and 31.5% of the limit at worst (a Metal1 rail on VDD).

Decap
~~~~~

500 pF of the kit's decap cells is placed before detailed routing, first
where the grid's drop is highest: ``sg13g2_decap_8`` of 35.5 fF and
``sg13g2_decap_4`` of 17.9 fF at 1.2 V, from the kit's transistor models.
The block switches about 280 pF a cycle at the 47.5 mW of run 26
(P / V\ :sup:`2` f at 1.20 V and 117.19 MHz), and 500 pF leaves room in the
rows for the ECO's buffers. Decap placed as fill after routing breaks the kit's M1.b rule beside
routed pins, so it goes in before. The fill and the ECO leave the decap
cells in place.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the fast
corner, both with 5% derates, early and late. The setup uncertainty is 3% of
each period (0.256 ns on ``core_clk``, 0.512 ns on ``axi_clk``, 0.3 ns on
``trace_clk``), and the hold uncertainty is 50 ps. The setup WNS must be at
least +0.60 ns after placement, +0.35 ns after clock tree synthesis, +0.15 ns
after global routing and zero at sign-off, and the per-stage WNS record in
the runs gives the figures.

SRAM read path
~~~~~~~~~~~~~~

Of the 8.533 ns period, 0.256 ns goes to setup uncertainty, up to 6.60 ns to
the clock-to-output of ``A_DOUT`` at the slow corner and 0.33 ns to its 5%
late derate, and up to 0.35 ns to the setup of the capture register
(``sg13g2_sdfrbpq_1``). That leaves about 1.0 ns for the wire and for the skew
from ``A_CLK`` to the register. A wire of a few tens of microns takes a few
tens of picoseconds, so the capture registers sit at the pins with no logic in
front. The clock gates of the two capture registers add insertion delay that
the tree must balance, or it comes out of that 1.0 ns. On the input side the
macro needs at most 0.97 ns of setup (``A_MEN`` and ``A_WEN`` at slow slews),
which leaves about 7 ns for the first address formed from the trigger
transport register. At the fast corner ``A_ADDR`` and ``A_DIN`` need up to
0.36 ns of hold against about 0.14 ns of flop clock-to-output, so every macro
input takes hold buffers.

Ports and crossings
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Inside
the block a port has its period less the outside delay and the setup
uncertainty, for the port buffer, the wire and the register's setup or
clock-to-output. That is 4.88 ns on the receive and transmit lanes (3.4 ns
outside), 8.85 ns less the 0.15 ns window on AXI4-Lite (7.7 ns outside),
4.70 ns on the capture bus (5.0 ns outside) and 28.5 ns on the scan ports in
``shift`` (20 ns outside). Each switching port has a port register within
100 um of its pin (about 50 um on the capture bus), which uses well under
1 ns of these budgets. The port registers of one clock must also arrive
within the sign-off skew window of their mean, so the tree balances them
along each edge.

A path from ``core_clk`` to ``axi_clk`` has one core period less the 0.15 ns
window and the capturing clock's setup uncertainty, about 7.87 ns, and the
other way about 8.13 ns. Their hold checks carry the window on top of the
50 ps uncertainty, so the shortest path must exceed the clock skew between
its registers by at least 0.20 ns. The
other paths expected to bind are these:

* the sequencer step, with an 86-source mask reduction, the level select and
  the next-level logic in one period, about 15 gate levels from the
  registered sources,
* the profile fan-out, about 600 bits to all eight lane columns across 2 mm
  in buffered trees,
* the convergence of 8C hits and 32 events across up to 1 mm to the hit
  transport register,
* the capture bus, about 2 mm between its stages in one 10 ns period.

Long paths are fixed in the RTL while that is cheap, before the outline is
frozen.

Verification
------------

The work went in this order: the specification, then the RTL of every unit,
and only then the reference model and the top-level testbench, although the
model was meant to come before the RTL. The model took C from the RTL's package at first, so
a change of C in the RTL moved the expected streams with it. It now holds
C = 6, the value of this specification, and the testbench compares every
read of the ``CONFIG`` register with the model's C.

The testbench checks against the reference model's expected streams. Its
``workload`` run keeps all eight lanes busy at one symbol per cycle with
full-slot replies, gives the activity for power, and prints ``FIGURE
rx_symbols_per_cycle`` (at least 8), ``FIGURE reply_cycles`` (at most 262),
``FIGURE turnaround_cycles`` (at most 14, and the bench checks exactly 10)
and ``FIGURE turnaround_spread_cycles`` (0). The throughput figure counts
the symbols of the good frames that the block decoded in the workload
window, and only on a lane whose good-frame count equals the model's, so it
falls below 8 when the lanes carry gaps. Design review names the run or
check that covers each hazard.

RTL freeze
----------

The RTL was frozen at commit b7afaa5, which set C to 6, after the first
full pass through routing. Since then the RTL differs from the frozen one in
two places. At commit fa7a3db the register selects and byte writes are
registered with the staged request, because the sign-off of run 09's routed
database missed setup by 1.96 ns on the select decode into the clock-gate
enables. From commit a2ef22f the AXI slave gates its ready outputs with a
stage on ``axi_clk`` that samples the core synchronizer's first stage,
because a transfer offered in an ``axi_clk`` cycle that starts with the core
domain in reset must wait until the reset ends. The outline and the
floorplan do not change with either. An RTL change needs a reason from a
report, a review or a failing test, and its commit message gives that
reason.

Implementation
--------------

The flow repairs setup and hold after placement, after the clock tree and at
global routing. Hold repair at global routing is bounded to 0.5% of the
instances a pass, because each delay cell reroutes its nets. From placement
repair on, every stage holds nets to 1.5 ns of transition, tighter than the
kit's 2.51 ns, because timing repair does not rebuffer a weak gate on a long
net. Placement rebuilds the buffer trees of the widest nets (the core reset
and ``scan_en``) as balanced trees of at most eight loads a buffer, and
buffers the output of each gate that the kit offers in one size only when it
drives a path near the margin with a slow edge. Each data input that the
logic reads gets an antenna diode beside its port buffer.

The kit's place-and-route exclusion list is kept whole, clock gates
included, so the clock gates are only those that the RTL's ``clock_gate``
instantiates, and repair may not resize or remove them. The estimates before
routing take each layer's resistance and capacitance from the kit's
extraction rules and each cut's resistance from the technology LEF, and scale
the capacitance by 1.12 at the slow corner and 0.88 at the fast one, as the
extraction and sign-off do.

Every stage works to cumulative antenna ratios 10% under the kit's and
writes its database with the kit's values, because OpenROAD applies its
repair margin to the partial ratios only. The detailed router keeps cuts of
different nets 0.23 um apart on Via1 to Via4, 10 nm over the kit's spacing,
because the kit's LVS reading merges cuts at exactly 0.22 um into one
contact.

The clock ECO stage comes between detailed routing and the ECO rounds. It
reads the routed database with the flow's slow and fast extraction, and
hangs each clock gate whose registers arrive over 0.15 ns after the mean of
``core_clk`` one level higher, on the net that drives its own driver or on
the output net of the nearest buffer of the same parent, with at most one
moved gate and 8 loads on any net. It puts a delay cell at each hold miss
on the old wires, reroutes the touched nets, repairs their antennas once,
and stops on any router or antenna violation that remains. Its database is
extracted again, and ``make stage_wns`` holds that extraction to the routed
database's setup and to hold of at least 0.

The ECO stage works in two rounds with the flow's extraction between them.
Each round repairs setup by resizing cells only, which leaves every
extracted wire valid, gives the driver of each slew or capacitance miss, of
each SRAM input over 0.535 ns and of each clock pin over 0.18 ns at the slow
corner the next larger cell of its kind, splits the leaf net of a tree
buffer that has none, gives a slow clock pin on a branch net or a one-sink
leaf a buffer of its own beside it, and repairs hold. It then reroutes what it changed and
gives the nets that the reroute leaves over the antenna ratio a diode, in up
to two rounds. The incremental global route may end with global-route
overflow up to 4 tracks over all cells, which the detailed router takes as a
detour. The stage stops above that bound, and on router violations left
after the last reroute.
