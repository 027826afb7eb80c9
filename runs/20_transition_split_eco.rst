Run 20: transition limit, clock leaf split and a two-round ECO
==============================================================

Run 18 ended sign-off at -0.424 ns of setup, 262.8 ps of clock slew and
three electrical misses. Reading its reports gave three causes, and each
fix was tried on run 18's or run 19's databases before it went into run 20.

Causes
------

The worst routed path of run 18 (flow extraction, slow corner) ran through
two weak gates on long nets that no stage had rebuffered, because the kit's
transition limit of 2.51 ns let them stand and timing repair does not
rebuffer such a gate:

.. code-block:: text

   1    0.16    2.89    2.32    5.88 v _55666_/Y (sg13g2_nand4_1)
   1    0.09    1.22    1.07    7.79 v _55674_/Y (sg13g2_nand3_1)
                                -1.22   slack (VIOLATED)

On run 19's final database, sign-off's worst path still carried an
``sg13g2_buf_1`` that the ECO stage's electrical repair had put on 156 fF
(``fanout20897``, 0.99 ns of slew, 0.92 ns of delay). The ECO stage read
extracted parasitics, which stay on one part of a net that a buffer splits,
so its repair judged the new buffers without their wires.

The clock pins over 150 ps at the typical corner all sat on gated leaf nets
of the register file that the tree builder had left long. An OpenROAD
script on run 19's final database with sign-off's typical parasitics listed
them:

.. code-block:: text

   net clknet_1_1_0_...gen_mask_byte[3].gated_clk driver sg13g2_buf_8 sinks 4
       x 1513.4-1923.3 y 417.9-682.5            (cond_mask[197]: 262.8 ps)
   net clknet_1_1_1_...gen_counter[1].source_clk driver sg13g2_buf_8 sinks 20
       x 1136.3-2096.8 y 496.8-549.9            (counter_source[12]: 219.3 ps)

Trials
------

Trials 1 to 3 started from run 18's global placement or placement at 4
threads, with the trial settings read from the environment in a scratch
copy of the flow. Each ran placement repair, the clock tree and the
global-routing stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS (ns)
     - Clock tree WNS (ns)
     - Mean ``core_clk`` latency, slow (ns)
     - First global routing WNS (ns)
     - Global routing WNS (ns)
     - Overflow
   * - run 18 (kit limits, buffers every 100 um)
     - -0.052
     - -0.288
     - 2.450
     - -0.950
     - -0.656
     - 0
   * - 1: buffers every 200 um
     - -0.052 (run 18's)
     - -0.325
     - 2.074
     - -0.811
     - +0.239
     - 0
   * - 2: 1.5 ns transition limit from placement
     - +0.455
     - +0.543
     - 2.450
     - -0.307
     - +0.251
     - 0
   * - 3: both
     - +0.455
     - +0.508
     - 2.074
     - -0.260
     - +0.256
     - 0

The limit is kept. The 200 um spacing lowered the latency without gaining
slack at global routing, and the split below then needed 1,588 buffers on
646 leaf nets of trial 3's tree, against 400 on 182 nets of run 18's tree,
because with fewer buffers the gated branches keep longer leaf wires. It
was left at 100 um.

The clock split groups the registers of each leaf net whose slowest clock
pin reads over 0.15 ns at the slow corner (placement parasitics) into
groups of at most 100 um and gives each group away from the driver an
``sg13g2_buf_4``. On run 18's clock-tree database:

.. code-block:: text

   before: 0.322914 counter_source[16]$_DFF_PN0_/CLK
   clock: 182 clock leaf nets over 0.15 ns split by 400 sg13g2_buf_4
   after: 0.157900 gen_lane[7].u_reply_lane.overrun$_DFF_PN0_/CLK

The ECO stage now runs in two rounds with the flow's extraction between
them. The first repairs as before; the second resizes cells only, which
leaves every extracted wire valid, then gives each slew or capacitance miss
the next larger cell of its kind and repairs hold. The second round alone,
on run 19's final database and its extraction (4 threads):

.. code-block:: text

   timing: 6_final_start setup WNS -0.564 ns TNS -29.0 ns (slow), hold WNS -0.008 ns (fast)
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.564 |     -108.0 |      -29.0 |     84 | timer_value\[36\]$_DFFE_PN0N_/D
    final |       0 |      36 |        0 |      0 |     0 |    +0.0% |    0.030 |     -104.0 |        0.0 |      1 | timer_value\[36\]$_DFFE_PN0N_/D
   eco: 21 drivers of electrical misses, 13 resized
   eco: 51 cells added or resized
   eco: 135 nets to route again

Eight of the 21 drivers (``sg13g2_nand4_1``, ``sg13g2_a221oi_1`` and
others) have no larger cell in the kit; their nets break the flow's 1.5 ns
limit, not the kit's. The round then routed 135 nets to no router violation,
and its own timing read +0.030 ns setup and +0.080 ns hold. Sign-off's
``parasitics``, ``slack`` and ``electrical`` checks on that database
(``--only``, run by hand) read:

.. code-block:: text

   figures: period_ns=8.533 setup_slack_ns=0.14322 hold_slack_ns=0.10093
   slew/func/slow_1p08V_125C fail 1 pins over; worst gen_lane[1].u_reply_lane.u_ram.u_sram/A_ADDR[5] 0.6173 ns (at most 0.5952)

So run 19's layout met setup and hold at sign-off after 51 resized cells,
and the two capacitance misses of its ECO buffers were gone. The SRAM
address pin stayed 22 ps over its limit. The flow's extraction read 0.619
ns there too, but the driver is an ``sg13g2_o21ai_1``, which has no larger
cell, so the round left it. The second round now also takes the driver of
every SRAM input above 0.535 ns (10% under the limit) and puts an
``sg13g2_buf_4`` beside each driver that has no larger cell. The sizing
step alone on the same database and extraction:

.. code-block:: text

   A_ADDR5 slew 0.619339
   eco: 26 drivers of electrical misses, 14 resized, 12 buffered
   A_ADDR5 slew after 0.086596

Run 20
------

Run 20 is ``make signoff`` in a clean checkout of 8143cb9, 8 threads. Its
checkout was fast-forwarded to 3cda28c (the router's cut spacing) during
the clock tree, and to cf8e34a (the second round's SRAM-input margin and
drive buffers) and 43c40a9 (its clock-buffer sizing) during detailed
routing. None of these commits changes an input of a stage that had
started, and each stage is redone only when the content of its inputs
changes, so a clean run of 43c40a9 gives every stage the same inputs.

The clock-buffer sizing of the second round, alone on run 19's final
database with the flow's extraction, resized 21 tree buffers and took
``cond_mask[197]`` from 0.358 to 0.285 ns at the slow corner; its 400 um
leaf net is what the clock stage's split now breaks up. With the split, run
20's clock-tree database reads a worst clock-pin slew of 113 ps at the
typical corner with placement parasitics, against 186 ps on run 18's.

Stages up to the routed database (8 threads):

.. code-block:: text

   cells: 47590 placed cells (no fill, decap or tap), 7957 of them buffers
   timing: 3_place setup WNS 0.455 ns TNS 0.0 ns (slow), hold WNS -0.211 ns (fast)
   clock: 676 clock leaf nets over 0.15 ns split by 1665 sg13g2_buf_4
   timing: 4_cts setup WNS 0.424 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   route: global route overflow 0
   timing: 5_1_grt_initial setup WNS -1.119 ns TNS -7.5 ns (slow), hold WNS -0.053 ns (fast)
   timing: 5_1_grt setup WNS 0.217 ns TNS 0.0 ns (slow), hold WNS 0.036 ns (fast)
   route: 0 router violations
   route: 48 antenna violations after round 0
   route: 0 antenna violations after round 2
   timing: 5_route_extracted setup WNS -0.020 ns TNS -0.0 ns (slow), hold WNS -0.022 ns (fast)

Synthesis to the clock tree took 20 minutes, global routing 8, and the
route stage 94, of which the first detailed routing took about 62 minutes
and the two antenna rounds about 31. The clock
split took 1,665 buffers on 676 leaf nets, four times as many as on run
18's tree, which is not explained yet; the trial had measured the slew on
run 18's repaired tree, the stage measures it before repair. The routed
database read -0.020 ns on the flow's extraction, against -1.220 ns in run
18.

The ECO stage's first round, still with buffering repair, changed 105 cells
and rerouted 304 nets. Its detailed reroute went from 2,841 violations
through 328, 274 and 55 and then spent over 26 minutes on one worker in
its fifth iteration, so the run was stopped there. Both rounds now resize
cells only for setup (e0ec4ce), and the run was resumed at the ECO stage in
the same checkout, with the steps of ``make signoff`` after its clean step
(``make gds views power_sources``, the sign-off command with ``--record``
and the project's checks). The earlier stages' inputs were unchanged, and
make reused their databases.

Resumed at e0ec4ce, the ECO stage and sign-off read:

.. code-block:: text

   timing: 6_eco_start setup WNS -0.020 ns TNS -0.0 ns (slow), hold WNS -0.022 ns (fast)
   eco: 40 drivers of electrical misses, 37 resized, 3 buffered
   eco: 3 tree buffers over 0.18 ns of clock slew, 3 resized
   eco: 95 cells added or resized
   eco: 288 nets to route again
   route: 0 router violations after the ECO
   eco: 0 antenna violations after round 1
   timing: 6_final_start setup WNS 0.172 ns TNS 0.0 ns (slow), hold WNS 0.071 ns (fast)
   eco: 3 drivers of electrical misses, 3 resized, 0 buffered
   eco: 3 cells added or resized
   eco: 14 nets to route again
   figures: ... setup_slack_ns=0.32451 hold_slack_ns=0.095681 ...
   slack setup/func/slow_1p08V_125C pass 0.32451 ns (at least 0), cond_mask[583]$_DFF_PN0_/Q to timer_value[36]$_DFFE_PN0N_/D
   electrical slew/func/slow_1p08V_125C pass 0 pins over; worst gen_lane[4].u_reply_lane.u_ram.u_sram/A_ADDR[5] 0.504 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 183.91 ps (at most 150), cond_mask[197]$_DFF_PN0_/CLK; 1 of 6596 pins over
   SIGNOFF FAIL trg (not signed off): 24 passed; failed: lvs, slack, electrical; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The first round took 30 minutes, of which the reroute of 288 nets took
about 15 (2,118, 262, 269, 13 and then no violation), and the second 7.
Sign-off failed lvs, slack and electrical only because their pending rows
had nothing left to list: LVS is clean, the router having kept the two
cuts of runs 18 and 19 apart, and setup, hold, slew and capacitance pass
in both modes at every corner. The rows are removed.

One clock pin stays over the slew limit. Its leaf net, driven by
``clkbuf_1_1_0_...gen_mask_byte[3].gated_clk`` (an ``sg13g2_buf_8`` that
the first round made an ``sg13g2_buf_16``), spans 422 um with its ten
sinks. The clock stage's split did not take it, because with placement
parasitics its slowest pin read under 0.15 ns; the routed wire reads much
more. The clock stage's worst pin at the typical corner was 113 ps with
placement parasitics and 184 ps after routing. Untried next step: split on
the span of a leaf net as well as on its estimated slew.

The project's checks on run 20:

.. code-block:: text

   scan_shift: PASS
   xcheck: PASS (RTL and synthesized netlist)
   check_floorplan: PASS utilization 51.7% on the final database (48% to 52%)
   check_floorplan: PASS port registers (longest 60.6 um, cap_out_data[23] to cap_out_data\[23\]$_DFF_PN0_; 0 ports without one)
   check_floorplan: all passed
   stage_wns: 3_place: setup WNS 0.455 ns, at least 0.60 ns, fail (build/trg/3_place.log)
   stage_wns: 4_cts: setup WNS 0.424 ns, at least 0.35 ns, pass (build/trg/4_cts.log)
   stage_wns: 5_1_grt: setup WNS 0.217 ns, at least 0.15 ns, pass (build/trg/5_1_grt.log)
   stage_wns: signoff: setup WNS 0.325 ns, at least 0.00 ns, pass (build/signoff/trg/report.json)
   rc_correlation: median error +13.4%, mean +27.0%, largest +932.7%
   rc_correlation: 2127 of 15050 nets (14.1%) within 10%, at least 90% needed
   current_density: PASS (worst 35.0%, VSS Metal1)
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.084 ns (req_valid$_SDFFE_PN0P_/Q to u_register_file.request_low_seen$_DFFE_PN0N_/D), 0 below 0.08 ns
   crossing_hold: PASS

``scan_shift`` and ``xcheck`` ran once by hand while the views were
written and again in the resumed steps; both passes gave PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - Setup WNS after placement, clock tree, global routing (ns)
     - -0.052, -0.288, -0.656
     - +0.455, +0.424, +0.217
   * - Setup WNS, routed database, flow extraction (ns)
     - -1.220
     - -0.020
   * - Sign-off setup / hold (ns)
     - -0.424 / +0.021
     - +0.325 / +0.096
   * - Clock-slew misses (typical corner)
     - 12 pins, 262.8 ps
     - 1 pin, 183.9 ps
   * - Electrical misses
     - 1 slew, 2 capacitance
     - none
   * - LVS
     - 1 short
     - clean
   * - Cell area at sign-off (um2)
     - 897,186
     - 927,620
   * - Final utilization
     - 50.7%
     - 51.7%

With the stale rows removed (cafd6f4), sign-off's ``parasitics``,
``slack``, ``electrical``, ``clocks`` and ``lvs`` checks were run again
on run 20's final database (``--only``, by hand):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        39 of 39 items passed, 206 s
   OPEN  clocks       20 of 22 items passed, 423 s
   SIGNOFF PARTIAL trg (not signed off): 4 passed; open: clocks; not run: ...

The other checks were not run again; in run 20 they passed or were not
applicable. A whole run with the present pending list would end in SIGNOFF
OPEN on the clock slew, which is not a sign-off.
