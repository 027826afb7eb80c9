Run 37: the balanced tree routed, and the record rewritten
==========================================================

Run 37 is ``make signoff`` from a clean clone of 177e63c, beside the
checkout, at the flow's 8 threads. It is run 35 with run 36's tap balance in
the clock stage. Its stages up to ``4_cts`` gave run 36's figures exactly,
and its placement is run 35's byte for byte. ``make signoff`` was stopped
once it had written the GDS, the views and the manifest, as its sign-off
step began, and ``make record`` was run on the same build in its place. The
record run is a full sign-off run that writes ``runs/signoff.csv`` instead
of comparing with it. The project checks of ``make signoff`` were then run
by hand with ``make -k`` on that build.

Result
------

.. code-block:: text

   PASS  size         2 of 2 items passed, 8 s
   PASS  slack        39 of 39 items passed, 103 s
   PASS  clocks       22 of 22 items passed, 206 s
   PASS  power        5 of 5 items passed, 284 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  lvs          10 of 10 items passed, 579 s
   PASS  drc          3 of 3 items passed, 586 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO found 42 drivers of electrical misses, resized 29 and buffered 13,
rerouted 141 nets with no overflow, and left no router or antenna
violation. Of the project checks, ``rc_correlation`` failed (26.3% of
11,675 nets within 10%), and every other one passed. ``clock_skew`` then
judged no target. Judged afterwards with the release targets, it fails on
this run's table (``tests/cases/clock_skew_wide.csv``):

.. code-block:: text

   clock_skew: target: final slow core_clk skew 0.396 ns, at most 0.350 ns, missed
   clock_skew: target: final slow core_clk mean insertion delay 1.559 ns, at most 2.200 ns, met

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 37
   * - Setup WNS after the clock tree
     - +0.628 ns
     - +0.602 ns
   * - Setup WNS after global routing
     - +0.500 ns
     - +0.503 ns
   * - Setup WNS, routed and extracted
     - -0.025 ns
     - -0.173 ns
   * - Setup WNS, final, the flow's extraction
     - +0.301 ns
     - +0.316 ns
   * - Setup WNS at sign-off
     - +0.301 ns
     - +0.316 ns
   * - Hold WNS at sign-off (fast)
     - +0.083 ns
     - +0.074 ns
   * - Power at sign-off (slow, workload)
     - 32.08 mW
     - 32.02 mW
   * - Cell area at sign-off
     - 842,016 um2
     - 845,492 um2
   * - ``core_clk`` skew, final, slow / typical / fast
     - 0.421 / 0.262 / 0.162 ns
     - 0.396 / 0.254 / 0.163 ns
   * - ``core_clk`` mean, final, slow / typical / fast
     - 1.590 / 1.022 / 0.701 ns
     - 1.559 / 0.994 / 0.676 ns

The tap balance took 0.045 ns off the skew at the tree, 0.051 ns at global
routing and 0.025 ns on the final database, so the growth after global
routing (0.106 ns) was larger than run 35's (0.080 ns). Only nine of the
6,250 ``core_clk`` pins lie outside the best window of 0.35 ns (1.408 to
1.758 ns): the byte ``cond_mask[1260]`` to ``[1267]`` at 1.80 ns and one
more. On that byte's path the gate takes 0.28 ns into its
``sg13g2_buf_8`` root, whose input slew is 0.19 ns, where a twig buffer
takes 0.12 ns at the same level.

Stage hashes, tool versions and host are in ``37_manifest.txt``.

Not checked
-----------

The manifest was written before the sign-off step, so it carries no
sign-off figure. The extra DRC rules were run on this run's GDS beside the
release run, as the release run's record says.
