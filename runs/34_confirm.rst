Run 34: the planned clock tree routed
=====================================

Run 34 is ``make signoff`` from a clean clone of 49b6d40, beside the
checkout, at the flow's 8 threads. It carries every change after release
1.0: the floorplan's order by instance name, the platform Liberty that
sign-off reads, and run 33's planned ``core_clk`` tree. Run 34b is its
ECO rounds again from run 34's routed database, with the ECO's setup
margin at 0.30 ns in place of 0.05 ns.

Result
------

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:160434: ERROR: Cannot add cell `\clock_bar_0' because a signal with the same name was already created at .../layout/final.v:6444.7-64
   FAIL  parasitics   0 of 3 items passed, 78 s
           fail slow_1p08V_125C: 1341 of 49969 loaded nets have no or partial parasitics (unrouted or open?): clock_gate_leaf_16, clock_twig_882, clock_leaf_862, clock_leaf_863, clock_twig_1029 and 1336 more
   PASS  slack        39 of 39 items passed, 80 s
   PASS  lvs          10 of 10 items passed, 480 s
   PASS  drc          3 of 3 items passed, 486 s
   SIGNOFF FAIL trg (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, goals, record; not applicable: frozen, rebuilt, levels, faults

The planned tree named each buffer's output net after the buffer. The
database allows that, but the final netlist then holds a wire and a cell of
one name, which Yosys refuses, so every check that reads the netlist
stopped (rtl, structure, crossings, equiv, power, ir and the final
gate-level build). The 1,341 nets with parasitics on only some of their
loads are all nets of the planned tree, whose buffers share their names.
That the name clash also causes them is likely, but it was not shown.
Power, drop and the goals that rest on them were not measured, and the
skew and setup figures of this run lack part of those clock nets'
parasitics. The project checks that read sign-off's power or drop
(``supply_current``, ``power_breakdown``, ``current_density``) failed for
want of their figures, and ``crossing_hold`` and ``clock_skew`` stopped on
the partial parasitics. ``rc_correlation`` gave 26.3% of 11,656 nets within
10%, and ``scan``, ``xcheck``, ``stage_wns`` and ``antenna_strict`` passed. ``clock_buffer`` now names the net ``<buffer>_net``. The record check
failed as expected on the changed design (cell area 842,268 against
913,391 um2).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Setup WNS (ns)
     - Run 31 (release 1.0 flow)
     - Run 34
     - Run 34b
   * - after placement
     - +0.618
     - +0.619
     - as run 34
   * - after the clock tree
     - +0.444
     - +0.628
     - as run 34
   * - after global routing
     - +0.490
     - +0.500
     - as run 34
   * - routed, extracted
     - +0.095
     - +0.007
     - as run 34
   * - final, the flow's extraction
     - +0.103
     - +0.185
     - +0.304
   * - sign-off
     - +0.234
     - +0.185 (clock nets without parasitics)
     - not run

Hold at the fast corner was +0.081 ns in the flow and at sign-off. The
flow's final setup equals sign-off's within 0.001 ns, where run 31 differed
by 0.131 ns, though sign-off lacked the parasitics of the planned tree's
nets. Placement gave 47,202 cells, sign-off counted 37,409 logic cells, and
utilization on the final database is 48.9% (48% to 52%), down from 51.3%
with the old tree's cell area. The drop from global routing to the routed
database was 0.49 ns (run 31: 0.40 ns).

The ECO's margin of 0.30 ns (run 34b) reached +0.304 ns on the final
database with 68 cells resized or added in the first round, against 64, and
no overflow in either reroute. It is taken into the flow for the +0.26 ns
target at sign-off. Run 34b was not signed off.

Not checked
-----------

Power, drop, equivalence, crossings and gate-level simulation of run 34
did not run. The skew on the final database was not measured with the
extraction of every clock net. The net-name fix was checked on the clock
stage alone (below); no routed run carries it.

Net-name fix at the clock stage
-------------------------------

With ``<buffer>_net`` names, the clock stage on run 34's placed database
gave the same figures (``clock: core_clk mean latency 1.569 ns (slow),
0.680 ns (fast)``, ``timing: 4_cts setup WNS 0.628 ns``). Its netlist,
written by ``write_verilog``, reads in Yosys, where run 34's own clock-stage
netlist stops with ``Cannot add cell `\clock_bar_0' because a signal with
the same name was already created``.
