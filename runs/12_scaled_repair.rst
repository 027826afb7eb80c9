Run 12: registered selects, scaled wire capacitance and kept gate roots
=======================================================================

Run 12 is ``make signoff`` in a clean checkout of f35bb16 (RTL fa7a3db,
C = 6), 8 threads. It carries run 11's changes, global placement on
nominal wire capacitance, and a clock stage that keeps the root buffer
behind a clock gate wherever the gate could not drive the merged net.

Placement and clock tree
------------------------

.. code-block:: text

   synthesis: 48618 cells, 37611 without buffers or macros, 6596 flops, 8 macros
   timing: 3_1_global_place setup WNS -1.903 ns TNS -257.9 ns (slow), hold WNS -0.252 ns (fast)
   cells: 47096 placed cells (no fill, decap or tap), 7463 of them buffers
   cells: cell area 786417 um2, macro area 637759 um2, utilization 47.0%
   timing: 3_place setup WNS 0.586 ns TNS 0.0 ns (slow), hold WNS -0.210 ns (fast)
   clock: 92 clock gates with one register moved next to it
   clock: 158 root buffers behind clock gates taken out, 212 kept for their load
   timing: 4_1_tree setup WNS 0.040 ns TNS 0.0 ns (slow), hold WNS -1.428 ns (fast)
   timing: 4_cts setup WNS 0.451 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)

With the slow corner's wire capacitance at 1.40 times the kit's fit,
placement repair added 1,821 cells over run 09 (45,275) and ended 14 ps
short of the plan's +0.60 ns. The clock stage met its +0.35 ns. Its
electrical report lists 15 slew misses, all on the enables of
condition-mask clock gates: the tree builder moves each gate to the middle
of its registers (in this run ``gen_condition[2].gen_mask_word[0].
gen_mask_byte[1]`` went from x = 1040 um, beside its enable's driver, to
x = 1450 um), which leaves the enable net several hundred micrometres
long.

The clock slew at every register clock pin was read on the clock-tree
databases of runs 09 and 12 with the same script (placement parasitics,
the flow's present slow-corner scaling):

.. code-block:: text

   run 09: clkslew: 6399 register clock pins, worst 1.266 ns at gen_condition[8].enable_q, 9 over 0.3 ns
   run 12: clkslew: 6604 register clock pins, worst 0.293 ns at cond_mask[57], 0 over 0.3 ns

Sign-off's limit is 0.15 ns at the typical corner on the extracted wires,
so this shows the direction, not a pass.

Global routing
--------------

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 42/50
   route: global route overflow 0
   timing: 5_1_grt_initial setup WNS -8.190 ns TNS -743.5 ns (slow), hold WNS -1.172 ns (fast)
   [INFO RSZ-0034] Found 302 slew violations.
   [INFO RSZ-0036] Found 255 capacitance violations.
   [INFO RSZ-0038] Inserted 446 buffers in 423 nets.
   route: overflow after repair_design 0
   [INFO GRT-0012] Found 354 antenna violations.
   route: overflow after repair_antennas 0

The first global routing took 42 extra iterations to clear its overflow
(run 09: 22), for 7.56 m of wire. The worst initial path runs from the
registered select ``cond_mask_select[6]`` through an ``sg13g2_inv_1`` that
drives 0.79 pF and the enable's ``sg13g2_nor2_1``, which drives 0.63 pF to
the gate that the tree builder moved away. ``repair_design`` then cleared
the slew and capacitance misses.

The timing repair that follows had not finished when the run was stopped,
3 h 45 min after the stage began. Read with gdb at intervals from 12:47 to
14:02, the process was in hold repair each time
(``RepairHold::makeHoldDelay``), and each delay cell it placed started an
incremental global routing of the nets it touched
(``GlobalRouter::updateDirtyRoutes``). The fast corner's wire capacitance
at 0.88 times the fit, and a hold WNS of -1.172 ns against run 09's
-0.418 ns, give it many more endpoints to mend than in run 09, whose whole
global-routing stage took 19 minutes.

Hold repair on placement parasitics (run 13)
--------------------------------------------

To shorten the stage, its copy in a separate worktree (run 13, from run
12's clock-tree database) repaired setup on the routed wires and hold on
placement parasitics (``estimate_parasitics -placement`` between the two
``repair_timing`` calls). It reproduced run 12's figures up to the timing
repair, and the following ``detailed_placement`` then crashed:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    5# odb::dbInst::setLocation(int, int)
    7# dpl::Opendp::detailedPlacement(...)

The change is not in the flow.

Global routing with nominal capacitance (run 14)
------------------------------------------------

The global-routing stage was also run by hand on run 12's clock-tree
database with the wire capacitance at 1.0 for both corners, the setting of
run 09:

.. code-block:: text

   route: global route overflow 0
   timing: 5_1_grt_initial setup WNS -5.920 ns TNS -198.8 ns (slow), hold WNS -1.428 ns (fast)

Its worst path is the same kind: ``cond_mask_select[7]`` drives 0.40 pF,
an ``sg13g2_inv_1`` 0.48 pF and the enable's ``sg13g2_nor2_1`` 0.51 pF. The
scaling adds to these misses but does not cause them. The enables of the
gates that the tree builder moved are short in the placement estimate (the
enable of condition 2's ``gen_mask_byte[1]`` in word 0 read 0.107 pF at the
slow corner on the clock-tree database) and long once routed through the
crowded middle of the core,
where the first global routing needed 42 extra iterations. The next step
is to move each gate's enable driver next to its gate after the tree, so
that the flops that feed it, which have the whole cycle, take the
distance.

Enable drivers next to their gates (run 15)
-------------------------------------------

The clock stage was then run on run 12's placed database with one more
step after the tree: the driver of each clock gate's enable is moved next
to the gate before the tree's legalization (f35bb16's clock stage
otherwise). Global routing was run to its first timing report only:

.. code-block:: text

   clock: 446 enable drivers moved next to their clock gates
   timing: 4_1_tree setup WNS -1.537 ns TNS -14.2 ns (slow), hold WNS -1.428 ns (fast)
   timing: 4_cts setup WNS 0.506 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   timing: 5_1_grt_initial setup WNS -6.019 ns TNS -564.9 ns (slow), hold WNS -0.721 ns (fast)

.. list-table::
   :header-rows: 1

   * - First global routing of the clock-tree database
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - run 12
     - -8.190
     - -743.5
     - -1.172
   * - run 15, enable drivers moved
     - -6.019
     - -564.9
     - -0.721

The worst paths now run from the registered selects through the read
multiplexer (an ``sg13g2_inv_1`` on 0.64 pF, an ``sg13g2_o21ai_1`` on
0.47 pF into ``condition_read_q[0]``) and from condition-mask flops whose
outputs carry up to 1.09 pF. Every one of them crosses the middle of the
core, where the first global routing needed 45 extra iterations. The step
is kept in the clock stage; no run has taken it through the rest of global
routing.

