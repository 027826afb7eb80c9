Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case and fixed in the
plan. Rows R1 to R14 come from the first review, and rows S1 to S4 from a
second review of the revised plan. Rows C1 to C14 are faults found during
closure, after the first signed-off runs, in the design, the flow, the
checks and the documents. Rows K1 to K5 and L1 and L2 come from two
reviews of the release 1.1 clock plan before its first trial, by working
cases through it. Rows F1 to F6 are faults of release 1.0 found after its
release, in its clock tree, its timing and its rebuild on other machines.
Rows P1 to P9 come from one review of release 1.2's spare plan and clock
ECO stage before their first full run, by working cases through them.

Bench runs are named as in ``+test=NAME``. Every bench run named below
passes on the RTL, the synthesized netlist and the final netlist in
sign-off's bench and gate-level checks of run 26. The floorplan check, the scan shift simulation
and the four-state check pass on run 26's databases, and run 26 gave
``SIGNOFF PASS`` in both modes at the slow, typical and fast corners. Runs 28
and 29 carry every closure fix below, and run 29 gave ``SIGNOFF PASS`` with
the lock and record checks judging. The bench runs pass in their sign-off
too.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A condition rewritten word by word passes through an empty mask,
       "all" of nothing is true, and replies leave
     - serious
     - Enables on profiles and conditions. An empty mask is false
     - ``rewrite``, run 26
   * - R2
     - A host read two cycles after a streamer read overwrites the one
       ``A_DOUT`` register, and the frame leaves with a good CRC over wrong
       bytes
     - serious
     - Streamer and host capture registers, each loaded after its own read
     - ``bankread``, run 26
   * - R3
     - A 0 shifted through a reset synchronizer resets the domain in
       ``shift``
     - serious
     - ``reset_sync`` passes the pin through in ``test_mode``
     - scan shift simulation on the final netlist, ``core_reset``, run 26
   * - R4
     - After a core reset the decoder counts false disparity errors and a
       joined frame a false bad CRC
     - serious
     - Disparity from the first non-neutral symbol, no CRC event for a
       joined frame, D21.5 during reset
     - ``core_reset``, ``errors``, run 26
   * - R5
     - A hold miss of 0.1 ns between ``core_clk`` and ``axi_clk`` passes
       block and chip timing
     - serious
     - ±0.15 ns window on ``axi_clk``, stated as the allowed pin skew
     - sign-off timing in ``func`` at the slow, typical and fast
       corners, and ``crossing_hold`` (hold at every endpoint between the
       two clocks, none below 0), run 26
   * - R6
     - A core reset 0.3 ns before a bank write's edge writes a cleared
       address
     - serious
     - No asynchronous reset on SRAM pin registers (see S1)
     - ``check_floorplan``, ``core_reset``, run 26
   * - R7
     - An outline of twice the synthesized area ends near 58% utilization
     - serious
     - Outline projected from synthesis, scan flops and 18%
     - ``check_floorplan`` on the final database (51.8%), run 26
   * - R8
     - Capture pins beside row B put a stage 1 register inside a macro
     - serious
     - Pins over at least 310 um below row B's keep-out
     - ``check_floorplan`` at placement and on the final database, run 26
   * - R9
     - The cell count leaves out 3,700 cells that the flow adds
     - serious
     - Additions listed, C set from the placed count
     - cell counts in the runs table, and C12 below
   * - R10
     - The reply lanes fill a 120 um channel to 68%
     - serious
     - 150 um channel, AXI staging in the main region, 60% limit
     - ``check_floorplan`` at placement and on the final database, run 26
   * - R11
     - A 10-bit byte index wraps, so a field hits twice in a long frame
     - serious
     - 11-bit saturating index, offsets 0 to 1020
     - ``matcher``, run 26
   * - R12
     - Registered SRAM inputs latch the first address a cycle late, leaving
       a gap after SOF
     - minor
     - First address formed from the trigger transport register
     - ``replies``, ``workload``, run 26
   * - R13
     - A transmit port register in the channel is 191 um from its pin
     - minor
     - Transmit port registers in row A's gaps
     - ``check_floorplan`` at placement and on the final database, run 26
   * - R14
     - A timer for the start level never starts
     - minor
     - A timer also starts when armed in its level
     - ``sequencer``, run 26
   * - S1
     - A core reset just before an edge, through the asynchronous assertion
       of ``reset_sync``, captures a bank write with a partly cleared
       address, and the wrong word is later sent with a good CRC
     - serious
     - Assertion synchronized too. SRAM pin registers and their logic use
       the synchronous reset, on timed paths
     - ``core_reset`` (reset in a bank write's cycle), ``check_floorplan``,
       run 26
   * - S2
     - A reset of one domain clears the crossing's launch flops in
       mid-cycle, an untimed change at the other domain
     - serious
     - Both resets asserted on their own clocks, crossing launch registers
       on a synchronous reset
     - sign-off timing in ``func`` at three corners, ``core_reset``,
       ``axi_reset``, run 26
   * - S3
     - An AXI reset alone strands a host read in the core domain, whose
       late data can answer the next read
     - serious
     - The synchronized AXI reset cancels it, and ready stays low until the
       core side is idle
     - ``axi_reset`` (first read returns its own data), run 26
   * - S4
     - The length of hits and flags was undefined, so "all" had no defined
       outcome
     - minor
     - One-cycle hits and events, successive levels for separate fields,
       flags as levels
     - ``sequencer``, run 26
   * - C1
     - A transfer offered in the ``axi_clk`` cycle that starts at the edge
       where the core reset asserts was accepted, because the ready outputs
       were registered, and it completed with the core domain already in
       reset (answered with SLVERR)
     - serious
     - The AXI slave gates the ready outputs with a stage on ``axi_clk``
       that samples the core synchronizer's first stage, the only flop that
       samples ``core_rst_n``, so they are low in every cycle that starts
       with the core domain in reset wherever the pin's fall meets the
       clock. Only a reset that acts at the middle ``core_clk`` edge of an
       ``axi_clk`` cycle still completes a transfer at the next edge,
       answered with SLVERR, as Interface, Resets states
     - ``core_reset`` (a bank write and a bank read in each phase), run 28;
       ``make reset_view`` (each flop that samples a reset pin one edge
       late, in each phase of a write and of a read) and the reset rows of
       ``make final_floorplan``, run 45
   * - C2
     - The receive throughput figure was summed from the lanes' symbol
       counters, which count every cycle out of reset, so it read 8.0 with
       idle lanes and could not fail
     - moderate
     - The figure counts the symbols of good frames that the block decoded,
       only where the lane's good-frame count equals the model's. With gaps
       of idles between the frames it reads below 8 and fails
     - ``workload``, run 28
   * - C3
     - The ECO's incremental reroute went on with any global-route overflow,
       so a large overflow would have reached the detailed router unseen
     - serious
     - The reroute and each antenna round read the router's congestion table
       and stop the stage above a bound of 4 tracks, or on router violations
       left after the last reroute
     - ECO stage log of run 28 (overflow 0 in each reroute), and the stop
       seen once on run 26's routed database with the bound set to 0
   * - C4
     - The block had no decap, so the supply's local charge came only from
       the grid and the cells' own capacitance
     - moderate
     - 500 pF of the kit's decap (``sg13g2_decap_8`` of 35.5 fF and
       ``sg13g2_decap_4`` of 17.9 fF) is placed before detailed routing,
       first where the grid's drop is highest. The fill and the ECO leave it
       in place
     - route stage log, sign-off DRC, LVS and drop, run 28
   * - C5
     - The clock tree was mended after it was built (1,916 leaf nets split
       by 1,873 buffers in run 26, ``axi_clk`` delayed by a chain of single
       buffers), and no skew figure for each clock had been read since run 09
     - moderate
     - The split had taken every buffer of a clock-buffer cell type, and
       1,776 of its 1,873 buffers were on data nets. It now splits clock nets
       only, the tree builder clusters sinks within 40 um without the
       smallest buffer, and ``axi_clk`` gets a delay chain sized once from
       the gap at both corners. ``make clock_skew`` reports insertion delay
       and skew for each clock and corner after the tree and at sign-off
     - ``clock_skew``, run 28
   * - C6
     - The technology script kept the kit's clock gate usable although the
       kit's place-and-route list excludes it, so repair could add or resize
       clock gates
     - moderate
     - The kit's list is kept whole, so a clock gate appears only where the
       RTL's ``clock_gate`` instantiates one, and repair has no other size to
       swap it to. A dont_touch on the gates was tried and stopped the
       rebuild of the ``scan_en`` tree at their SCE pins (RSZ-3006)
     - synthesis and placement logs, run 28
   * - C7
     - ``make signoff`` passed ``--record``, so sign-off's record check never
       judged a run, and the lock check found no lock folder in a run's
       clean clone
     - moderate
     - ``make signoff`` no longer records, and ``make record`` rewrites the
       recorded figures on purpose. Runs 28 and 29 were made where the lock
       check finds the locked limits
     - sign-off's ``lock`` check in runs 28 and 29, and its ``record``
       check in run 29 against run 28's recorded figures
   * - C8
     - ``make signoff`` wrote into the checkout (the power sources of the
       sign-off configuration and the stage WNS table)
     - minor
     - Both are written under the build folder, and ``make power_sources``
       fails when the committed sources differ from the placed database's
     - ``power_sources``, run 28
   * - C9
     - The corner of the drop and current density figures was not stated,
       and sign-off took the typical one
     - moderate
     - The drop and the current density are judged at the slow corner, and
       the supply current is given at the slow, typical and fast corners
     - sign-off ``ir``, ``current_density``, ``supply_current``, run 28
   * - C10
     - The documents gave the signal layers as Metal1 to TopMetal1, while
       the flow routes signals on Metal2 to TopMetal1
     - minor
     - The documents state Metal2 to TopMetal1. The floorplan check reads
       the range from the technology settings
     - ``check_floorplan`` (routing range, pin layers), run 26
   * - C11
     - The reason given for leaving the kit's extra DRC rules out of each
       sign-off run was a tile time from run 09
     - minor
     - The reason is their run time of 133 to 155 minutes on this die, and
       they run on the release's GDS separately
     - extra rules on the GDS of runs 23 to 25, and on run 28's GDS (862
       rules, no marker), whose DEF run 29 repeated
   * - C12
     - The plan sized the block at about 32,000 placed cells, and placement
       gave 47,241 at C = 6, the lowest C allowed
     - moderate
     - The planned size is 38,000 cells as sign-off counts them (buffers
       and ties aside, 37,609 in run 26), and the frozen outline is a goal
       on the die area. The register file alone holds 3,248 flops
     - sign-off ``size`` and die-area goal, run 28
   * - C13
     - Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is timed by
       neither constraint file, and the reset pins then reach the flops
       through the synchronizer bypass
     - minor
     - Not timed. Integration notes, Scan, states what the tester must hold
       during capture, and capture runs at the shift rate
     - none (stated as a condition of use)
   * - C14
     - The RC correlation check compared the global-routing estimate with
       the extraction of the final database after the ECO, took the worst
       load on each side separately, and the estimate used other resistance
       and capacitance data than the extraction
     - moderate (the open target)
     - The check compares the same driver-to-load arc against the route
       stage's own extraction, and the estimate takes its layer and cut
       values from the kit's extraction rules and LEF, with each cut's
       resistance scaled by the router's cuts per global-route via
     - ``rc_correlation``, runs 27 and 28. It still fails: 24.2% of nets
       within 10% against 90% in run 28 (14.6% in run 26), because the error
       spreads from net to net, as ``signoff/pending`` states
   * - K1
     - The plan budgets 0.21 ns of ``core_clk`` skew at the tree stage (0.17
       typical, 0.12 fast). The plan's own clock stage, run at 2 threads on
       the current flow's floorplan with the gathering in global placement,
       gives 0.418 ns at the slow corner, 0.252 typical and 0.150 fast
       (mean 1.522, 0.965 and 0.648 ns), over the stage limit of 0.29 ns.
       Tap nets carry 68 to 259 fF against the 83 fF of the stage table,
       so the taps alone differ by about 0.1 ns
     - serious
     - Budget each level from the loads that the bisection gives, not from
       a full tree of eight, and balance the taps by their sinks. About 500
       registers per main tap leave one to eight branch buffers spread over
       the whole 550 by 417 um region
     - skew at slow, typical and fast on the first trial's 4_cts, with the
       load of every net above the leaves
   * - K2
     - The growth allowance of 0.06 ns rests on no net below the taps being
       longer than about 300 um. On the same tree 12 of 13 tap nets, 22 of
       65 branch nets and 20 of 24 nets inside the large gates' subtrees
       span more than 300 um (tap mean 539 um, branch up to 690 um). Those
       are the lengths whose capacitance grew about 1.8 times in run 28. A
       branch at 149 fF grown to 230 fF goes from 0.204 to 0.248 ns and its
       slew from 0.133 to 0.195 ns (slow Liberty), over the 0.18 ns limit
     - serious
     - Hold every net below the taps to about 300 um (more taps in the main
       region, or a span limit at the tap and branch levels as well as the
       leaf), or allow the growth measured on run 28 for nets of 300 to
       800 um
     - skew at the tree and at global routing of the first routed trial,
       growth at most 0.06 ns, and the clock stage's list of net spans
   * - K3
     - The read data gate (166 registers) and the reply read gates keep
       their spread subtrees. Their nets reach 1,164 um, and the latest
       registers of the tree are ``condition_read_q`` and
       ``profile_read_q`` at 1.815 ns against a mean of 1.522 ns (slow),
       which sets most of the skew of K1
     - serious
     - Place the read data registers as a group near their gate, or give
       that gate its own tap, and count its subtree's wire in the budget
     - latency of the read data registers against the mean at 4_cts
   * - K4
     - The plan clocks each macro at most 0.05 ns before its read
       registers and its ``A_CLK`` pins together. On the same tree the eight
       ``A_CLK`` pins arrive from 1.401 ns (lane 2) to 1.610 ns (lane 5) at
       the slow corner, a spread of 0.21 ns, because the channel taps and
       their branches carry 101 to 256 fF
     - moderate
     - Give the eight macro leaf buffers one branch of equal length from
       the channel bar, and check each macro against its read registers
     - ``A_CLK`` latency and the read path slack per lane at 4_cts
   * - K5
     - ``trace_clk`` keeps the tree builder's tree, and at the slow corner
       the clock pins of the ``u_trace_reset`` synchronizer see 0.344 and
       0.274 ns of slew, over the flow's 0.18 ns clock slew limit
     - minor
     - Check the slew of every clock pin of ``axi_clk`` and ``trace_clk``
       at the tree stage and give the driver a larger cell there, not in
       the ECO
     - clock pin slew per clock in 4_cts's electrical report
   * - L1
     - The clock plan gives no power figure. Of run 28's 31.95 mW clock
       network (76.1% of 41.96 mW at the slow corner), the tree can remove
       at most its padding (4.52 mW) and upper levels (5.28 mW), while the
       11.49 mW in register and SRAM clock pins stays with any tree, so the
       network stays near 22 mW, about two thirds of the block
     - serious
     - The plan states the clock power that its tree is expected to draw
       (cells, wire and clock pins, workload activity, slow corner) and
       adds it to its acceptance table at the clock-tree stage and on the
       final database. It states that the 11.40 mW on free-running
       registers needs clock gating in the RTL, under its own review
     - ``power_breakdown`` on the first routed trial, clock network in mW
       against run 28's 31.95 mW
   * - L2
     - The ``axi_clk`` tree gives 0.628, 0.393 and 0.271 ns without its
       chain (slow, typical, fast, on the current flow's clock-tree
       database), not 0.8 ns, so the chain is one
       ``sg13g2_dlygate4sd3_1`` (0.72, 0.45, 0.30 ns) and one
       ``sg13g2_buf_4`` (0.116, 0.072, 0.048 ns). The chain is sized from
       slow and fast only, and the 0.07 ns at typical is neither measured
       nor accepted
     - minor
     - The plan gives the measured ``axi_clk`` figure and adds a row for
       the difference of the two mean insertion delays, at most 0.07 ns at
       every corner, at the clock-tree stage and on the final database.
       The cells track within 4% between corners, which gives about
       0.02 ns at typical with the nominal mix
     - clock stage log and ``clock_skew`` at the three corners on the first
       trial
   * - F1
     - Release 1.0's ``core_clk`` has a mean insertion delay of 3.011 ns at
       the slow corner (35% of the period) and 0.740 ns of skew on the final
       database (0.555 ns in run 26), and the typical corner is not measured
     - serious
     - A tree planned from the floorplan (specification, clock tree), with
       the gates' registers gathered in placement; ``clock_skew`` reports
       the typical corner and the global-routing stage
     - release 1.1 (run 38): mean 1.559 ns on the final database (slow);
       skew 0.261 ns at the tree and 0.290 ns at global routing, but
       0.396 ns on the final database, over the 0.35 ns target and open
       in the pending list; typical skew 0.254 ns
   * - F2
     - Setup WNS falls from +0.640 to +0.362 ns at the clock tree, and
       sign-off setup from +0.260 (run 26) to +0.076 ns (run 28)
     - moderate
     - The planned tree's shorter clock paths, and an ECO margin of 0.30 ns
       now that the flow's timing equals sign-off's
     - release 1.1 (run 38): +0.602 ns after the tree and +0.316 ns at
       sign-off
   * - F3
     - The tree builder spaced buffers every 70 um and padded short
       branches with 265 ``sg13g2_buf_16``, and about 370 gates crowded the
       core's middle beside byte groups spread over 300 um
     - moderate
     - Buffers only at branch points, gates beside their gathered
       registers, no padding
     - runs 32 to 34: 1,975 clock cells and 43,000 um2 against 3,329 and
       104,916 um2 on the same placement; release 1.1 (run 38): clock
       network 22.1 mW against run 31's 31.2 mW
   * - F4
     - One delay cell and 13 buffers delay ``axi_clk`` only to match 3 ns of
       ``core_clk``, and the pins' window rests on that match at every
       corner
     - minor
     - The chain is sized from the new latency, and the two means are held
       within 0.07 ns at three corners
     - release 1.1 (run 38): one delay cell and two buffers; means
       0.092, 0.031 and 0.007 ns apart on the final database (slow,
       typical, fast), over the 0.07 ns acceptance at the slow corner;
       crossing hold +0.189 ns at worst (fast)
   * - F5
     - On the same final database the flow read -0.068 ns and sign-off
       +0.076 ns (run 28), and the ECO repairs from the flow's figure
     - serious
     - The flow reads the cells' Liberty that sign-off reads (the kit's
       newer copy gives every input pin a capacitance range), and the final
       timing reads its SPEF before and after the constraints
     - ``runs/timing_correlation_run28.rst``: both +0.076 ns on run 28's
       database; release 1.1 (run 38): flow and sign-off both +0.316 ns
   * - F6
     - A rebuild of release 1.0 on another machine departs from run 28 at
       the floorplan, and its record check fails
     - serious
     - Registers that share a pin are ordered by name, not by handle;
       every ``make signoff`` writes a manifest of stage hashes and tools
     - runs 30 and 31 equal each other at every stage; run 28 reproduced
       with malloc on transparent huge pages; the fixed floorplan is equal
       under three allocator settings; runs 37 and 38 equal at every
       stage on one machine; run 40, release 1.1's release run on the
       machine that replaced that one, equal to run 38 at every stage
   * - P1
     - A spare flop with a tied clock is an unclocked register, which the
       flow's and sign-off's timing checks refuse, and an ECO could not
       clock it without editing the tree
     - serious
     - Spare flops are live: clocked from a leaf of the planned
       ``core_clk`` tree, reset by the core reset, enabled by ``scan_en``
       and stitched into a ``core_clk`` chain, with only ``D`` tied
     - ``make spare_cells`` and the scan shift simulation, run 43
   * - P2
     - The reset and ``scan_en`` trees are built with 8 loads per buffer,
       the kit's fanout limit, so an ECO that adds a flop finds no free
       pin on them
     - serious
     - The spare flops are on both trees from the floorplan on, so the tree
       builders count them
     - ``make spare_cells``, run 43
   * - P3
     - A fix that keeps the base layers needs a hold delay cell or an
       antenna diode, as the closure ECOs of release 1.0 did, and cannot
       add either
     - serious
     - Every cluster holds one ``sg13g2_dlygate4sd3_1`` and one
       ``sg13g2_antennanp``
     - ``make spare_cells`` (mix), run 43
   * - P4
     - The clock ECO judged before routing: run 39's gate moves read
       0.312 ns unrouted against 0.346 ns routed, and its hold was checked
       only on the old wires
     - moderate
     - The clock ECO is a stage after detailed routing. ``make stage_wns``
       holds its rerouted and re-extracted database to setup and hold of
       at least 0, and the ECO rounds repair on fresh extractions after it
     - ``make stage_wns``, runs 42 and 43: the stage kept setup at -0.141 ns and hold at +0.052 ns on its own extraction
   * - P5
     - A later metal-only ECO starts from a rebuild that differs from the
       released masks, and the ``frozen`` check, which compares the ECO
       with that rebuild, passes masks that were never checked
     - serious
     - The release run must equal the recorded run at every stage output,
       and the integration notes tell an ECO to compare its rebuild with
       the release run's manifest first
     - run 44's manifest against run 43's
   * - P6
     - Spares added after global placement take whatever space is left,
       which is least where the logic, and so the likely ECO sites, are
       densest
     - moderate
     - Clusters are fixed at the floorplan on a staggered lattice of
       radius 100 um, with a row of extra clusters over the sequencer and
       register file
     - ``make spare_cells`` (spread), run 43: 97.9 um at worst
   * - P7
     - The floorplan gives every tie load its own tie cell, and spares
       tied before that step would get scattered ties outside their
       clusters
     - minor
     - Spares are laid down after the tie repair, with two ties of their
       own in each cluster, marked don't-touch
     - ``make spare_cells`` (ties), run 43
   * - P8
     - ``global_connect`` skips a don't-touch cell, so spares marked before
       their supplies are connected have none (the first floorplan trial
       of the spares warned so for every gate)
     - serious
     - The marks are set after the supply connection
     - floorplan log and LVS, runs 42 and 43
   * - P9
     - Global placement releases every fixed standard cell that the
       floorplan held at its pins, and would release the spares with them
     - serious
     - The release leaves the spares fixed, and every later legalization
       keeps fixed cells in place
     - ``make spare_cells`` (places against the floorplan) failed on run 42, where repair left one spare flop PLACED, and passes on run 43, where every stage fixes the spares again
