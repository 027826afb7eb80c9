Run 38: release 1.1, first release run
======================================

Run 38 is ``make signoff`` from a clean clone of 077fc8d, beside the
checkout, at the flow's 8 threads, on the machine that made runs 31 to 37.
Commit 077fc8d is run 37's flow with the record that ``make record`` wrote
from run 37's build. The run took 100 minutes, sign-off included, and ended
in ``SIGNOFF PASS`` with the lock and record checks judging. The machine
was shut down before the kit's extra DRC rules had run on its GDS (below),
so run 40 repeated the release run on the machine that replaced it.

Result
------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every stage output, from ``1_synth.v`` to the views, equals run 37's byte
for byte, with the GDS and SPEF compared by their dateless hashes
(``37_manifest.txt`` and ``38_manifest.txt``). The manifests differ only in
the build folder, the commit and the dated hashes of the SPEF and GDS.

Project checks
--------------

``make signoff`` ran the project checks of 077fc8d. All passed except
``rc_correlation`` (3,065 of 11,675 nets, 26.3%, within 10%), which is
open. Those versions of ``stage_wns``, ``clock_skew`` and
``power_breakdown`` judge no release target, so the later versions, which
do, were run by hand on run 38's build:

.. code-block:: text

   stage_wns: target: 4_cts setup WNS 0.602 ns, at least 0.50 ns, met
   stage_wns: target: signoff setup WNS 0.316 ns, at least 0.26 ns, met
   stage_wns: target: flow's final setup WNS 0.316 ns against sign-off's 0.316 ns, difference +0.000 ns, at most 0.03 ns, met
   clock_skew: target: final slow core_clk skew 0.396 ns, at most 0.350 ns, missed
   clock_skew: target: final slow core_clk mean insertion delay 1.559 ns, at most 2.200 ns, met
   power_breakdown: target: sign-off's power 32.02 mW, at most 37.10 mW, met

``clock_skew`` was judged on the table that run 38's own ``clock_skew``
wrote (``--table``), and ``power_breakdown`` ran again in full.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (release 1.0)
     - Run 31 (release 1.0 rebuilt)
     - Run 38 (release 1.1)
   * - Setup WNS after placement
     - +0.640 ns
     - +0.618 ns
     - +0.619 ns
   * - Setup WNS after the clock tree
     - +0.362 ns
     - +0.444 ns
     - +0.602 ns
   * - Setup WNS after global routing
     - +0.387 ns
     - +0.490 ns
     - +0.503 ns
   * - Setup WNS at sign-off (slow)
     - +0.076 ns
     - +0.234 ns
     - +0.316 ns
   * - The flow's final setup WNS
     - -0.068 ns
     - +0.103 ns
     - +0.316 ns
   * - Hold WNS at sign-off (fast)
     - +0.058 ns
     - +0.096 ns
     - +0.074 ns
   * - Power at sign-off (slow, workload)
     - 41.59 mW
     - 41.23 mW
     - 32.02 mW
   * - ``core_clk`` mean insertion delay, final, slow
     - 3.011 ns
     - 2.809 ns
     - 1.559 ns
   * - ``core_clk`` skew, final, slow
     - 0.740 ns
     - 0.782 ns
     - 0.396 ns
   * - Cell area at sign-off
     - 913,391 um2
     - not quoted
     - 845,492 um2
   * - Utilization, final database
     - 51.2%
     - 51.3%
     - 49.0%

.. list-table:: Power breakdown at the slow corner, mW (``make power_breakdown``)
   :header-rows: 1

   * - Category
     - Run 31
     - Run 38
   * - Clock network
     - 31.226
     - 22.101
   * - Registers
     - 4.356
     - 4.363
   * - Combinational
     - 5.495
     - 5.422
   * - SRAMs
     - 0.040
     - 0.040
   * - Leakage
     - 0.074
     - 0.062
   * - Total
     - 41.191
     - 31.988

.. list-table:: Clock insertion delay and skew on the final database (``make clock_skew``, sign-off's SPEF)
   :header-rows: 1

   * - Clock
     - Slow: mean, skew (ns)
     - Typical: mean, skew (ns)
     - Fast: mean, skew (ns)
   * - ``core_clk``
     - 1.559, 0.396
     - 0.994, 0.254
     - 0.676, 0.163
   * - ``axi_clk``
     - 1.651, 0.029
     - 1.025, 0.018
     - 0.683, 0.012
   * - ``trace_clk``
     - 1.958, 0.207
     - 1.210, 0.136
     - 0.795, 0.094

The kit's extra DRC rules
-------------------------

The kit's extra rules (all 862, ``extra_rules = true`` in a scratch copy
of the configuration, ``signoff run --only drc`` in its own ``--out``)
were started on run 38's own GDS at 17:45. The machine that made runs 31
to 39 was shut down while they ran; they had reached the deck ``extra4`` at
18:54, and no result was written, so run 38's GDS has no extra-rules
verdict of its own. The same check on run 37's GDS, whose dateless hash
equals run 38's, had passed: ``drc`` 3 of 3 items in 7,075 s. Release 1.1's
release run became run 40, on the replacement machine, whose GDS has the
same dateless hash again and which ran the extra rules on its own GDS
(``40_release.rst``).

Not met
-------

The ``core_clk`` skew is 0.396 ns against 0.35 ns, and is listed in
``signoff/pending`` with its attempts. The ``axi_clk`` mean is 0.092 ns
later than ``core_clk``'s at the slow corner on the final database, over
the specification's stage acceptance of 0.07 ns, though every crossing
path meets hold and setup at sign-off (``crossing_hold``: +0.189 ns at
worst over 825 endpoints, fast). The clock network draws 22.1 mW against
the specification's limit of 20 mW for it, while the block's power meets
its target.

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), KLayout 0.30.8,
signoff 1.6d, flow library 1.1; the kit and host are in
``38_manifest.txt``.
