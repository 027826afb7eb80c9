Run 43: release 1.2's record
============================

Run 43 built commit f97a16c from a clean clone at the flow's 8 threads
(``make gds views power_sources``, then ``make manifest``), and ``make
record`` wrote ``runs/signoff.csv`` from its sign-off run. It carries the
two fixes that run 42 called for: every stage fixes a spare again when it
saves its database, and the ECO rounds give a slow clock pin on a branch
net a buffer of its own. Its flow library still printed version 1.1, since
the version was raised to 1.2 after the run started. The version file
enters every stage's input hash but no stage's output, so run 44, which
printed 1.2, could still equal run 43 at every output.

.. code-block:: text

   flow: spare_079_flop was PLACED, fixed again in place
   eco: 1 tree buffers over 0.18 ns of clock slew, 0 resized, 0 split by 0 sg13g2_buf_4, 1 pins given a sg13g2_buf_4 beside them
   timing: 6_final_extracted setup WNS 0.330 ns TNS 0.0 ns (slow), hold WNS 0.081 ns (fast)
   PASS  clocks       22 of 22 items passed, 322 s
   PASS  lvs          10 of 10 items passed, 889 s
   PASS  drc          3 of 3 items passed, 953 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst clock slew at the typical corner is now 98.8 ps, at the trace
reset synchronizer's second stage, against 195.7 ps at its first stage in
run 42. Through the clock ECO stage every figure equals
run 42's, and the stage made the same four moves.

Project checks
--------------

The project checks ran from run 43's checkout after the record. The
scripts of ``clock_skew``, ``power_breakdown`` (with the spare unit that
came after commit f97a16c) and ``spare_cells`` also ran by hand beside
them, with the Makefile's arguments:

.. code-block:: text

   scan_shift: PASS
   xcheck: PASS
   stage_wns: 5_2_clock_eco_extracted: setup WNS -0.141 ns, at least -0.141 ns, hold WNS 0.052 ns, at least 0, pass
   stage_wns: target: flow's final setup WNS 0.330 ns against sign-off's 0.330 ns, difference +0.000 ns, at most 0.03 ns, met
   rc_correlation: 2970 of 11744 nets (25.3%) within 10%, at least 90% needed
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.084 ns (req_wdata[16]$_DFFE_PP_/Q to bank_wdata[16]$_SDFFE_PN0P_/D), 0 below 0.08 ns
   current_density:   VSS Metal1     375319 items, 0 over, worst 30.2% (0.0784 of 0.260 mA, 0.26 um) at (523.16, 1364.09)
   clock_skew: final slow core_clk: 6363 registers, 8 SRAMs, latency 1.400 to 1.758 ns (mean 1.551), skew 0.358 ns (registers 0.358), clock slew up to 105 ps
   clock_skew: final slow axi_clk: 96 registers, 0 SRAMs, latency 1.608 to 1.622 ns (mean 1.614), skew 0.014 ns (registers 0.014), clock slew up to 40 ps
   clock_skew: target: final slow core_clk skew 0.358 ns, at most 0.350 ns, missed
   power_breakdown: spare cells: 1.177 mW, 1.075 mW of it at the spare flops' clock pins and 1.91 uW of leakage
   power_breakdown: target: sign-off's power 33.19 mW, at most 37.10 mW, met
   spare_cells: PASS fixed (1452 spares FIXED in both databases)
   spare_cells: PASS spread (121917 row points at most 5 um apart, 2 capture boxes left out, worst 97.9 um against 100 um)
   spare_cells: PASS

``make spare_cells`` passed every item. The ``axi_clk`` mean now lies
0.063 ns after ``core_clk``'s at the slow corner, inside the
specification's 0.07 ns, against 0.092 ns in release 1.1.

The picture of the spare clusters, ``trg_spares.png``, is written by
``make spare_picture`` (``scripts/spare_picture.py``) from run 43's final
database, and ``trg_routed.png`` is the flow's own picture of it.
