Runs 16 to 18: bounded hold repair, TopMetal1 for signals, placement density
==========================================================================

Run 12 never left global routing, because its hold repair rerouted the nets
of every delay cell that it placed, in a design whose first global routing
already detoured around the crowded middle of the core. Three changes
followed, each judged at the first global routing before it went into a
full run.

Run 16: hold repair bounded (113e7ad, then c6a71ac)
---------------------------------------------------

The global-routing stage now repairs setup on its own and then hold with
``repair_timing -hold -max_buffer_percent 0.5``; when the bound is reached
the tool stops with ``RSZ-0060``, which the stage catches and reports, and
the ECO stage repairs what is left on extracted wires. A trial of the catch
on run 15's clock-tree database, with a bound of 0.2% and a hold margin of
0.5 ns on placement parasitics, stopped after 102 delay cells in 36 s and
the session carried on:

.. code-block:: text

   [INFO RSZ-0032] Inserted 102 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   catch rc 1 message <RSZ-0060> errorcode <NONE> took 36 s

Run 16 is ``make signoff`` in a clean checkout of c6a71ac (RTL fa7a3db,
C = 6, 8 threads). It reproduced run 12's placement and run 15's clock
tree and first global routing to the last figure:

.. code-block:: text

   cells: 47096 placed cells (no fill, decap or tap), 7463 of them buffers
   timing: 3_place setup WNS 0.586 ns TNS 0.0 ns (slow), hold WNS -0.210 ns (fast)
   clock: 446 enable drivers moved next to their clock gates
   timing: 4_cts setup WNS 0.506 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   timing: 5_1_grt_initial setup WNS -6.019 ns TNS -564.9 ns (slow), hold WNS -0.721 ns (fast)

It was stopped in global routing once the two trials below had shown a
better starting point.

Trials at the first global routing
----------------------------------

Each trial ran the first global routing and its timing report only, at 4
threads, with the stage's layer adjustments (0.65 on Metal2, 0.15 above).

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock stage setup WNS (ns)
     - Extra iterations
     - Wire (m)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - run 15's clock-tree database, signals on Metal2 to Metal5 (run 16)
     - +0.506
     - 45
     - 7.56
     - -6.019
     - -564.9
     - -0.721
   * - the same database, signals on Metal2 to TopMetal1
     - +0.506
     - 27
     - 7.13
     - -3.441
     - -288.3
     - -0.243
   * - placement density 0.40, signals on Metal2 to TopMetal1
     - -0.288
     - 10
     - 6.38
     - -0.950
     - -59.4
     - +0.008
   * - routability-driven placement at 0.50, signals on Metal2 to TopMetal1
     - -0.692
     - 9
     - 7.75
     - -1.287
     - -40.5
     - -0.002

With TopMetal1 open to signals the router used 4.5% of its tracks, and
Metal5 offered 718,276 tracks against 640,581, so most of the gain came
from the layers below. Placement at 0.50 had packed the logic into the
middle of the area below row B and left its corners empty
(``16_placed_density_050.png``, run 16); at 0.40 it fills the width of the
core (``16_placed_density_040.png``, the trial). Its placement ended at -0.052 ns against
+0.586 ns, on paths from the sequencer's condition sources through an
``sg13g2_nand4_1`` that drives 0.12 pF at 2.16 ns of slew; the first
global routing lost 0.66 ns from the clock stage, against 6.5 ns at 0.50.
The routability-driven placement added 1,594 cells (48,690) and read worse
than the density change. The requirements let signals use Metal1 to
TopMetal1; the clock trees stay on Metal3 to Metal5.

Run 17: signals on Metal2 to TopMetal1 (d5c193e)
------------------------------------------------

``make signoff`` in a clean checkout of d5c193e, 8 threads:

.. code-block:: text

   timing: 4_cts setup WNS 0.506 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   timing: 5_1_grt_initial setup WNS -3.441 ns TNS -288.3 ns (slow), hold WNS -0.243 ns (fast)
   [INFO RSZ-0038] Inserted 276 buffers in 267 nets.
   [INFO GRT-0012] Found 342 antenna violations.
   [INFO GRT-0015] Inserted 674 diodes.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RSZ-0038] Inserted 125 buffers in 95 nets.
   timing: 5_1_grt setup WNS -0.498 ns TNS -16.0 ns (slow), hold WNS 0.018 ns (fast)

The whole global-routing stage took 26 minutes, and hold repair placed 3
delay cells, far from its bound. The worst setup path at the end of the
stage starts at ``cond_mask[991]``, an ``sg13g2_sdfrbpq_1`` whose output
carries 0.46 pF at 2.91 ns of slew (limit 2.51 ns) into the condition
logic. The electrical report lists 22 slew misses, among them the SRAMs'
``A_DIN[14]`` at 1.45 ns against 0.60 ns, and four gated-clock buffers over
the fanout limit of 8 (up to 20), where antenna repair hung diodes on long
leaf nets.

Its first detailed routing took about 90 minutes (eight iterations, 36,253
violations after the first), against 37 at a density of 0.40, and its
two antenna rounds about 90 more (74 nets, then 1, then none). The routed
database read -0.885 ns setup (TNS -16.3) and -0.077 ns hold after
extraction. The ECO stage, with the 1.5 ns transition limit of c2a714d,
changed 669 cells (431 slew misses, 192 buffers, 160 hold buffers) and had
1,697 nets to route again; that reroute had not ended after 40 minutes
when the run was stopped, to give its cores to run 19.

Run 18: placement density 0.40 (c498c1a)
----------------------------------------

``make signoff`` in a clean checkout of c498c1a, 8 threads. Placement
reproduced the 4-thread trial to the last figure:

.. code-block:: text

   cells: 47304 placed cells (no fill, decap or tap), 7671 of them buffers
   cells: cell area 789438 um2, macro area 637759 um2, utilization 47.1%
   timing: 3_place setup WNS -0.052 ns TNS -0.1 ns (slow), hold WNS -0.211 ns (fast)
   clock: 88 root buffers behind clock gates taken out, 282 kept for their load
   timing: 4_cts setup WNS -0.288 ns TNS -12.4 ns (slow), hold WNS 0.080 ns (fast)
   timing: 5_1_grt_initial setup WNS -0.950 ns TNS -59.4 ns (slow), hold WNS 0.008 ns (fast)
   [INFO GRT-0012] Found 196 antenna violations.
   [INFO GRT-0015] Inserted 378 diodes.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   timing: 5_1_grt setup WNS -0.656 ns TNS -43.1 ns (slow), hold WNS 0.080 ns (fast)

Synthesis to the clock tree took 22 minutes and the global-routing stage
14. Timing repair in the stage gained only 0.29 ns. Run again by hand on
the stage's database with ``-verbose``, it made no progress in 357
iterations on the worst path, from ``u_sequencer.gen_condition[0].
u_condition.sources[0]`` to ``trigger_count[10]``:

.. code-block:: text

     1    0.13    2.25    1.85    5.60 v _55666_/Y (sg13g2_nand4_1)
     1    0.11    1.43    1.25    7.67 v _55674_/Y (sg13g2_nand3_1)
   [WARNING RSZ-0062] Unable to repair all setup violations.

The kit's cells allow 2.51 ns of transition, so ``repair_design`` leaves a
single-strength gate on a long net, and ``repair_timing`` does not
rebuffer it. With a tighter limit set on the design before
``repair_design``, on the same database:

.. list-table::
   :header-rows: 1

   * - Transition limit
     - Slew misses
     - Buffers added
     - Cells resized
     - Setup WNS after repair_design (ns)
     - Setup WNS after repair_timing (ns)
     - Hold WNS (ns)
   * - 1.0 ns
     - 1,095
     - 625
     - 854
     - -0.494
     - +0.071
     - -0.189
   * - 1.5 ns
     - 117
     - 50
     - 76 (and 37 by repair_timing)
     - -0.504
     - +0.071
     - +0.080

The ECO stage now repairs to 1.5 ns (19ef642), which changes few cells on
the routed database. Runs 17 and 18 take that stage: the commit reached
both checkouts during their detailed routing, before make came to the ECO
stage, and touches no input of an earlier stage (run 17's checkout carries
it as c2a714d on top of d5c193e). The earlier stages still repair to the
kit's limit.

Run 18: detailed routing, ECO and views
---------------------------------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 27187.   11 min 22 s
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 307.
   [INFO DRT-0195] Start 5th guides tiles iteration.   Number of violations = 0.
   route: 55 antenna violations after round 0
   [INFO GRT-0015] Inserted 87 diodes.
   route: 0 antenna violations after round 1
   timing: 5_route_extracted setup WNS -1.220 ns TNS -87.3 ns (slow), hold WNS -0.038 ns (fast)
   timing: 6_eco_start setup WNS -1.220 ns TNS -87.3 ns (slow), hold WNS -0.038 ns (fast)
   [INFO RSZ-0034] Found 149 slew violations.
   [INFO RSZ-0038] Inserted 101 buffers in 159 nets.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco: 242 cells added or resized
   eco: 603 nets to route again
   route: 0 router violations after the ECO
   eco: 4 antenna violations
   timing: 6_eco setup WNS -0.991 ns TNS -68.0 ns (slow), hold WNS 0.080 ns (fast)

The first detailed routing converged in six iterations and 37 minutes,
against 62 for run 08 at a density of 0.50, and the whole route stage took
70 minutes. The ECO stage took 24 minutes, its reroute of 603 nets
converging in seven iterations, and the views 12 more.

The ECO's timing repair works on the extracted parasitics, and they stay
attached to a net that ``repair_design`` splits. The gate
``_55666_`` (``sg13g2_nand4_1``) still read 2.84 ns of slew after a buffer
was put on its net, so ``repair_timing`` saw no gain from any move and
left the setup misses. The same steps by hand on the routed database read
-0.991 ns with the extracted parasitics and -0.597 ns when every net was
estimated from placement afterwards. The four antenna violations that the
ECO's reroute leaves get no diode, because the stage has no antenna round.

Run 18: sign-off and the project's checks
-----------------------------------------

.. code-block:: text

   OPEN  slack   setup/func/slow_1p08V_125C: -0.42354 ns, u_sequencer.gen_condition[0].u_condition.sources[7]$_DFF_PN0_/Q
                 to timer_value[36]$_DFFE_PN0N_/D; 78 of 14265 endpoints miss, by 17.74 ns in all
   OPEN  clocks  slew/func/typ_1p20V_25C: 262.78 ps (at most 150), cond_mask[197]$_DFF_PN0_/CLK; 12 of 6596 pins over
   OPEN  electrical  slew: gen_lane[1].u_reply_lane.u_ram.u_sram/A_ADDR[5] 0.6175 ns (at most 0.5952);
                 capacitance: load_slew20899/X 344.7 fF (at most 300), load_slew20898/X 309.4 fF
   FAIL  antenna 4 nets break an antenna rule: _14330_ on Metal4 (202.07), cond_mask[345] on Metal5 (276.86),
                 net20831 on Metal3 (244.82) and 1 more
   FAIL  lvs     1 shorts: _31536_ [_72123_/Y (1520.64, 251.37)] with _31537_ [_72124_/X (1522.80, 255.15)]
   SIGNOFF FAIL trg (not signed off): 23 passed; failed: drc, lvs, record; open: slack, clocks, electrical

The drc and record checks failed only on the checkout's older pending rows
``trg:drc`` and ``trg:record``, which main no longer has; the main DRC rule
tables gave no marker.
   PASS  ir      VSS 0.26042 %, VDD 0.153 %
   figures: synth_cells=48610 cell_area_um2=8.9719e+05 wire_length_um=5.2559e+06 power_mw=47.387
            setup_slack_ns=-0.42354 hold_slack_ns=0.021308
   SIGNOFF FAIL trg (not signed off): 22 passed; failed: antenna, drc, lvs, record; open: slack, clocks, electrical

Hold passes in both modes at every corner. The drc and record checks failed
only because the pending rows ``trg:drc`` and ``trg:record`` no longer had
anything under them; the main DRC rule tables gave no marker, and the run
wrote ``runs/signoff.csv``. Both rows are gone.

The worst path is the sequencer's single-cycle step: a condition source
through an inverter and a ``fanout20897`` (``sg13g2_buf_1``) that drives
156 fF at 0.99 ns of slew, then through the condition reduction and the
level logic into a timer register. The design review's R14 names this path.
The ECO's 4 antenna nets and the short came with its reroute of 603 nets,
whose detailed router reported no violation; the short joins the nets on
inputs B and C of ``_72125_`` (``sg13g2_nor3_1``).

The project's checks:

.. code-block:: text

   scan_shift: 6596 of 6596 flops on chains ... scan_shift: PASS
   xcheck: 3028 samples, 0 unknown, 0 other errors (RTL and synthesized netlist)
   stage_wns: 3_place -0.052, 4_cts -0.288, 5_1_grt -0.656, signoff -0.424 ns: FAIL
   current_density: worst 35.0% (VSS Metal1, 0.0822 of 0.235 mA): PASS
   check_floorplan: PASS utilization 50.7% on the final database (48% to 52%)
   check_floorplan: FAIL port registers (longest 104.0 um, s_axi_wvalid to req_write$_SDFFE_PN0P_;
                    3 ports without one: s_axi_arvalid s_axi_awvalid s_axi_bready)
   rc_correlation: ERROR ... [ERROR STA-0107] fast is not the name of a scene.
   crossing_hold: ERROR ... [ERROR STA-0107] fast is not the name of a scene.

The last two load one corner, and the flow's parasitics procedure, which
they call, set the layer RC of both. The procedure now takes the session's
corners, and the typical corner got its wire scale of 1.0. Both scripts
were then run by hand, from the fixed checkout, on run 18's databases and
sign-off's parasitics:

.. code-block:: text

   rc_correlation: median error +15.4%, mean +29.9%, largest +1135.9%
   rc_correlation: 2084 of 14269 nets (14.6%) within 10%, at least 90% needed
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack -0.008 ns
                  (req_wstrb[1]$_DFFE_PP_/Q to u_register_file.register_write_q[1]$_DFFE_PN0P_/D)
   crossing_hold: FAIL

Sign-off's own hold check reads +0.021 ns on that path.

Next steps
----------

* Repair to a transition limit of about 1.5 ns from placement on, not only
  in the ECO stage, so that the global-routing stage starts without weak
  gates on long nets.
* Give the ECO stage's timing repair estimated parasitics on the nets that
  it changes.
* Keep each condition-mask byte's registers nearer to each other, so that
  their gated-clock leaf nets stay short.

Run 19: ECO antenna rounds (f82ecd7)
------------------------------------

Run 19 copied run 18's build folder through the route stage and ran the
ECO stage again with the antenna rounds of 38a2ef3 (its checkout carries
them as f82ecd7 on top of 19ef642, so make redid only the ECO stage and
what follows), then GDS, views and the sign-off command. Sign-off's folder
was emptied first, because the ECO stage reads sign-off's parasitics when
they are newer than the routed database. The ECO repeated run 18's repair
to the cell (242 cells, 603 nets), and its antenna round closed the rest:

.. code-block:: text

   eco: 4 antenna violations after round 0
   [INFO GRT-0015] Inserted 7 diodes.
   route: 0 router violations after antenna round 1
   eco: 0 antenna violations after round 1
   PASS  antenna
   OPEN  slack   setup/func/slow_1p08V_125C: -0.42324 ns ... 78 of 14265 endpoints miss, by 17.72 ns in all
   FAIL  lvs     1 shorts: _31536_ [_72123_/Y (1520.64, 251.37)] with _31537_ [_72124_/X (1522.80, 255.15)]

Setup, clock slew and the electrical misses came out as in run 18 to within
a picosecond. The LVS short is the same one, so it does not come from the
antenna diodes; whether it is already on the routed database before the
ECO stage was not checked. The project's own checks were not run on run
19.
