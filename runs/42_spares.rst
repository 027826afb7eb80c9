Run 42: spare clusters and the clock ECO stage
==============================================

Run 42 is the first full run of release 1.2's flow, at the flow's 8
threads: the 121 spare clusters of the specification fixed at the floorplan,
and the clock ECO as the stage ``5_2_clock_eco`` between detailed routing
and the ECO rounds. It built commit 1a7f949 through the views, and
sign-off and the project checks ran on it as ``make signoff`` runs them.

Spares
------

The floorplan laid down the lattices, moved six clusters off the core's
edge or out of the capture strips, and added two where those moves left a
gap:

.. code-block:: text

   spares: main lattice of 81 sites, radius 100 um
   spares: sequencer lattice of 11 sites, radius 100 um
   spares: channel lattice of 15 sites, radius 100 um
   spares: cluster 40 placed 76.6 um from its site at 3.8 494.2
   spares: site added at 8.8 417.2 for 19 uncovered samples
   spares: farthest sample 97.2 um from a placed cluster
   spares: 121 clusters of 12 cells each
   scan: 10 chains, 6719 flops

The chains hold the 121 spare flops beside the 6,598 flops of the design.
Sign-off's ``structure``, ``equiv``, ``rtl`` and ``crossings`` checks pass
with the spares in, with no new entry in the configuration: the spare
flops' outputs reach only the chains, which the functional mode does not
compare, and the gates' outputs are open.

``make spare_cells`` found one fault. Every spare keeps its master, place
and orientation from the floorplan to the final database, but
``spare_079_flop`` left the global-routing stage with the status PLACED,
in its own place. It is on a ``core_clk`` chain and is not marked
don't-touch, because the tree builder moves its clock pin, so timing repair
may touch it. Every stage now fixes a spare again when it saves its
database, and says so in its log.

.. code-block:: text

   spare_cells: FAIL fixed (1452 spares FIXED in both databases): spare_079_flop is PLACED in the final database
   spare_cells: PASS unmoved (master, location and orientation as at the floorplan)
   spare_cells: PASS spread (121917 row points at most 5 um apart, 2 capture boxes left out, worst 97.9 um against 100 um)
   spare_cells: count total 1452 spare cells, 22393.3 um2

Clock ECO stage
---------------

The stage read the routed database with its slow and fast extraction,
moved four of the five gates over 0.15 ns late, and rerouted five clock
nets without a router or antenna violation:

.. code-block:: text

   clock_eco: before core_clk latency 1.400 to 1.787 ns (mean 1.547), skew 0.387 ns over 6371 pins (slow)
   clock_eco: 5 clock gates over 0.15 ns after the mean
   clock_eco: u_register_file.gen_condition\[15\].gen_mask_word\[0\].gen_mask_byte\[3\].u_gate.u_gate left on clock_branch_1367, every net a level higher has 8 loads or a moved gate
   clock_eco: 4 clock gates hung one level higher
   clock_eco: after the moves, unrouted, core_clk latency 1.400 to 1.701 ns (mean 1.545), skew 0.302 ns over 6371 pins (slow)
   route: 0 router violations after the clock ECO
   clock_eco: 0 antenna violations
   timing: 5_2_clock_eco_extracted setup WNS -0.141 ns TNS -0.1 ns (slow), hold WNS 0.052 ns (fast)

The setup and hold figures of the rerouted and re-extracted database equal
those of the routed database before the stage (``5_route_extracted``), so
``make stage_wns`` now holds the stage to its input's setup and to hold of
at least 0. The ECO rounds then repaired setup to +0.300 ns.

On the final database, with sign-off's SPEF, the skew is 0.358 ns at the
slow corner, against 0.387 ns before the stage and 0.35 ns required. The
latest pins are the byte of ``gen_condition[7]`` behind
``clock_branch_1366`` (1.758 ns), which was 0.13 ns late before the stage,
and the byte of ``gen_condition[15]``, which the stage could not move. Both
hang below ``clock_tap_1101``, which took the moved gate of
``gen_condition[10]`` and its wire. The earliest pins are reply lane 1's
stream address registers in the channel (1.400 ns).

A rule that keeps a gate off a net whose other pins are already late was
tried on a copy of run 42's routed database, for the stage's choices only,
without rerouting. With the other pins held to 0.07 or to 0.12 ns after
the mean, no net was left to take any of the five gates, because each tap
of the register file holds pins up to 0.149 ns late. The rule was dropped,
and the stage is as run 42 ran it.

Sign-off and project checks
---------------------------

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 323 s
           fail slew/func/typ_1p20V_25C: 195.74 ps (at most 150), u_trace_reset.stage1_q$_DFF_P_/CLK; 1 of 6719 pins over
   FAIL  record       15 of 19 items passed, 0 s
   SIGNOFF FAIL trg (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

The ``record`` failures are the deliberate change (cell area, excepted
endpoints, power and wire length). The clock slew miss is new. The
``trace_clk`` tree hung the first stage of the trace reset synchronizer,
held at the south centre, on a branch net of about 1.3 mm from an
``sg13g2_buf_16`` at x 1,931 um, and the ECO rounds could neither size that
driver up nor split a branch net. The ECO rounds now give such a pin a
buffer of its own beside it. On a copy of run 42's clock ECO database the
first round placed one ``sg13g2_buf_4`` there and rerouted without a
violation.

Every other check passed: setup +0.301 ns, hold +0.081 ns (fast), power
33.20 mW, IR drop 0.26%, DRC with the main rules, LVS, antennas, utilization
49.6%, and the project's scan shift, four-state, current density, floorplan,
crossing hold (+0.084 ns at worst), strict antenna and supply current
checks. ``rc_correlation`` read 25.3% (2,970 of 11,744 nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40 (release 1.1)
     - Run 42
   * - Setup WNS after placement, tree, global routing (ns)
     - +0.619, +0.602, +0.503
     - +0.615, +0.593, +0.480
   * - Setup and hold at sign-off (ns)
     - +0.316, +0.074
     - +0.301, +0.081
   * - ``core_clk`` skew, tree, global routing, final (slow, ns)
     - 0.261, 0.290, 0.396
     - 0.234, 0.260, 0.358
   * - ``core_clk`` mean insertion delay, final (slow, ns)
     - 1.559
     - 1.551
   * - Power (mW)
     - 32.02
     - 33.20
   * - Clock network power (mW)
     - 22.10
     - 23.37
   * - Utilization, final
     - 49.0%
     - 49.6%

The spare flops run on every cycle, unlike the register file's gated bytes,
and ``make power_breakdown`` puts 1.211 mW at their clock pins, most of the
rise of the clock network. The spare cells leak 1.97 uW in all.
