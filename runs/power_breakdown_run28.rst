Power breakdown of run 28
=========================

Release 1.0 draws 41.59 mW at the slow corner in sign-off's power check on
the sustained workload (run 28). ``make power_breakdown`` rebuilds that
figure from run 28's final database, sign-off's slow SPEF and sign-off's
activity annotation, and splits it by instance and pin. It was run on run
28's build, read in place, and gave 41.96 mW, 0.9% over sign-off's figure.
The difference is the one that ``supply_current`` also shows, because both
read the functional SDC with propagated clocks, which sign-off's power step
does not.

A clock-network cell is one that drives a clock net (tree buffers, the
delay buffers of the tree builder, the clock gates, the ``axi_clk`` delay
chain) or a load cell that the tree builder hangs on one. The clock-pin
internal power of every register and SRAM is moved to the clock network.
It is read from OpenSTA's own per-pin power lines, which the script checks
against the registers' internal power (14.794 mW against 14.795 mW).

.. list-table:: Run 28 at slow_1p08V_125C, mW
   :header-rows: 1

   * - Category
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock network
     - 24.448
     - 7.501
     -
     - 31.949
     - 76.1%
   * - Registers
     - 3.360
     - 1.135
     -
     - 4.496
     - 10.7%
   * - Combinational
     - 1.491
     - 3.910
     -
     - 5.401
     - 12.9%
   * - SRAMs
     - 0.040
     - 0.000
     -
     - 0.040
     - 0.1%
   * - Leakage
     -
     -
     - 0.073
     - 0.073
     - 0.2%
   * - Total
     - 29.340
     - 12.546
     - 0.073
     - 41.959
     - 100%

Of the clock network, 20.48 mW is in its 3,924 cells and 11.49 mW in the
clock pins of the registers and SRAMs. Every unnamed cell is given the unit
of most of its loads, or else of its drivers, so the unit table is an
attribution, not a hierarchy.

.. list-table:: Run 28 by unit, mW
   :header-rows: 1

   * - Unit
     - Clock network
     - Registers
     - Combinational
     - Total
   * - ``u_lane_rx`` (8)
     - 9.35
     - 1.47
     - 1.40
     - 12.22
   * - ``u_reply_lane`` (8)
     - 7.88
     - 1.48
     - 0.84
     - 10.27
   * - ``u_register_file``
     - 9.69
     - 0.15
     - 0.11
     - 9.98
   * - ``u_capture``
     - 1.47
     - 1.16
     - 1.95
     - 4.58
   * - ``u_field_matcher`` (8)
     - 2.10
     - 0.13
     - 1.05
     - 3.28
   * - ``u_sequencer``
     - 1.14
     - 0.06
     - 0.02
     - 1.22
   * - other
     - 0.32
     - 0.05
     - 0.03
     - 0.41

Findings
--------

The findings are ranked by the power that a fix could recover in sign-off's
measure. Every saving below is an estimate from run 28's figures. No fix
was tried.

**1. Delay buffers of the core_clk tree.** The tree builder pads the short
branches of ``core_clk`` (clock gates of the condition masks, slot lengths
and profiles in ``u_register_file``, and the SRAM clock pins) with 265
``sg13g2_buf_16`` in 74 chains of 1 to 11 stages. They take 4.52 mW, 10.8%
of the block. A delay stage needs no drive, so padding with
``sg13g2_dlygate4sd3_1`` or ``sg13g2_buf_2`` would recover most of it, an
estimated 3.5 to 4.0 mW. The fix is a delay-cell list for the tree
builder's balancing in the clock stage (``flow/lib/cts.tcl`` and the
block's clock file), judged against the skew record.

**2. Free-running registers whose data rarely changes.** 3,174 of the
6,598 registers are clocked directly by the tree, and their clock pins take
11.40 mW. The 3,424 registers behind clock gates take 0.03 mW. Of the
free-running ones, 1,818 have a D input that toggles on fewer than 1% of
the clock edges in the workload, and their clock pins take 6.96 mW. Note
that OpenSTA adds the Liberty's conditional and default clock-pin groups of
``sg13g2_sdfrbpq_1``, so sign-off counts about twice the clock-pin energy
that the Liberty's states give. Gating these registers with the kit's clock
gate could recover an estimated 4 mW after the gates' own power. The RTL is
frozen, so this is reported only. It belongs to the next RTL revision
(enables on the lane counters and comparator state) or to a clock-gating
step after synthesis, and either needs the design review first.

.. list-table:: Free-running registers with D toggling under 1%, run 28
   :header-rows: 1

   * - Unit
     - Registers
     - Clock-pin power (mW)
     - Largest groups
   * - ``u_lane_rx``
     - 645
     - 2.48
     - ``symbol_count``, ``good_count``, ``bad_count``, ``error_count``
   * - ``u_register_file``
     - 505
     - 1.94
     - ``slot_length_select``, ``cond_mask_select``
   * - ``u_reply_lane``
     - 274
     - 1.06
     - ``trig_length``, ``stream_addr``, ``remaining_q``
   * - ``u_field_matcher``
     - 244
     - 0.95
     - ``partial_q``, ``hit``
   * - ``u_sequencer``
     - 105
     - 0.42
     - ``sources``
   * - other
     - 45
     - 0.11
     -

**3. Tree depth.** The ``core_clk`` tree has a mean insertion delay of
3.0 ns. Its 2,785 tree and delay buffers (1,747 ``sg13g2_buf_8`` and 1,038
``sg13g2_buf_16``) take 18.70 mW, and its 3,325 clock nets carry 70.0 pF of
wire and 60.1 pF of pin load. The wire alone takes 3.36 mW. The leaf
buffers (703 on ``core_clk``) stay with any tree, so a tree of 2.2 ns
shortens only the upper levels (5.28 mW on ``core_clk``) and the padding of
finding 1. Scaling the upper levels by 2.2/3.0 gives an estimated 1.4 mW,
on top of finding 1. The ``axi_clk`` delay chain (13 ``sg13g2_buf_4`` and
one delay cell) takes 0.03 mW and is not worth changing.

**4. Cells sized above 1 with large slack.** 4,467 cells of size 2 and up
have a setup slack over 1.0 ns at the slow corner with sign-off's SPEF, and
take 2.58 mW, mostly ``sg13g2_buf_2`` (1,928) and ``sg13g2_buf_4``
(1,074). 921 of them are repair buffers (1.71 mW). Downsizing them, for
example with ``repair_timing`` recovery in the ECO stage (``flow/lib/eco.tcl``)
against the same slack, could recover an estimated 0.8 mW.

**5. Repair and hold buffers.** The flow's repair cells take 2.78 mW:
4,861 ``place*`` (2.13 mW), 1,067 ``hold*`` (0.36 mW), 199 ``wire*``
(0.20 mW), 177 ``fanout*`` (0.08 mW), and 69 ``rebuffer*``, 22
``load_slew*``, 10 ``weak_buffer*`` and 4 ``eco_*`` cells at under
0.01 mW together. They overlap finding 4, and no more than a few tenths of
a milliwatt beyond it can be expected, because most of them fix slew and
hold.

**6. SRAMs.** The eight banks take 0.10 mW in sign-off's figure, 0.06 mW
of it in their clock pins. The bank is enabled only in a cycle of a
streamer read or a host grant (``ram_enable = stream_read | host_grant`` in
``reply_lane``), so nothing drives them needlessly. ``A_MEN`` is high in
3.7% of the cycles in the workload. OpenSTA evaluates the Liberty's access
conditions (``A_MEN & A_REN``) as if the pins were independent, which
counts about 1/27 of the accesses. With the Liberty's 29 to 37 pJ per
access, the banks' real access power is estimated at 1.0 mW, which no fix
recovers.

.. list-table:: Estimated savings against run 28's 41.59 mW
   :header-rows: 1

   * - Finding
     - Fix
     - Flow stage
     - Estimate (mW)
   * - 1. Delay buffers of ``core_clk``
     - pad with delay cells or ``sg13g2_buf_2``
     - clock tree
     - 3.5 to 4.0
   * - 2. Free-running registers with rare data
     - clock gates
     - RTL or after synthesis, reviewed
     - 4
   * - 3. Tree of 2.2 ns
     - fewer upper levels
     - clock tree
     - 1.4
   * - 4. Oversized cells with slack over 1 ns
     - downsizing
     - ECO
     - 0.8
   * - 5. Repair and hold buffers
     - beyond finding 4
     - placement and routing repair
     - 0.2

Findings 1 and 3 together reach the 10% cut (4.2 mW) without an RTL
change, in estimate. Nothing here was measured after a change, and the
baseline for the cut is the developers' own baseline run, not run 28.
