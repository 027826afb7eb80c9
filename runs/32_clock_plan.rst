Runs 32 and 33: the planned core_clk tree
==========================================

Cause
-----

On run 28's clock-tree database the average ``core_clk`` register was 21
cells from its pin: 14.6 tree buffers at the tree builder's 70 um spacing,
5.6 delay buffers that padded the free branches up to the gated ones, and
the gate. That gave 3.0 ns of insertion delay. Skew grew from 0.486 ns after
the tree to 0.740 ns on the final database, on gated leaf nets of 400 to
800 um in the register file, whose capacitance rose from 185 to 336 fF once
routed. The specification's Clock trees section gives the plan that
replaces that tree, and the design review's rows K1 to K5 and L1 and L2
changed it before these runs.

Change
------

Run 32 is the plan after the review: the root at the pin, a trunk, an
H-tree of three levels to sixteen main taps, a spine and a bar of three
levels to eight channel taps, bisected branch, twig and leaf levels under
each tap, gate subtrees hung at their depth, SRAM chains from the channel's
third level, and every clock gate's registers gathered in global placement.
Run 33 keeps the placement of run 32 and changes two things that run 32
showed: a gate's root buffer is never ``sg13g2_buf_16`` (the read data gate
took 0.34 ns into one), and a twig or branch with a single load is
``sg13g2_buf_4``.

Both are 4-thread builds of branch ``clock2`` on the trial base of the main
flow (build of the current main at 4 threads, old clock stage), from its
floorplan for run 32 and from run 32's placement for run 33, through global
routing.

.. code-block:: text

   place: 354 clock gates with their registers gathered
   timing: 3_1_global_place setup WNS -3.055 ns TNS -286.9 ns (slow), hold WNS -0.252 ns (fast)
   timing: 3_place setup WNS 0.619 ns TNS 0.0 ns (slow), hold WNS -0.208 ns (fast)
   clock: core_clk tree of 48 planned buffers, 25 taps, 79 branch, 134 twig and 561 leaf buffers, 8 macro leaf buffers
   clock: 462 clock gates by the depth of their subtree (stages: gates): 2 345 4 17 1 92 3 8
   clock: axi_clk delayed by sg13g2_dlygate4sd3_1 1 sg13g2_buf_4 2, mean latency 1.576 ns against 1.543 ns of core_clk (slow), 0.662 against 0.670 (fast)
   timing: 4_cts setup WNS 0.628 ns TNS 0.0 ns (slow), hold WNS 0.056 ns (fast)
   timing: 5_1_grt_initial setup WNS -0.171 ns TNS -0.9 ns (slow), hold WNS 0.079 ns (fast)
   timing: 5_1_grt setup WNS 0.500 ns TNS 0.0 ns (slow), hold WNS 0.083 ns (fast)

These are run 33's lines, and run 32's are the same but for the
``5_1_grt_initial`` figure (-0.115 ns).

Figures
-------

Skew and mean insertion delay come from ``clock_skew`` over every register
and SRAM clock pin, with placement estimates at the tree and the global
routes at global routing. Clock power is OpenSTA's ``Clock`` group in
``report_power`` at the slow corner with default activity, a relative
figure only, not the workload's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (old tree)
     - Run 32
     - Run 33
   * - Setup WNS, placement / tree / global routing (ns)
     - +0.642 / +0.602 / +0.503
     - +0.619 / +0.628 / +0.500
     - +0.619 / +0.628 / +0.500
   * - Hold WNS at the tree, fast (ns)
     - +0.080
     - +0.056
     - +0.056
   * - ``core_clk`` mean, slow / typ / fast, tree (ns)
     - 3.210 / 2.011 / 1.353
     - 1.573 / 1.004 / 0.682
     - 1.569 / 1.000 / 0.680
   * - ``core_clk`` skew, slow / typ / fast, tree (ns)
     - 0.527 / 0.334 / 0.222
     - 0.329 / 0.201 / 0.120
     - 0.306 / 0.189 / 0.114
   * - ``core_clk`` mean, slow / typ / fast, global routing (ns)
     - 3.312 / 2.074 / 1.396
     - 1.635 / 1.047 / 0.715
     - 1.636 / 1.051 / 0.720
   * - ``core_clk`` skew, slow / typ / fast, global routing (ns)
     - 0.623 / 0.408 / 0.278
     - 0.360 / 0.222 / 0.143
     - 0.341 / 0.204 / 0.129
   * - ``axi_clk`` mean, slow / typ / fast, tree (ns)
     - 3.258 / 2.025 / 1.365
     - 1.604 / 1.002 / 0.671
     - 1.604 / 1.002 / 0.671
   * - ``trace_clk`` skew, slow, tree (ns)
     - 0.238
     - 0.234
     - 0.234
   * - Clock cells (dummy loads) and area
     - 3,329 (610), 104,916 um2
     - 1,975 (6), 43,546 um2
     - 1,975 (6), 42,952 um2
   * - Clock power, default activity, slow, global routing (mW)
     - 22.3 of 86.0
     - 12.1 of 79.3
     - 12.0 of 79.2

The SRAM clock pins arrive within 3 ps of each other (run 32's tree, slow,
late edge), about 0.04 ns before the mean. The growth from the tree to
global routing fell from 0.096 ns of skew in the base to 0.031 and 0.035 ns.

Diagnosis
---------

In run 33 the latest pins are the read data gate's 166 registers, about
0.17 ns after the mean: the legalizer put the gate about 100 um from its
root buffer, and the gate drives 30 fF at 0.28 ns. The earliest are the
registers of sparse taps, whose levels carry single loads, and the taps'
means span 1.545 to 1.697 ns. Three further changes were measured on run
33's placement with the clock stage alone, before its repair, and were
not taken into the flow, since they had no run of their own: legalization before
balancing, the read data gate hung one level higher when its registers are
over 0.1 ns late, taps more than 0.03 ns early on ``sg13g2_buf_8``, and
gate roots that drive registers on ``sg13g2_buf_8``. The skew before repair
fell from 0.307 to 0.261 ns (slow), 0.190 to 0.166 (typical) and 0.115 to
0.107 (fast), at a mean of 1.561 ns.

Two scratch measurements were dropped. Sizing every buffer under the taps
to its load (``sg13g2_buf_4`` to 30 fF, ``sg13g2_buf_8`` to 100 fF) widened
the skew of the first tree from 0.382 to 0.557 ns, because the larger
cells loaded the level above. The plan's first tree on the ungathered
placement gave 0.382 ns, and 0.692 ns with span limits, so the gathering is
what lets the tree meet its budget.

Not checked
-----------

No run went past global routing, so the final skew, sign-off setup and
hold, and the workload's power are not known. The three changes after run
33 have not been through repair or global routing. Placement lost 0.023 ns
to the gathering (+0.619 against +0.642 ns), within the +0.60 ns margin.
Setup WNS after the tree is +0.628 ns against the +0.50 ns target, and at
global routing +0.500 ns, where the repair margin ends it. The enable paths
of the moved gates and scan shift were not looked at apart from the stage
timing, which includes shift paths with ``scan_en`` free.
