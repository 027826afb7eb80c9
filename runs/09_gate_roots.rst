Run 09: small clock gates without root buffers, full pass
=========================================================

Run 09 is ``make signoff`` in a clean checkout of 06c072a (RTL b7afaa5,
C = 6), 8 threads. It differs from run 08 in the clock stage only: after the
tree is built, the root buffer behind each clock gate with no more than
eight loads below it is taken out, and global routing protects antennas
with a ratio margin of 30 instead of 10.

Diagnosis
---------

Run 08's detailed router spent most of its time in the 50 um squares
around (1250, 450) um. The clock stage of run 08's flow was run again on
the same placed database (it gave run 08's +0.632 and +0.080 ns), and the
standard-cell area was summed over 50 um squares of the result, with the
cells of the square at (1250, 450) um listed by master:

.. code-block:: text

   dens: bins >90%: 11, >80%: 22
   dens: bin (1250,500) um  cells 99%  tree 29%
   dens: bin (1250,450) um  cells 99%  tree 56%
   dens: bin (1350,450) um  cells 96%  tree 45%
   bin: sg13g2_buf_16 24 1088.6
   bin: sg13g2_buf_8 23 542.5
   bin: sg13g2_slgcp_1 17 524.4

Clock gates and tree buffers filled 86% of that square. Of the 462 clock
gates, 445 drive no more than eight registers, and the half-perimeter of
272 of these groups is over 300 um: the condition-mask bytes are placed
next to the condition logic of every lane that reads them. Each gate sits
at the centre of its registers, which for these bytes is the middle of the
core, and the tree builder put a root ``sg13g2_buf_16`` next to each gate.

Two trials on run 08's placed database, each through the clock stage:

- Building no tree below the small gates (``clock_tree_synthesis
  -clk_nets`` with only the clock ports and the 17 gates of more than eight
  registers) cleared the square, but the gates then drove their spread
  registers alone: the core clock's skew was 1.93 ns (0.73 ns with the
  kept change) and two gate outputs broke the 0.30 pF limit. Not kept.
- Taking out the root behind each small gate after the tree (kept): 370
  roots removed (``RSZ-0026 Removed 370 buffers``), setup and hold after
  the tree's repair +0.610 and +0.080 ns, skew 0.73 ns, no electrical
  miss. The densest square in the middle fell from 99% to 93%:

.. code-block:: text

   dens: bins >90%: 4, >80%: 13
   dens: bin (1200,450) um  cells 93%  tree 22%
   dens: bin (1250,450) um  cells 90%  tree 25%
   dens: bin (1300,450) um  cells 86%  tree 30%

Global routing
--------------

.. code-block:: text

   route: global route overflow 0
   timing: 5_1_grt_initial setup WNS -0.994 ns TNS -22.9 ns (slow), hold WNS -0.418 ns (fast)
   [INFO GRT-0012] Found 329 antenna violations.
   [INFO GRT-0012] Found 12 antenna violations.
   [INFO GRT-0012] Found 3 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.
   route: overflow after the last repair_design 0
   timing: 5_1_grt setup WNS 0.111 ns TNS 0.0 ns (slow), hold WNS -0.541 ns (fast)

The initial setup figure is 1.1 ns better than run 08's (-2.134 ns), but
after repair the stage ends at +0.111 ns, short of the plan's +0.15 ns
(run 08: +0.263 ns). The worst path, ``register_addr[10]`` to
``condition_read_q[4]``, ends on a register of the read-data clock, whose
gate now drives its tree without a root. The hold miss is
``condition_read_q[17]`` to ``counter_read_q[31]``: the tree builder put
that register, at x = 1465 um, on a leaf whose buffer stands at
x = 1160 um (the same in the clock stage's database), so its clock comes
0.89 ns after the leaf buffer at the fast corner, and ``repair_timing``
left it (RSZ-0064). The ECO stage puts delay cells on such misses.

Electrical misses fell from 20 (run 08) to 9: two SRAM address slews of
0.65 and 0.60 ns against 0.60 ns, and seven fanouts over 8 on leaf
buffers of condition-mask clocks, where antenna repair put up to 20 diodes
on one leaf net (623 diodes in all, 94 of them on 26 clock nets). The
design after global routing has 49,681 cells (623 diodes), 855,582 um2 of
cells and 49.3% utilization.

Detailed routing
----------------

The first detailed routing converged in 60 minutes (run 08: 62), with the
second iteration 13 minutes instead of about 20. Its slowest workers were
again in the register file's area, at (1310, 353)-(1361, 403) and
(1310, 454)-(1361, 504) um, read from the router's threads with gdb.

.. code-block:: text

   0th optimization   29686 violations   14:55
   1st optimization    8808              14:38
   2nd optimization    8317              12:58
   3rd optimization     690               8:06
   ...
   9th stubborn           0               1:52
   route: 0 router violations
   route: 48 antenna violations after round 0

The antenna check found 48 nets over the rule (run 08: 59), which got 89
diodes, and the second detailed routing then converged in under 8 minutes
(run 08: more than an hour, unfinished):

.. code-block:: text

   0th optimization    2304 violations   2:36
   1st optimization     219              2:18
   2nd optimization     163              0:36
   3rd optimization      17              0:49
   4th guides tiles       0              0:29
   route: 0 antenna violations after round 1
   route: 0 unrouted nets

Extraction
----------

The route stage's extraction then read:

.. code-block:: text

   timing: 5_route_extracted setup WNS -18.898 ns TNS -21775.8 ns (slow), hold WNS -1.089 ns (fast)

and the ECO stage began repairing 5,732 endpoints. The net capacitances in
that SPEF were about 3.7 times the global-routing figures (0.63 against
0.17 pF on ``core_clk``). Extracting the same database with each rules
file that the kit ships for OpenRCX:

.. code-block:: text

   ihp-sg13g2.max.magic.rules   49256 nets  3588.2 pF
   IHP_rcx_patterns.rules       49256 nets  1055.7 pF

The pattern rules give about 0.16 fF/um over the 6.6 m of wire, close to
the kit's per-layer fit that the flow's estimates use, and they are the
rules that sign-off's parasitics check names in its script. The ECO stage
was stopped, the flow's extraction and the crossing hold check were moved
to the pattern rules (bf12e5e), and the run went on from the extraction in
the same checkout. Every stage up to the route stage is the same at
bf12e5e, whose changes reach only the extraction and the crossing check.

ECO stage
---------

On the pattern-rule parasitics the routed database reads:

.. code-block:: text

   timing: 5_route_extracted setup WNS -1.372 ns TNS -76.8 ns (slow), hold WNS -0.200 ns (fast)

The worst paths run from ``register_addr[10]`` into the enables of
condition-mask clock gates, through ``sg13g2_buf_1`` and ``inv_1`` cells
that drive 0.17 to 0.23 pF of routed wire, and from ``u_sequencer.events_q[5]``
into ``timer_value``. The ECO stage's repair (setup table, then hold table, columns narrowed)
estimated both as closed before rerouting:

.. code-block:: text

      0* |   0 |   0 |   0 |   0 |   0 |  +0.0% |   -1.279 |   -147.2 |  -78.5 | 159 | ...gen_mask_byte\[1\].u_gate.u_gate/GATE
   final |   0 | 103 |   0 |   0 |  23 |  +0.0% |    0.030 |   -107.1 |    0.0 |   3 | gen_lane\[6\].u_reply_lane.trig_length\[2\]$_DFF_PN0_/D
       0 |   0 |   0 |       0 |  +0.0% |  -0.200 |  -0.200 | cond_mask[447]$_DFF_PN0_/SCD
   final |   0 |  86 |       0 |  +0.1% |   0.080 |   0.000 | cond_mask[1066]$_DFF_PN0_/SCD
   eco: 0 delay cells at hold misses in round 1
   eco: 210 cells added or resized
   eco: 541 nets to route again

Rerouting those 541 nets had not converged when the run was stopped. The router
again spent each iteration on one worker in the register file's area, at
(1346, 439)-(1397, 490) and (1332, 475)-(1382, 526) um:

.. code-block:: text

   0th optimization   9096 violations   12:00
   1st optimization   2305               8:00
   2nd optimization   2102               5:27
   3rd optimization   1101              13:08
   4th optimization    851              10:17
   5th optimization    516               7:46
   6th optimization    477               8:32
   7th optimization    466               6:10
   8th optimization    408              15:58
   9th optimization    393              30:42
   10th optimization   145

The ECO stage, the GDS and views of the final database, and ``make
signoff``'s own sign-off run were therefore not reached in this run.

Sign-off on the routed database
-------------------------------

So that every remaining miss is known, ``signoff run`` was run with every
group on run 09's routed database before the ECO stage (``5_route.odb``,
its DEF and netlist written by ``write_def`` and ``write_verilog``, and a
GDS streamed from that DEF by ``flow/lib/gds.py`` with the Makefile's
arguments), from a configuration that differs from ``signoff/trg.toml``
only in ``files.odb`` and ``files.gds``. Its lines, with the notes left out:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 75 pins over; worst _74942_/C1 3.964 ns (at most 2.507), _74941_/Y 3.937 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 130 pins over; worst _74941_/Y 423.9 fF (at most 300), cond_mask[945]$_DFF_PN0_/Q 418.8 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 2 pins over; worst gen_lane[3].u_reply_lane.u_ram.u_sram/A_DIN[31] 0.4801 ns (at most 0.476)
         (the same in shift; capacitance also at typ, 51 pins, and fast, 15 pins)
   FAIL  slack        34 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.9617 ns (at least 0), u_register_file.register_addr[10]$_DFFE_PN0P_/Q to u_register_file.gen_condition[15].gen_mask_word[2].gen_mask_byte[0].u_gate.u_gate/GATE; 227 of 13857 endpoints miss, by 166.1 ns in all
         fail hold/func/fast_1p32V_m40C: -0.11101 ns (at least 0), cond_mask[462]$_DFF_PN0_/Q to cond_mask[447]$_DFF_PN0_/SCD; 1 of 13849 endpoints miss, by 0.111 ns in all
         fail hold/shift/slow_1p08V_125C: -2.3965 ns (at least 0), rx_symbol[45] to gen_lane[4].u_lane_rx.u_symbol_decoder.bit_i$_DFF_PN0_/D; 267 of 13849 endpoints miss, by 362.8 ns in all
         (hold in shift also at typ, -1.493 ns, and fast, -1.002 ns)
   PASS  corners      12 of 12 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 1257.6 ps (at most 150), cond_mask[447]$_DFF_PN0_/CLK; 221 of 6391 pins over
         fail slew/shift/typ_1p20V_25C: 1257.6 ps (at most 150), cond_mask[447]$_DFF_PN0_/CLK; 221 of 6391 pins over
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          6 of 6 items passed

When this was written the run had not ended: its drc check had finished
the kit's main rule tables (front end, back end, wells) and three of six
tiles of the extra rules, all without a marker in their reports
(``front.lyrdb``, ``back.lyrdb``, ``wells.lyrdb``, ``extra1``, ``extra2``
and ``extra5.lyrdb``), and the other three tiles were still running, so
drc, goals, levels, faults and record had no verdict. The record check
cannot pass yet in any case, because ``runs/signoff.csv`` has not been
written (``signoff run --record`` on a final database).

Its notes include that sign-off extracts with ``IHP_rcx_patterns.rules``
and takes 1.12 and 0.88 times its capacitance for the maximum and minimum
corners, while the flow's extraction uses the nominal figure at every
corner.

The sign-off setup miss is the path that global routing estimated at
+0.111 ns: the routed wires on it are longer than estimated (the weak
drivers on it see 0.17 to 0.23 pF). The ECO stage's repair closed it and
the ``func`` hold miss on these parasitics before the reroute. The
``shift`` hold misses come from the shift constraints, which gave the
functional inputs an input delay of 0 against the propagated clock, so
that each flop behind them was judged against its whole insertion delay
(2.4 ns at the slow corner), although those inputs carry nothing while
``scan_en`` is 1. The clock slew miss comes from the condition-mask byte
groups, whose registers lie more than 300 um apart, and from the antenna
diodes on their leaf nets.

The worst setup path at sign-off (``func``, slow corner; clock-tree
stages left out, capacitance in fF):

.. code-block:: text

   Startpoint: u_register_file.register_addr[10]$_DFFE_PN0P_
   Endpoint: u_register_file.gen_condition[15].gen_mask_word[2].gen_mask_byte[0].u_gate.u_gate
   Fanout       Cap      Slew     Delay      Time   Description
        6   26.2301    0.1828    0.4425    3.6809 ^ u_register_file.register_addr[10]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        ...
        3  192.7714    1.2167    0.9674    5.6583 ^ place14803/X (sg13g2_buf_1)
        1    4.3334    0.3061    0.4104    6.0687 v _47275_/Y (sg13g2_nand4_1)
        4  232.5382    1.2041    1.0085    7.0772 v place14293/X (sg13g2_buf_1)
        5   18.5139    0.4965    0.7532    7.8304 ^ _74066_/Y (sg13g2_nor2_1)
        5  253.4904    1.2995    1.2979    9.1283 v _74068_/Y (sg13g2_inv_1)
        3   18.8490    0.1347    0.5018    9.6301 v place13862/X (sg13g2_buf_1)
        1  233.7856    2.9682    2.2620   11.8921 ^ _76079_/Y (sg13g2_nor2_1)
                       2.9736    0.1117   12.0038 ^ ...gen_mask_byte[0].u_gate.u_gate/GATE (sg13g2_slgcp_1)
                                          12.0038   data arrival time
                       0.0770    0.0040   10.9676 ^ ...gen_mask_byte[0].u_gate.u_gate/CLK (sg13g2_slgcp_1)
                                -0.2560   10.7116   clock uncertainty
                                -0.6695   10.0422   library setup time
                                          -1.9617   slack (VIOLATED)

Five single-strength cells on the enable decode each drive 190 to 250 fF
of routed wire, and their slews add up; the ECO stage's repair resized 103
cells on such paths.

The project's own checks on the same database:

.. code-block:: text

   scan_shift: PASS                                  (routed netlist, 115 s)
   xcheck: PASS                                      (RTL, synthesized and routed netlists)
   check_floorplan: PASS utilization 49.3% on the final database (48% to 52%)
   check_floorplan: PASS aspect ratio 1.600 (2201.3 x 1375.9 um)
   check_floorplan: FAIL port registers (longest 103.0 um, s_axi_wvalid to req_write$_SDFFE_PN0P_; 3 ports without one: s_axi_arvalid s_axi_awvalid s_axi_bready)
   crossing_hold: fast axi_clk to core_clk: 576 endpoints, worst hold slack +0.055 ns (req_wdata[4]$_DFFE_PP_/Q to bank_wdata[4]$_SDFFE_PN0P_/D), 1 below 0.08 ns
   crossing_hold: PASS
   current_density: PASS                             (worst 7.8% of a via's limit)
   rc_correlation: median error -18.5%, mean -7.4%, largest +534.9%
   rc_correlation: 2091 of 13893 nets (15.1%) within 10%, at least 90% needed
   rc_correlation: FAIL

``check_floorplan.py`` read the routed database where it names the final
one. ``rc_correlation`` first stopped on the routed database, because
``dbWire getLength`` returns an unwrapped pointer in Tcl; it now reads the
router's own per-net lengths (``report_wire_length -detailed_route``).

The shift constraints were then changed (0589909) to give the functional
inputs and outputs the clock's mean arrival, as in ``func``. The timing,
sdc, constrained and exceptions checks on the same routed database then
read:

.. code-block:: text

   FAIL  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.9617 ns (at least 0), ... 227 of 13857 endpoints miss, by 166.1 ns in all
         fail hold/func/fast_1p32V_m40C: -0.11101 ns (at least 0), cond_mask[462]$_DFF_PN0_/Q to cond_mask[447]$_DFF_PN0_/SCD; 1 of 13849 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.11101 ns (at least 0), cond_mask[462]$_DFF_PN0_/Q to cond_mask[447]$_DFF_PN0_/SCD; 1 of 13849 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed

The change reaches every stage from the floorplan on, so the next run
starts from there.
