Interface
=========

This chapter gives what you see at the ports and registers of trg, at cycle
level where verification needs it. Cycle numbers count rising edges of
``core_clk``. A value written at edge *n* is visible in cycle *n*, the cycle
that starts at that edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - Core clock, 117.1875 MHz
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, ``core_clk`` divided by two outside the block
   * - ``trace_clk``
     - in
     -
     - Capture bus clock, 100 MHz, asynchronous to the others
   * - ``core_rst_n``, ``axi_rst_n``, ``trace_rst_n``
     - in
     - async
     - Active-low reset of each domain
   * - ``rx_symbol[79:0]``
     - in
     - ``core_clk``
     - Receive lanes. Lane *k* is in bits 10k+9 to 10k
   * - ``tx_symbol[79:0]``
     - out
     - ``core_clk``
     - Transmit lanes, same layout
   * - ``s_axi_*``
     - in/out
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``awprot``,
       ``arprot`` and ``wstrb``
   * - ``cap_in_data[127:0]``, ``cap_in_valid``
     - in
     - ``trace_clk``
     - Capture bus from the acquisition block
   * - ``cap_out_data[127:0]``, ``cap_out_valid``
     - out
     - ``trace_clk``
     - Capture bus to the trace memory controller
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture, 0 in functional mode
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in/out
     - shift clocks
     - Scan chains. Chains 0 to 7 are on ``core_clk``, 8 on ``axi_clk``
       and 9 on ``trace_clk``. The RTL drives ``scan_out`` low and the
       flow stitches the chains

Symbols
-------

Bit 0 of a lane's 10-bit field is bit *a* of the 8b/10b code, the first bit
on the line, and bit 9 is bit *j*. The block uses these special characters.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Use
     - Code (RD-)
     - Code (RD+)
   * - K27.7
     - start of frame (SOF)
     - ``0x05B``
     - ``0x3A4``
   * - K29.7
     - end of frame (EOF)
     - ``0x05D``
     - ``0x3A2``
   * - K28.5
     - idle
     - ``0x17C``
     - ``0x283``
   * - D21.5
     - transmit lanes in reset
     - ``0x155``
     - ``0x155``

The codes are given as the value of the 10-bit field with bit *a* in bit 0.

A frame is SOF, the payload bytes, four CRC bytes and EOF. The CRC is CRC-32
with the Ethernet polynomial, reflected, with an initial value of all ones
and a final inversion, computed over the payload and sent least significant
byte first.

Receive lanes
-------------

Each lane accepts one symbol in every cycle. There is no back-pressure.

Decoding
~~~~~~~~

A symbol is valid if it is one of the 268 codes of the standard 8b/10b code
table (256 data and 12 control characters) in either running-disparity
column. An invalid symbol is a *code error*. A valid symbol that appears only
in the column opposite to the lane's running disparity is a *disparity
error*. Both raise the lane's error event.

After a core reset, and after a code error, the running disparity of the
lane is unknown. It stays unknown through neutral symbols and becomes known
after the first symbol with a disparity of +2 or -2 (RD+ after +2, RD-
after -2). No disparity error is reported while it is unknown. After every
valid symbol with a non-zero disparity the running disparity flips, and a
neutral symbol keeps it. A symbol with a disparity error sets it the same
way, by its own disparity. Note that a neutral code that is valid in one
column only (D31.0, for example) leaves it unchanged, so the next
non-neutral symbol gives a second error. A symbol with a disparity error is
still decoded, so a data symbol is taken as a byte and SOF or EOF still
acts.

Framing
~~~~~~~

A lane is either in a frame or outside one. It starts outside.

* SOF starts a frame and raises the SOF event. A SOF inside a frame drops the
  current frame without an EOF event and starts a new one.
* Every data symbol inside a frame is a byte. The first byte after SOF has
  index 0. The index counter is 11 bits wide and stops at 2047.
* EOF inside a frame ends it. It raises the good-CRC event if the CRC of all
  bytes of the frame, the four CRC bytes included, leaves the CRC-32 residue,
  and the bad-CRC event otherwise. A frame of fewer than four bytes is bad.
* EOF outside a frame is ignored. Idle and every other control character are
  ignored inside and outside a frame.
* A symbol with a code error is not a byte. It raises the error event, and
  the frame goes on.

Because a lane starts outside a frame, a frame that was running when a core
reset ended is ignored up to its EOF, with no CRC event.

Field matching
~~~~~~~~~~~~~~

Comparator *i* of every lane uses profile *i*. A profile holds a 32-bit
value, a 32-bit mask, a byte offset and an enable. The field is the four bytes
at indices OFFSET to OFFSET+3, the first byte in bits 7 to 0 of the value. A
mask bit of 1 leaves that bit out of the comparison.

The comparator checks one byte of the field at each of the four bytes and
keeps the partial match in its own registers. It hits on the last byte of the
field (index OFFSET+3) when all four bytes matched and the profile was
enabled in every cycle from the first to the last byte of the field. Each
byte takes its position in the field from the offset in its own cycle, so an
offset that changes inside a field drops that field. Bytes past index 1023 are never compared,
so offsets 1021 to 1023 never hit and a field hits at most once in a frame.
Each byte is compared against the profile as it stands in the cycle in which
that byte is compared.

Lane events and hits
~~~~~~~~~~~~~~~~~~~~

A hit and each lane event lasts exactly one cycle. For the symbol that is on
``rx_symbol`` in cycle *t*, its hits and events are seen by the sequencer in
cycle *t* + 5 and its step takes effect at edge *t* + 6.

Sequencer
---------

Sources
~~~~~~~

The sequencer has ``NUM_SOURCES`` = 8C + 38 sources, 102 for C = 8. C is the
number of comparators per lane (register ``CONFIG``).

.. list-table::
   :header-rows: 1

   * - Index
     - Source
   * - lane x C + i
     - hit of comparator *i* on lane *lane*
   * - 8C + 4 x lane + 0
     - SOF on *lane*
   * - 8C + 4 x lane + 1
     - EOF with a good CRC on *lane*
   * - 8C + 4 x lane + 2
     - EOF with a bad CRC on *lane*
   * - 8C + 4 x lane + 3
     - code or disparity error on *lane*
   * - 8C + 32 + k
     - flag of counter *k* (0 to 3)
   * - 8C + 36 + k
     - flag of timer *k* (0 and 1)

Levels and conditions
~~~~~~~~~~~~~~~~~~~~~

There are eight levels, each with the conditions A and B. A condition has a
source mask, an "any" or "all" mode, an enable, a trigger bit and a target
level. It is true in a cycle when it is enabled, its mask is not empty, and
any (mode "any") or all (mode "all") of the masked sources are 1 in that
cycle. A disabled condition and an empty mask are false in either mode.
"All" looks at a single cycle, so fields at different offsets are matched in
successive levels.

While the sequencer is armed, in every cycle:

* if condition A of the current level is true, the level becomes A's target
  at the next edge, and if A has its trigger bit set, a trigger fires;
* otherwise, if condition B is true, the same happens with B;
* otherwise the level stays.

A target equal to the current level is allowed. A trigger starts a reply on
every lane in the level's lane mask, from the level's slot. While the
sequencer is disarmed no condition is evaluated, no trigger fires and the
level holds.

A write of ``SEQ_CTRL`` with ARM = 1 arms the sequencer, even if it was
armed. At the edge after the write the level becomes START_LEVEL, the
trigger count and all counters are cleared, and a timer whose level is
START_LEVEL starts. A write with ARM = 0 disarms it. At the edge where an
arm or a disarm acts, the sequencer takes no condition and fires no trigger,
and no counter counts. Arming while armed restarts only the timers whose
level is START_LEVEL, and the other timers go on.

Counters
~~~~~~~~

Each of the four counters counts the cycles in which its selected source is 1
while the counter is enabled and the sequencer armed. The count is 16 bits
and stops at 0xFFFF. The flag is 1 while the counter is enabled and its count
is at least its limit. A counter is cleared by arming the sequencer or by a
write of CLEAR = 1. A clear in the same cycle as a counted source wins, and
the count is 0. A source index of ``NUM_SOURCES`` or more never counts.
The flag is a register, so a new limit reaches it one cycle after the
edge at which the limit is written, while a change of ENABLE reaches it at
once. Timer flags behave the same way.

Timers
~~~~~~

Each of the two timers has a level, a limit and an enable. A timer starts,
from an elapsed count of 0, at the edge where the armed sequencer takes a
condition whose target is the timer's level (a target equal to the current
level restarts it), and at the edge where the sequencer is armed with
START_LEVEL equal to the timer's level. A running timer counts one per cycle
and stops at 0xFFFFFF. Its flag is 1 while the timer is enabled, running,
and its elapsed count is at least its limit. ENABLE acts on the flag only,
so a disabled timer still starts, counts and shows as running. Disarming the
sequencer stops every timer, and the elapsed count keeps its last value. At
the edge where a disarm acts every timer stops without counting, and at the
edge where an arm acts a running timer that does not restart counts. The
flag stays up until the timer starts again or stops.

Replies
-------

Each transmit lane has a reply bank of eight 256-byte slots. Slot *s* of lane
*k* is words 64s to 64s+63 of the lane's bank, and byte *n* of the slot is in
bits 8(n mod 4)+7 to 8(n mod 4) of word 64s + n/4. The slot's length is in
the lane's slot length table. A length above 256 sends 256 bytes.

A reply is SOF, the slot's bytes, the four CRC bytes and EOF on consecutive
cycles. A full slot takes 262 cycles. Between frames the lane sends K28.5
with the correct running disparity, starting at RD- after a core reset.

The turnaround is fixed at 10 cycles on every lane. If the last byte of a
matched field is on ``rx_symbol`` in cycle *t* and its hit fires a trigger
at edge *t* + 6, SOF is on ``tx_symbol`` of every lane in the mask in cycle
*t* + 10, and payload byte 0 in cycle *t* + 11. A host access to a bank never
delays a reply.

A lane is busy from the cycle in which an accepted start is three cycles
away from its SOF until the cycle in which its EOF is on ``tx_symbol``. A
trigger that reaches a busy lane in that window is ignored on that lane and
sets the lane's overrun bit in ``REPLY_STATUS``. The earliest following SOF
is then four cycles after the EOF, with three K28.5 between.

Host interface
--------------

The AXI4-Lite slave serves one transaction at a time. It raises
``s_axi_awready`` and ``s_axi_wready`` together, in the cycle after both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and ``s_axi_arready`` in the
cycle after ``s_axi_arvalid``. When a write and a read are both waiting in
the same cycle, the write is served first. A write counts as waiting only
when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high. The next ready
comes once the previous transaction has been answered and the core domain
has finished it. A register access is answered at the second ``axi_clk``
edge after its handshake and a bank access at the third, or at the fourth
when it waits for a reply's read. A request that waits behind a response or
through a reset counts as raised in the ``axi_clk`` cycle that starts with
that response's handshake, or in the first one that starts with both domains
out of reset.
The read of an address that a write has just changed returns the new
value. A write response leaves ``s_axi_rdata`` unchanged, so between read
responses it holds the data of the last read, or 0 after an AXI reset.
``awprot`` and ``arprot`` are ignored. The two low address bits are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Response
   * - 0x0000 to 0x0FFF, a register
     - OKAY. Bits without a field read 0 and ignore writes
   * - 0x0000 to 0x0FFF, no register
     - OKAY. Reads return 0 and writes are ignored
   * - 0x4000 to 0x7FFF, the reply banks
     - OKAY
   * - 0x1000 to 0x3FFF, 0x8000 to 0xFFFF
     - SLVERR. Reads return 0 and writes are ignored
   * - any address, request accepted before a core reset
     - SLVERR, when the core reset asserts

Register writes honour ``s_axi_wstrb`` for each byte lane, and so do bank
writes. A register write whose handshake completes at the ``axi_clk`` edge
that is ``core_clk`` edge *n* is written at edge *n* + 2. The actions that a
write starts (``LANE_CLEAR``, CLEAR of a counter, arming and disarming) act
one edge later, at *n* + 3, and only when the byte that holds the field is
strobed. A comparator or condition that is evaluated in cycle *n* + 1 sees
the old value, and from cycle *n* + 2 the new one. A register read whose
handshake completes at edge *n* returns the register as it is in cycle
*n* + 1. For a running count (``LANE_SYMBOLS``, ``COUNTER_VALUE``,
``TIMER_VALUE``, ``TRIGGER_COUNT``) that is the count after edge *n* + 1.

A trigger that fires at edge *f* takes the level's ``LEVEL_REPLY`` and the
lanes' ``SLOT_LENGTH`` entries as they are in cycle *f* - 1, the cycle in
which its condition is evaluated. A write of ``LEVEL_REPLY`` or
``SLOT_LENGTH`` at edge *f* is therefore not seen by that trigger, and one
at edge *f* - 1 or earlier is. In the same way a timer starts at edge *f*
when the LEVEL of its ``TIMER_CTRL`` in cycle *f* - 1 equals the target of
the condition taken, so a LEVEL written at edge *f* does not start it. An
arming write of ``SEQ_CTRL`` at edge *w* acts at *w* + 1 with the
START_LEVEL that it wrote, and starts the timers whose LEVEL is
START_LEVEL in cycle *w*.

Reply banks
~~~~~~~~~~~

Lane *k*'s bank is at 0x4000 + 0x800 x k, word *w* at byte address
0x4000 + 0x800 x k + 4w. A reply in progress has priority at the bank. A
host access waits at most one cycle for a free bank cycle and never changes
the bytes that a reply sends, except for words that the host writes before
the reply reads them. A reply reads each word of its slot once, in the order
of the bytes, so a word written before the reply reads it is sent new, and
one written after is sent as it was. A reply whose trigger fires at edge *f*
reads word *j* of its slot at edge *f* + 2 + 4\ *j*. A bank access whose
handshake completes at edge *n* reaches the bank at edge *n* + 3, or at
*n* + 4 when a reply reads that bank at *n* + 3. Either way the CRC in the
frame is computed over the bytes that are sent. Bank contents are kept
through every reset.

Register map
~~~~~~~~~~~~

Every register resets to 0 on a core reset, unless stated.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x54524701
   * - 0x0004
     - ``CONFIG``
     - RO
     - comparators per lane C [3:0], lanes [11:8] (8), levels [19:16] (8)
   * - 0x0010
     - ``SEQ_CTRL``
     - RW
     - ARM [0], START_LEVEL [6:4]
   * - 0x0014
     - ``SEQ_STATUS``
     - RO
     - current level [2:0], armed [4]
   * - 0x0018
     - ``TRIGGER_COUNT``
     - RO
     - triggers since arming [15:0], stops at 0xFFFF
   * - 0x0020
     - ``LANE_CLEAR``
     - WO
     - a 1 in bit *k* clears lane *k*'s counters. Reads 0
   * - 0x0030
     - ``REPLY_STATUS``
     - RO, W1C
     - busy [7:0] (RO), overrun [15:8] (write 1 to clear)
   * - 0x0200 + 0x10 x i
     - ``PROFILE_VALUE[i]``
     - RW
     - value [31:0]
   * - 0x0204 + 0x10 x i
     - ``PROFILE_MASK[i]``
     - RW
     - mask [31:0], 1 ignores the bit
   * - 0x0208 + 0x10 x i
     - ``PROFILE_CTRL[i]``
     - RW
     - OFFSET [9:0], ENABLE [31]
   * - 0x0300 + 0x10 x k
     - ``COUNTER_CTRL[k]``
     - RW
     - SOURCE [7:0], CLEAR [30] (reads 0), ENABLE [31]
   * - 0x0304 + 0x10 x k
     - ``COUNTER_LIMIT[k]``
     - RW
     - limit [15:0]
   * - 0x0308 + 0x10 x k
     - ``COUNTER_VALUE[k]``
     - RO
     - count [15:0], flag [31]
   * - 0x0340 + 0x10 x k
     - ``TIMER_CTRL[k]``
     - RW
     - LEVEL [2:0], ENABLE [31]
   * - 0x0344 + 0x10 x k
     - ``TIMER_LIMIT[k]``
     - RW
     - limit [23:0]
   * - 0x0348 + 0x10 x k
     - ``TIMER_VALUE[k]``
     - RO
     - elapsed [23:0], running [30], flag [31]
   * - 0x0400 + 0x40 x l + 4w
     - ``COND_A_MASK[l][w]``
     - RW
     - sources 32w+31 to 32w, w = 0 to 4; bits at ``NUM_SOURCES`` and above read 0
   * - 0x0414 + 0x40 x l
     - ``COND_A_CTRL[l]``
     - RW
     - ALL [0], TRIGGER [1], TARGET [6:4], ENABLE [31]
   * - 0x0420 + 0x40 x l + 4w
     - ``COND_B_MASK[l][w]``
     - RW
     - as for A
   * - 0x0434 + 0x40 x l
     - ``COND_B_CTRL[l]``
     - RW
     - as for A
   * - 0x0438 + 0x40 x l
     - ``LEVEL_REPLY[l]``
     - RW
     - lane mask [7:0], SLOT [10:8]
   * - 0x0600 + 0x20 x k + 4s
     - ``SLOT_LENGTH[k][s]``
     - RW
     - length in bytes [8:0]
   * - 0x0800 + 0x10 x k
     - ``LANE_SYMBOLS[k]``
     - RO
     - symbols received [31:0], wraps
   * - 0x0804 + 0x10 x k
     - ``LANE_GOOD[k]``
     - RO
     - frames with a good CRC [15:0], wraps
   * - 0x0808 + 0x10 x k
     - ``LANE_BAD[k]``
     - RO
     - frames with a bad CRC [15:0], wraps
   * - 0x080C + 0x10 x k
     - ``LANE_ERRORS[k]``
     - RO
     - code and disparity errors [15:0], wraps

Profiles *i* of C and above read 0 and ignore writes. A lane counter counts
every symbol cycle while the core domain is out of reset. A ``LANE_CLEAR``
in the same cycle as a count wins. ``LANE_SYMBOLS`` counts cycle *t* at edge
*t* + 1, and ``LANE_GOOD``, ``LANE_BAD`` and ``LANE_ERRORS`` count the event
of the symbol on ``rx_symbol`` in cycle *t* at edge *t* + 5. The overrun bit
is set by a trigger that reaches a busy lane. A trigger that fires at edge
*f* sets the bit at edge *f* + 2. A write of 1 whose handshake completes at
edge *n* clears it at edge *n* + 2, and a set at that edge leaves it set.

Changing a profile or condition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A profile or condition spans several words, so a change that is made word by
word passes through settings that you never meant. To change one while the
sequencer runs:

1. Write the control word with ENABLE = 0.
2. Write the other words in any order.
3. Write the control word with ENABLE = 1 and its new fields.

A disabled condition is false and a disabled profile never hits, so the
change takes effect at the one edge of step 3. A comparator that is enabled
in the middle of a field does not hit on that field.

Resets
------

Each domain has its own reset. The block synchronizes both the assertion and
the release of each reset to its own clock through two flip-flops, so a reset
acts two edges after the pin falls and ends two edges after it rises. In
``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n``
     - Clears every core register, so profiles and conditions are disabled
       and the sequencer is disarmed. Bank contents are kept. Receive symbols
       are ignored, transmit lanes send D21.5, and the AXI slave holds its
       ready outputs low. A transaction accepted before the reset is
       answered with SLVERR. The transmit lanes send D21.5 from the cycle in
       which the reset acts up to and including the cycle in which it ends,
       and K28.5 from RD- in the next cycle, so the far end can see one
       disparity error at that symbol, and the receive lanes start outside a frame with an unknown
       running disparity
   * - ``axi_rst_n``
     - Clears the AXI slave. A transaction in progress gets no response.
       The core domain drops the transaction and any read data held for it.
       Core registers keep their values and replies go on. The ready outputs
       stay low until the reset has ended and the core domain has dropped
       the transaction, and the first transaction after that returns its own
       data
   * - ``trace_rst_n``
     - Clears both capture stages, so ``cap_out_valid`` and
       ``cap_out_data`` are 0, and ``cap_in_*`` is not taken

A port never accepts a transfer in a cycle that starts with the logic behind
it in reset. The AXI ready outputs are low in every ``axi_clk`` cycle that starts with the
AXI domain in reset, and in every ``axi_clk`` cycle that starts at or after
the ``core_clk`` edge at which a core reset acts. A transfer that is offered
in such a cycle waits and is accepted after the reset. A transfer accepted
before a core reset acts and not yet answered is answered with SLVERR, and a
response already on the B or R channel keeps its value. A response raised at
the ``axi_clk`` edge at which a core reset acts is not changed by it (OKAY,
with its read data). A write that a core reset answers with SLVERR can set
``s_axi_rdata`` to 0, and a read that a core reset answers with SLVERR
returns 0. The receive lanes and the capture bus take the input of the cycle
in which their reset ends.

The AXI slave samples the first stage of the core synchronizer at each
``axi_clk`` edge, where the second stage takes the same flop, so its view
of a core reset agrees with the core domain's at every edge, and every path
into its ready outputs is timed within ``axi_clk``. When a core reset acts at
the ``core_clk`` edge in the middle of an ``axi_clk`` cycle, the ready outputs
therefore fall at the next ``axi_clk`` edge, and a transfer that completes at
that edge is answered with SLVERR. A bank write that was accepted before a core or AXI
reset may or may not have reached the bank. A register write that the core
domain has not yet performed when it sees an AXI reset is dropped.

Capture bus
-----------

``cap_in_data`` and ``cap_in_valid`` reach ``cap_out_data`` and
``cap_out_valid`` after exactly two ``trace_clk`` edges. The bus has no path
to the rest of the block.
