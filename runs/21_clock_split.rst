Run 21: clock leaf nets with dummy loads, and the ECO stage's clock split
=========================================================================

Run 20 ended sign-off with one clock pin over the clock-slew limit:
``cond_mask[197]`` at 183.9 ps against 150 ps at the typical corner. Its
record took the cause for the gap between the clock stage's placement
estimate and the routed wire. Reading the net on run 20's final database
with sign-off's typical-corner parasitics (an OpenROAD script, 4 threads)
showed another cause:

.. code-block:: text

   net clknet_1_1_0_u_register_file.gen_condition\[2\].gen_mask_word\[0\].gen_mask_byte\[3\].gated_clk
     ANTENNA_315 .. ANTENNA_319                sg13g2_antennanp  (five diodes)
     clkload397                                sg13g2_buf_2     INPUT  1696.3  549.8
     cond_mask\[197\]$_DFF_PN0_                sg13g2_sdfrbpq_1 INPUT  1513.4  451.5 slew 0.1867
     cond_mask\[198\]$_DFF_PN0_                sg13g2_sdfrbpq_1 INPUT  1868.6  425.5 slew 0.1495
     cond_mask\[201\]$_DFF_PN0_                sg13g2_sdfrbpq_1 INPUT  1916.1  417.9 slew 0.1488
     cond_mask\[202\]$_DFF_PN0_                sg13g2_sdfrbpq_1 INPUT  1923.3  682.5 slew 0.1351
     clkbuf_1_1_0_...gated_clk                 sg13g2_buf_16    OUTPUT 1699.2  553.8

``clkload397`` is a dummy load that the tree builder put on the net for
balance; its output is open. The clock stage's split took any net with a
tree buffer among its sinks for a branch, so it never looked at this one.
Of the 1,464 register leaf nets on that database, this was the only one over
96 ps at the typical corner. The ECO stage's clock sizing did not help
either: its first round made the driver an ``sg13g2_buf_16``, and its second
round looked only at the smaller tree buffers, so it reported no tree
buffer over 0.18 ns although the flow's own extraction read 0.240 ns at
``cond_mask[197]`` (slow corner), the same as sign-off's slow extraction.

Fixes (e31bbaf)
---------------

- The leaf-net search and the split move into ``flow/lib/clock_split.tcl``,
  which the clock stage and the ECO stage share. A tree cell whose output is
  open (a dummy load) and an antenna diode no longer make a net a branch,
  and neither counts as a sink.
- The ECO stage's clock sizing takes every tree buffer, the root buffer's
  kind too, and splits the leaf net of a driver that has no larger cell
  into groups of at most 100 um with an ``sg13g2_buf_4`` each.

Trial: the second ECO round on run 20
-------------------------------------

The second round alone, at 4 threads, on run 20's first-round database and
its extraction (``6_eco.odb``), then the GDS, and sign-off's
``parasitics``, ``slack``, ``electrical`` and ``clocks`` checks
(``--only``, with its own ``--out``):

.. code-block:: text

   timing: 6_final_start setup WNS 0.172 ns TNS 0.0 ns (slow), hold WNS 0.071 ns (fast)
   eco: 3 drivers of electrical misses, 3 resized, 0 buffered
   eco: 1 tree buffers over 0.18 ns of clock slew, 0 resized, 1 split by 3 sg13g2_buf_4
   eco: 8 cells added or resized
   eco: 22 nets to route again
   timing: 6_final setup WNS 0.172 ns TNS 0.0 ns (slow), hold WNS 0.081 ns (fast)

   PASS  electrical   19 of 19 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 201 s
   PASS  slack        39 of 39 items passed, 202 s
   FAIL  clocks       22 of 23 items passed, 481 s
           fail pending/*: nothing fails under the pending row trg:clocks: remove the row
   figures: period_ns=8.533 setup_slack_ns=0.32413 hold_slack_ns=0.095681
   slew/func/typ_1p20V_25C pass 102.96 ps (at most 150), cond_mask[516]$_DFF_PN0_/CLK; 0 of 6596 pins over

The clocks check's only miss was the pending row, which had nothing left
to list, and the row was removed (fc0a839).

Run 21
------

Run 21 restarts run 20 at the clock stage, whose inputs the fix changed. A
clean clone of e31bbaf got run 20's databases up to placement, which have
the same inputs, and ran the steps of ``make signoff`` after its clean step
(``make gds views power_sources``, the sign-off command with ``--record``
and the project's checks), 8 threads. make redid the clock stage and every
stage after it, and reused synthesis, floorplan and placement. The checkout
was fast-forwarded to fc0a839 during detailed routing; that commit changes
only the README and the pending list, which no stage reads.

.. code-block:: text

   clock: 677 clock leaf nets over 0.15 ns split by 1668 sg13g2_buf_4
   timing: 4_cts setup WNS 0.424 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   timing: 5_1_grt_initial setup WNS -0.688 ns TNS -28.3 ns (slow), hold WNS 0.008 ns (fast)
   timing: 5_1_grt setup WNS 0.252 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   route: 0 router violations
   route: 56 antenna violations after round 0
   route: 3 antenna violations after round 1
   route: 0 antenna violations after round 2
   timing: 5_route_extracted setup WNS -0.141 ns TNS -0.7 ns (slow), hold WNS -0.021 ns (fast)
   eco: 36 drivers of electrical misses, 33 resized, 3 buffered
   eco: 2 tree buffers over 0.18 ns of clock slew, 2 resized, 0 split by 0 sg13g2_buf_4
   eco: 90 cells added or resized
   eco: 251 nets to route again
   timing: 6_eco_extracted setup WNS 0.320 ns TNS 0.0 ns (slow), hold WNS 0.077 ns (fast)
   eco: 3 drivers of electrical misses, 3 resized, 0 buffered
   eco: 0 tree buffers over 0.18 ns of clock slew, 0 resized, 0 split by 0 sg13g2_buf_4
   eco: 4 cells added or resized
   eco: 16 nets to route again
   timing: 6_final setup WNS 0.320 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)

The clock stage split one leaf net more than in run 20 (677 against 676),
with three buffers more; that is the net with the dummy load. The clock
stage took 11 minutes, global routing 7, the route stage 72, the two ECO
rounds 22 and 12, each extraction about 2, GDS and views 7, the sign-off
command 23 and the project's checks 6.

Sign-off (``--record``):

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.45202 ns (at least 0), u_sequencer.gen_condition[0].u_condition.sources[34]$_DFF_PN0_/Q to timer_value[36]$_DFFE_PN0N_/D
   slack hold/func/fast_1p32V_m40C pass 0.10028 ns (at least 0), cond_mask[231]$_DFF_PN0_/Q to cond_mask[229]$_DFF_PN0_/SCD
   slack hold/shift/fast_1p32V_m40C pass 0.10028 ns (at least 0), cond_mask[231]$_DFF_PN0_/Q to cond_mask[229]$_DFF_PN0_/SCD
   clocks slew/func/typ_1p20V_25C pass 101.52 ps (at most 150), cond_mask[750]$_DFF_PN0_/CLK; 0 of 6596 pins over
   electrical slew/func/slow_1p08V_125C pass 0 pins over; worst gen_lane[0].u_reply_lane.u_ram.u_sram/A_ADDR[5] 0.4972 ns (at most 0.5952)
   ir drop/VDD pass 0.15283 % (at most 3), 1.83 mV at clkbuf_leaf_195_core_clk_regs (566.837, 1361.25)
   ir drop/VSS pass 0.261 % (at most 3), 3.13 mV at delaybuf_132_core_clk (1031.28, 850.889)
   size cells pass 37609 cells (at most 96000), buffers and ties aside; 64000 planned
   PASS  clocks       22 of 22 items passed, 466 s
   PASS  lvs          10 of 10 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 1374 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   figures: ... cell_area_um2=9.2711e+05 wire_length_um=5.3244e+06 power_mw=47.564 period_ns=8.533 setup_slack_ns=0.45202 hold_slack_ns=0.10028 ...
   SIGNOFF PASS trg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks:

.. code-block:: text

   scan_shift: PASS
   xcheck: PASS (RTL and synthesized netlist)
   check_floorplan: PASS utilization 51.7% on the final database (48% to 52%)
   check_floorplan: PASS aspect ratio 1.600 (2201.3 x 1375.9 um)
   check_floorplan: PASS port registers (longest 60.6 um, cap_out_data[23] to cap_out_data\[23\]$_DFF_PN0_; 0 ports without one)
   check_floorplan: all passed
   stage_wns: 3_place: setup WNS 0.455 ns, at least 0.60 ns, fail (build/trg/3_place.log)
   stage_wns: 4_cts: setup WNS 0.424 ns, at least 0.35 ns, pass (build/trg/4_cts.log)
   stage_wns: 5_1_grt: setup WNS 0.252 ns, at least 0.15 ns, pass (build/trg/5_1_grt.log)
   stage_wns: signoff: setup WNS 0.452 ns, at least 0.00 ns, pass (build/signoff/trg/report.json)
   rc_correlation: median error +13.5%, mean +26.7%, largest +932.7%
   rc_correlation: 2100 of 15043 nets (14.0%) within 10%, at least 90% needed
   current_density: PASS (worst 35.0%, VSS Metal1)
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.086 ns (req_addr[14]$_DFFE_PP_/Q to u_register_file.register_write_q[3]$_DFFE_PN0P_/D), 0 below 0.08 ns
   crossing_hold: PASS

A clean clone of 6b512be then rebuilt synthesis to global routing alone
(``make global_route``, 8 threads, 37 minutes). Its ``1_synth.v``,
``2_floorplan.odb``, ``3_1_global_place.odb``, ``3_place.odb``,
``4_cts.odb`` and ``5_1_grt.odb`` have the same SHA-256 as the files that
run 21 used or made, so the databases that run 21 took over from run 20 are
those a clean build makes. The later stages were not rebuilt a second time.

Run 21 is signed off. Two of the project's own targets stay missed: the
setup margin after placement (the database is run 20's) and the RC
correlation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - Setup WNS after placement, clock tree, global routing (ns)
     - +0.455, +0.424, +0.217
     - +0.455, +0.424, +0.252
   * - Setup WNS, routed database, flow extraction (ns)
     - -0.020
     - -0.141
   * - Sign-off setup / hold (ns)
     - +0.325 / +0.096
     - +0.452 / +0.100
   * - Worst clock slew, typical corner (ps)
     - 183.9 (1 pin over 150)
     - 101.5 (none over)
   * - Cell area at sign-off (um2)
     - 927,620
     - 927,106
   * - Sign-off verdict
     - SIGNOFF FAIL (stale pending rows), clock slew open
     - SIGNOFF PASS

Trials on the open targets
--------------------------

Both were run at 4 threads beside run 21, on run 20's databases, and
change nothing in the flow yet.

Placement margin. A second pass on run 20's placed database, with
``repair_design -slew_margin 20 -cap_margin 20`` (94 buffers, 235 resized
cells), then the placement stage's own ``repair_timing`` again:

.. code-block:: text

   timing: trial_start setup WNS 0.455 ns TNS 0.0 ns (slow), hold WNS -0.211 ns (fast)
   timing: trial_design setup WNS 0.455 ns TNS 0.0 ns (slow), hold WNS -0.211 ns (fast)
   final |  0 |  13 |  0 |  0 |  5 |  +0.0% |  0.552 |  -78.5 |  0.0 |  3 | gen_lane\[1\].u_reply_lane.trig_start$_DFF_PN0_/D
   timing: trial_second setup WNS 0.552 ns TNS 0.0 ns (slow), hold WNS -0.211 ns (fast)

The second timing repair gained 97 ps by resizing 13 cells, still 48 ps
short of +0.60 ns. The worst path ends at ``trig_start`` of reply lane 1
from a source register of the sequencer's condition 0 through twenty
cells, two of them ``sg13g2_buf_1`` repair buffers on nets of 0.06 and
0.10 pF.

RC correlation. ``scripts/rc_correlation.py`` on run 20's global-routing
and final databases, with the estimate's settings changed in a scratch copy
of the flow library and technology file:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Nets within 10%
     - Median error
   * - flow as it is: the kit's LibreLane via resistance (2 ohm a cut), wire capacitance x 1.40 (run 20)
     - 14.1%
     - +13.4%
   * - the technology LEF's via resistance (20 ohm a cut, as sign-off's extraction takes), x 1.40
     - 7.7%
     - +68.7%
   * - the LEF's via resistance, x 1.12
     - 10.7%
     - +44.7%

Scaling run 20's estimates by one factor after the fact (0.6 to 1.0) put at
most 15.7% of the nets within 10% (at 0.80 to 0.85). The estimate's error
spreads too widely from net to net for any single scale to meet the
target: most of these nets have wire delays of a few picoseconds, where the
global router's layer and via choice and the detailed router's detours
differ from net to net.
