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
