Runs
====

Every run of the flow that decided something, newest last. Setup WNS is at
the slow corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty,
hold WNS at the fast corner with 50 ps, with ideal clocks up to placement and
propagated clocks from the clock tree on. Cells are placed cells without fill, decap or tap. The area is
standard-cell area without the macros, whose 637,759 um2 come on top.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - C
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - 01
     - 42bc6a5
     - 8
     - placement
     - +0.053
     - 0.0
     - -0.210
     - not run
     - not run
     - 51,192
     - 842,916
     - 47.5%
   * - 02
     - d3afc00
     - 8
     - placement
     - +0.445
     - 0.0
     - -0.210
     - not run
     - not run
     - 52,547
     - 855,190
     - 49.3%
   * - 03
     - b7afaa5
     - 6
     - placement
     - +0.604
     - 0.0
     - -0.210
     - not run
     - not run
     - 45,275
     - 761,201
     - 46.2%
   * - 04
     - d3afc00
     - 8
     - clock tree (from run 02)
     - +0.443
     - 0.0
     - +0.080
     - not run
     - not run
     - not counted
     - not counted
     - not measured
   * - 05
     - d3afc00
     - 8
     - global routing (from run 04)
     - +0.257
     - 0.0
     - +0.080
     - 0
     - not run
     - 56,738
     - not counted
     - not measured
   * - 06
     - b7afaa5
     - 6
     - detailed routing, stalled at 40% of the first pass
     - +0.233
     - 0.0
     - -0.109
     - 0
     - not reached
     - 50,090
     - 871,689
     - 49.8%
   * - 07
     - b7afaa5
     - 6
     - detailed routing, stalled at 40% of the first pass
     - -0.720
     - -33.9
     - -0.036
     - 0
     - not reached
     - not counted
     - not counted
     - not measured
   * - 08
     - b7afaa5
     - 6
     - detailed routing, no router violation; ECO, GDS and sign-off not completed
     - +0.263
     - 0.0
     - -0.205
     - 0
     - 0 (router)
     - 50,024
     - 871,748
     - 49.8%
   * - 09
     - b7afaa5
     - 6
     - route stage, no router or antenna violation; ECO reroute unfinished; sign-off run on the routed database
     - +0.111 (global routing), -1.962 (sign-off, routed)
     - 0.0 (global routing), -166.1 (sign-off, routed)
     - -0.541 (global routing), -0.111 func and -2.397 shift (sign-off, routed)
     - 0
     - 0 (router)
     - 49,681
     - 855,582
     - 49.3%

   * - 11
     - fa7a3db
     - 6
     - stopped in global placement (GPL-0305)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 48,618 (synthesis)
     - not reached
     - not reached
   * - 12
     - fa7a3db
     - 6
     - clock tree; stopped after 3 h 45 min in global routing's hold repair
     - +0.586 (placement), +0.451 (clock tree), -8.190 (global routing, before repair)
     - 0.0 (placement, clock tree), -743.5 (global routing, before repair)
     - -0.210 (placement), +0.080 (clock tree), -1.172 (global routing, before repair)
     - 0
     - not run
     - 47,096 (placement)
     - 786,417 (placement)
     - 47.0% (placement)

   * - 16
     - fa7a3db
     - 6
     - first global routing; stopped for the trials of run 18's record
     - +0.586 (placement), +0.506 (clock tree), -6.019 (global routing, before repair)
     - 0.0, 0.0, -564.9
     - -0.210, +0.080, -0.721
     - 0
     - not run
     - 47,096 (placement)
     - 786,417 (placement)
     - 47.0% (placement)
   * - 17
     - fa7a3db
     - 6
     - signals to TopMetal1, density 0.50; routed; stopped in the ECO stage's reroute of 1,697 nets
     - +0.586 (placement), +0.506 (clock tree), -0.498 (global routing), -0.885 (routed, extracted)
     - 0.0, 0.0, -16.0, -16.3
     - -0.210, +0.080, +0.018, -0.077
     - 0
     - 0 (router)
     - 47,096 (placement)
     - 786,417 (placement)
     - 47.0% (placement)
   * - 18
     - fa7a3db
     - 6
     - signals to TopMetal1, density 0.40; final database, GDS, views and sign-off (SIGNOFF FAIL)
     - -0.052 (placement), -0.288 (clock tree), -0.656 (global routing), -1.220 (routed, extracted), -0.424 (sign-off)
     - -0.1, -12.4, -43.1, -87.3, -17.74 (sign-off)
     - -0.211, +0.080, +0.080, -0.038, +0.021 (sign-off)
     - 0
     - 0 (router); sign-off: main DRC rules clean, 1 LVS short, 4 antenna nets
     - 47,304 (placement)
     - 789,438 (placement); 897,186 (sign-off)
     - 47.1% (placement), 50.7% (final)

   * - 19
     - fa7a3db
     - 6
     - run 18 through the route stage, then the ECO stage with antenna rounds, GDS, views and sign-off (SIGNOFF FAIL)
     - -0.423 (sign-off)
     - -17.72 (sign-off)
     - sign-off passes
     - 0
     - 0 (router); sign-off: 1 LVS short, no antenna net
     - as run 18
     - as run 18
     - as run 18

   * - 20
     - fa7a3db
     - 6
     - transition limit, clock leaf split, two sizing ECO rounds; final database, GDS, views and sign-off (SIGNOFF FAIL on three stale pending rows; clock slew open)
     - +0.455 (placement), +0.424 (clock tree), +0.217 (global routing), -0.020 (routed, extracted), +0.172 (final, extracted), +0.325 (sign-off)
     - 0.0 at every stage but routed (-0.0)
     - -0.211, +0.080, +0.036, -0.022, +0.071, +0.096 (sign-off)
     - 0
     - 0 (router); sign-off: DRC main rules clean, LVS clean, no antenna net
     - 47,590 (placement)
     - 795,320 (placement); 927,620 (sign-off)
     - 47.3% (placement), 51.7% (final)

   * - 21
     - fa7a3db
     - 6
     - run 20's placement; clock split past dummy loads, ECO split of the largest tree buffers; final database, GDS, views and sign-off (SIGNOFF PASS)
     - +0.455 (placement), +0.424 (clock tree), +0.252 (global routing), -0.141 (routed, extracted), +0.320 (first ECO round, extracted), +0.452 (sign-off)
     - 0.0 at every stage but routed (-0.7)
     - -0.211, +0.080, +0.080, -0.021, +0.077, +0.100 (sign-off)
     - 0
     - 0 (router); sign-off: DRC main rules clean, LVS clean, no antenna net
     - 47,590 (placement)
     - 795,320 (placement); 927,106 (sign-off)
     - 47.3% (placement), 51.7% (final)

   * - 22
     - fa7a3db
     - 6
     - ``make signoff`` from a clean checkout of 28970db on a new machine (SIGNOFF PASS)
     - +0.455 (placement), +0.424 (clock tree), +0.252 (global routing), -0.141 (routed, extracted), +0.320 (final, extracted), +0.452 (sign-off)
     - 0.0 at every stage but routed (-0.7)
     - -0.211, +0.080, +0.080, -0.021, +0.078, +0.100 (sign-off)
     - 0
     - 0 (router); sign-off: SIGNOFF PASS, 28 checks
     - 47,590 (placement)
     - 795,320 (placement); 927,110 (sign-off)
     - 47.3% (placement)

   * - 23
     - fa7a3db
     - 6
     - ``make signoff`` from a clean checkout of 8f38112: weak single-size drivers buffered at placement, diodes on the data inputs, LEF antenna figures (SIGNOFF PASS, every stage margin met)
     - +0.606 (placement), +0.481 (clock tree), +0.254 (global routing), -0.285 (routed, extracted), +0.180 (final, extracted), +0.316 (sign-off)
     - 0.0 at every stage but routed (-0.3)
     - -0.210, +0.080, +0.063, +0.024, +0.076, +0.096 (sign-off)
     - 0
     - 0 (router); sign-off: SIGNOFF PASS, 28 checks
     - 47,606 (placement)
     - 795,556 (placement); 929,256 (sign-off)
     - 47.3% (placement), 51.7% (final)

   * - 24
     - fa7a3db
     - 6
     - ``make signoff`` from a clean checkout of 44580ac: the core reset's and ``scan_en``'s buffer trees rebuilt as balanced trees at placement (SIGNOFF PASS, every stage margin met)
     - +0.613 (placement), +0.588 (clock tree), +0.254 (global routing), -0.188 (routed, extracted), +0.218 (final, extracted), +0.361 (sign-off)
     - 0.0 at every stage but routed (-4.0)
     - -0.210, +0.080, +0.075, -0.006, +0.067, +0.095 (sign-off)
     - 0
     - 0 (router); sign-off: SIGNOFF PASS, 28 checks
     - 47,241 (placement)
     - 795,828 (placement); 931,435 (sign-off)
     - 47.3% (placement), 51.8% (final)
   * - 25
     - fa7a3db
     - 6
     - build of 8defc00 from a clean clone, the ECO stage redone after d140bcb and d8c9e7d: cumulative antenna ratios repaired to 10% under the limits (SIGNOFF PASS, every stage margin met; the stricter antenna reading leaves no marker)
     - +0.613 (placement), +0.588 (clock tree), +0.254 (global routing), -0.282 (routed, extracted), +0.113 (final, extracted), +0.260 (sign-off)
     - 0.0 at every stage but routed (-8.9)
     - -0.210, +0.080, +0.075, -0.003, +0.049, +0.076 (sign-off)
     - 0 (global routing); 1 in the ECO's incremental route
     - 0 (router); sign-off: SIGNOFF PASS, 28 checks
     - 47,241 (placement)
     - 795,828 (placement); 932,433 (sign-off)
     - 47.3% (placement), 51.8% (final)
   * - 26
     - fa7a3db
     - 6
     - ``make signoff`` from a clean checkout of d8c9e7d (SIGNOFF PASS, the same figures as run 25)
     - +0.613 (placement), +0.588 (clock tree), +0.254 (global routing), -0.282 (routed, extracted), +0.113 (final, extracted), +0.260 (sign-off)
     - 0.0 at every stage but routed (-8.9)
     - -0.210, +0.080, +0.075, -0.003, +0.049, +0.076 (sign-off)
     - 0 (global routing); 1 in the ECO's incremental route
     - 0 (router); sign-off: SIGNOFF PASS, 28 checks
     - 47,241 (placement)
     - 795,828 (placement); 932,433 (sign-off)
     - 47.3% (placement), 51.8% (final)
   * - 27
     - fa7a3db
     - 6
     - build of ee38c4d through the route stage's extraction: the estimates' wire RC from the kit's extraction rules and LEF, capacitance scaled as sign-off scales it (no ECO, no sign-off)
     - +0.636 (placement), +0.601 (clock tree), +0.259 (global routing), -0.262 (routed, extracted)
     - 0.0 at every stage but routed (-0.5)
     - -0.210, +0.080, +0.082, -0.021
     - 0 (global routing)
     - 0 (router)
     - 46,760 (placement)
     - 788,150 (placement)
     - 47.1% (placement)
   * - 28
     - 070d90a
     - 6
     - ``make signoff`` from a clean clone of e97a461 beside the checkout: the closure changes (estimate from the kit's RC data, decap, ECO overflow bound, clock stage, AXI readies); SIGNOFF FAIL on the record check alone, judged against run 26's figures; ``rc_correlation`` and ``check_views`` failed (the latter fixed in the check)
     - +0.640 (placement), +0.362 (clock tree), +0.387 (global routing), -0.326 (routed, extracted), -0.119 (first ECO round, extracted), -0.068 (final, extracted), +0.076 (sign-off)
     - 0.0 at every stage but routed (-2.5), first ECO round (-0.2) and final (-0.1)
     - -0.209, +0.080, +0.081, +0.012, +0.032, +0.035, +0.058 (sign-off)
     - 0 (global routing); 0 in each ECO reroute
     - 0 (router); sign-off: 29 checks passed, record failed
     - 46,886 (placement)
     - 790,833 (placement); 913,391 (sign-off)
     - 47.2% (placement), 51.2% (final)
   * - 29
     - 070d90a
     - 6
     - ``make signoff`` from a clean clone of 1c51837 beside the checkout, fast-forwarded to 2347995 before its sign-off step (SIGNOFF PASS, lock and record judged; the same stage figures, DEF and netlist as run 28)
     - +0.640 (placement), +0.362 (clock tree), +0.387 (global routing), -0.326 (routed, extracted), -0.068 (final, extracted), +0.076 (sign-off)
     - 0.0 at every stage but routed (-2.5), first ECO round (-0.2) and final (-0.1)
     - -0.209, +0.080, +0.081, +0.012, +0.035, +0.058 (sign-off)
     - 0 (global routing); 0 in each ECO reroute
     - 0 (router); sign-off: SIGNOFF PASS, 30 checks
     - 46,886 (placement)
     - 790,833 (placement); 913,391 (sign-off)
     - 47.2% (placement), 51.2% (final)

   * - 30
     - 070d90a
     - 6
     - ``make signoff`` from a clean clone of 765dbf8 (release 1.0) on another machine of the same kind; departs from run 28 at the floorplan (handle order); SIGNOFF FAIL on the record check alone
     - +0.618 (placement), +0.444 (clock tree), +0.490 (global routing), +0.095 (routed, extracted), +0.103 (final, extracted), +0.234 (sign-off)
     - 0.0 at every stage
     - -0.210, +0.080, +0.074, +0.028, +0.080, +0.096 (sign-off)
     - 0 (global routing); 0 in each ECO reroute
     - 0 (router); sign-off: 29 checks passed, record failed
     - 46,962 (placement)
     - 792,597 (placement); 915,842 (sign-off)
     - 47.2% (placement), 51.3% (final)
   * - 31
     - 070d90a
     - 6
     - as run 30, on the project's current machine: every stage output equals run 30's; release 1.1's baseline (41.23 mW)
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - 46,962 (placement)
     - as run 30
     - as run 30
   * - 32
     - 070d90a
     - 6
     - 4-thread trial through global routing: the planned ``core_clk`` tree after its review (skew 0.329 ns at the tree, 0.360 ns at global routing, slow)
     - +0.619 (placement), +0.628 (clock tree), +0.500 (global routing)
     - 0.0
     - -0.208, +0.056, +0.085
     - 0 (global routing)
     - not routed
     - as run 33
     - not measured
     - not measured
   * - 33
     - 070d90a
     - 6
     - as run 32 with the gate roots and single-load levels changed (skew 0.306 ns at the tree, 0.341 ns at global routing, mean 1.569 ns, slow)
     - +0.619 (placement), +0.628 (clock tree), +0.500 (global routing)
     - 0.0
     - -0.208, +0.056, +0.083
     - 0 (global routing)
     - not routed
     - 47,202 (placement)
     - 796,012 (placement)
     - 47.3% (placement)
   * - 34
     - 070d90a
     - 6
     - ``make signoff`` from a clean clone of 49b6d40 (run 33's tree, platform Liberty); SIGNOFF FAIL: the tree's nets named as their buffers stopped every netlist check and sign-off's extraction of 1,341 clock nets; run 34b repeats its ECO at a 0.30 ns margin
     - +0.619 (placement), +0.628 (clock tree), +0.500 (global routing), +0.007 (routed, extracted), +0.185 (final, extracted), +0.185 (sign-off, clock nets unextracted); run 34b: +0.304 (final, extracted)
     - 0.0 at every stage
     - -0.208, +0.056, +0.083, -0.003, +0.081, +0.081 (sign-off)
     - 0 (global routing); 0 in each ECO reroute
     - 0 (router); sign-off: DRC and LVS passed
     - 47,202 (placement)
     - 796,012 (placement); 842,268 (sign-off)
     - 47.3% (placement), 48.9% (final)
   * - 35
     - 070d90a
     - 6
     - ``make signoff`` from a clean clone of 56f67dc (run 34 with the tree's net names fixed and the ECO margin at 0.30 ns); SIGNOFF FAIL on the record check alone, against release 1.0's record; power 32.08 mW; final core_clk skew 0.421 ns (slow)
     - +0.619 (placement), +0.628 (clock tree), +0.500 (global routing), -0.025 (routed, extracted), +0.301 (final, extracted), +0.301 (sign-off)
     - 0.0 at every stage
     - -0.208, +0.056, +0.083, +0.057, +0.083, +0.083 (sign-off)
     - 0 (global routing); 0 in each ECO reroute
     - 0 (router); sign-off: DRC and LVS passed
     - 47,202 (placement)
     - 796,012 (placement); 842,016 (sign-off)
     - 47.3% (placement), 48.9% (final)
   * - 36
     - 070d90a
     - 6
     - as run 33 (its placement, 4 threads) with the tree balanced after legalization: early taps and register-driving gate roots on ``sg13g2_buf_8``, the read data gate one level higher (skew 0.261 ns at the tree, 0.290 ns at global routing, mean 1.561 ns, slow)
     - +0.619 (placement), +0.602 (clock tree), +0.503 (global routing)
     - 0.0
     - -0.208, +0.058, +0.080
     - 0 (global routing)
     - not routed
     - 47,202 (placement)
     - 796,012 (placement)
     - 47.3% (placement)
   * - 37
     - 070d90a
     - 6
     - ``make signoff`` from a clean clone of 177e63c (run 36's tap balance), stopped at its sign-off step; ``make record`` on its build: SIGNOFF PASS, record written; power 32.02 mW; final core_clk skew 0.396 ns (slow)
     - +0.619 (placement), +0.602 (clock tree), +0.503 (global routing), -0.173 (routed, extracted), +0.316 (final, extracted), +0.316 (sign-off)
     - 0.0 at every stage
     - -0.208, +0.058, +0.080, +0.060, +0.074, +0.074 (sign-off)
     - 0 (global routing); 0 in each ECO reroute
     - 0 (router); sign-off: DRC and LVS passed
     - 47,202 (placement)
     - 796,012 (placement); 845,492 (sign-off)
     - 47.3% (placement), 49.0% (final)
   * - 41
     - 070d90a
     - 6
     - 4-thread trial through global placement without spares: the places of the ECO sites' registers for the spare plan
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
     - not judged
     - not judged
   * - 42
     - 070d90a
     - 6
     - first full run of release 1.2's flow: 121 spare clusters fixed at the floorplan, the clock ECO stage after detailed routing; final core_clk skew 0.358 ns (slow); SIGNOFF FAIL on the trace_clk synchronizer's clock slew (195.7 ps typical) and the record; make spare_cells failed on one spare flop left PLACED
     - +0.615 (placement), +0.593 (tree), +0.480 (global routing), +0.301 (sign-off)
     - 0.0 at every stage
     - +0.081 (fast)
     - 0
     - 0 (router), 0 antenna violations
     - 48,217 (placement)
     - 812,267 (placement); 863,250 (sign-off)
     - 47.9% (placement), 49.6% (final)
   * - 43
     - 070d90a
     - 6
     - release 1.2's record: a clean clone of f97a16c at 8 threads, then make record; SIGNOFF PASS (29 passed, record written); final core_clk skew 0.358 ns (slow); make spare_cells passed
     - +0.615 (placement), +0.593 (tree), +0.480 (global routing), +0.330 (sign-off)
     - 0.0 at every stage
     - +0.081 (fast)
     - 0
     - 0 (router), 0 antenna violations
     - 48,217 (placement)
     - 812,267 (placement); 863,272 (sign-off)
     - 47.9% (placement), 49.6% (final)
   * - 44
     - 070d90a
     - 6
     - release 1.2's release run: make signoff from a clean clone of 323b4ee at 8 threads; SIGNOFF PASS with the lock and record checks judging (30 passed, record 19 of 19); every stage output equal to run 43's (GDS and SPEF without their dates)
     - as run 43
     - 0.0 at every stage
     - as run 43
     - as run 43
     - as run 43
     - 48,217 (placement)
     - 812,267 (placement); 863,272 (sign-off)
     - 47.9% (placement), 49.6% (final)
   * - 45
     - a2ef22f
     - 6
     - the core reset pin sampled by one flop, the AXI slave's stage on the core synchronizer's first stage: make signoff from a clean clone of a2ef22f at 8 threads, then make record; SIGNOFF OPEN (28 passed, crossings open on its tool: row, record written); final core_clk skew 0.380 ns (slow)
     - +0.601 (placement), +0.600 (tree), +0.501 (global routing), -0.248 (routed, extracted), +0.317 (sign-off)
     - 0.0 but for the routed database (-0.3)
     - +0.079 (fast)
     - 0
     - 0 (router), 0 antenna violations
     - 48,505 (placement)
     - 815,419 (placement); 868,586 (sign-off)
     - 48.0% (placement), 49.7% (final)
   * - 46
     - a2ef22f
     - 6
     - release 1.3's release run: make signoff from a clean clone of bee82fa at 8 threads beside run 45, sign-off again from 674d88e with run 45's record; SIGNOFF OPEN (29 passed, record 19 of 19, crossings open on its tool: row); every stage output equal to run 45's (GDS and SPEF without their dates)
     - as run 45
     - as run 45
     - as run 45
     - as run 45
     - as run 45
     - as run 45
     - as run 45
     - as run 45
   * - 38
     - 070d90a
     - 6
     - release 1.1: ``make signoff`` from a clean clone of 077fc8d (run 37's flow with its record); SIGNOFF PASS with the lock and record checks judging; every stage output equal to run 37's
     - as run 37
     - 0.0 at every stage
     - as run 37
     - as run 37
     - as run 37
     - 47,202 (placement)
     - 796,012 (placement); 845,492 (sign-off)
     - 47.3% (placement), 49.0% (final)
   * - 39
     - 070d90a
     - 6
     - trial on a copy of run 37's final database (4 threads): ``flow/lib/clock_eco.tcl`` hangs the four latest clock gates one level higher and reroutes 8 clock nets; final core_clk skew 0.396 to 0.346 ns (slow, flow extraction and sign-off's SPEF), not a stage of release 1.1's flow
     - +0.316 (final, extracted); sign-off slack check: +0.316
     - 0.0
     - +0.065 (fast)
     - 0 (incremental global routing)
     - 0 (router), 0 antenna violations
     - as run 37
     - as run 37
     - as run 37
   * - 40
     - 070d90a
     - 6
     - release 1.1's release run: ``make signoff`` from a clean clone of 230f9b6 on the machine that replaced the one of runs 31 to 39; SIGNOFF PASS with the lock and record checks judging; every stage output equal to run 38's (GDS and SPEF without their dates); the kit's extra DRC rules (862) on its own GDS: 0 markers, 9,661 s
     - as run 37
     - 0.0 at every stage
     - as run 37
     - as run 37
     - as run 37
     - 47,202 (placement)
     - 796,012 (placement); 845,492 (sign-off)
     - 47.3% (placement), 49.0% (final)

Records: ``01_first_placement.rst``, ``02_gated_placement.rst``,
``03_comparators_6.rst``, ``04_clock_tree.rst``, ``05_global_route.rst``,
``06_first_route.rst``, ``07_route_layers.rst``,
``08_first_full_pass.rst``, ``09_gate_roots.rst``,
``11_wire_capacitance.rst``, ``12_scaled_repair.rst``,
``16_layers_and_density.rst``, ``20_transition_split_eco.rst``,
``21_clock_split.rst``, ``22_clean_signoff.rst``,
``23_weak_drivers.rst``, ``24_balanced_trees.rst``,
``25_antenna_margin.rst``, ``26_figures.rst``, ``27_rc_estimate.rst``,
``28_closure.rst``, ``29_release.rst``, ``30_rebuild.rst``,
``31_baseline.rst`` (with ``31_manifest.txt``), ``32_clock_plan.rst``
(runs 32 and 33), ``34_confirm.rst``, ``35_confirm.rst``, ``36_tap_balance.rst``, ``37_record.rst``, ``38_release.rst``, ``39_skew_eco.rst``, ``40_release.rst`` (with ``40_manifest.txt``), ``41_eco_sites.rst``, ``42_spares.rst``, ``43_record.rst`` (with ``43_manifest.txt``), ``44_release.rst`` (with ``44_manifest.txt``), ``45_core_reset.rst`` (with ``45_manifest.txt``), ``46_release.rst`` (with ``46_manifest.txt``), ``power_breakdown_run28.rst``,
``timing_correlation_run28.rst``,
``views.rst`` (the hand-off views on run 26's database) and
``flow_history.rst`` (how the flow's settings were reached).
