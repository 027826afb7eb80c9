Run 46: release 1.3
===================

Run 46 is ``make signoff`` from a clean clone of commit bee82fa at the
flow's 8 threads, started at 17:17 beside run 45, so that the release run
did not wait for the record. Commit bee82fa has the flow, RTL and sign-off
configuration of run 45's commit a2ef22f, with the open crossings row, the
reset view check and the documents added. Its first sign-off judged
release 1.2's record and failed on it, as expected for a new layout. Once
``make record`` had written run 45's record (commit 674d88e), sign-off ran
again on run 46's build from a checkout of that commit, in an ``--out``
folder of its own:

.. code-block:: text

   OPEN  crossings    3 of 4 items passed, 85 s
   PASS  slack        39 of 39 items passed, 143 s
   PASS  clocks       22 of 22 items passed, 285 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  lvs          10 of 10 items passed, 763 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN trg (not signed off): 29 passed; open: crossings; not applicable: frozen, rebuilt, levels, faults

Repeat of run 45
----------------

Every stage output, from ``1_synth.v`` through ``5_2_clock_eco.odb`` and
``6_final.odb`` to the views, equals run 45's byte for byte, and the SPEF
files and the GDS equal run 45's without their dates (``45_manifest.txt``
and ``46_manifest.txt`` differ only in the build folder, the commit and
the dated hashes).

Project checks
--------------

``make signoff`` ran the project checks after its first sign-off, which
gives them the same figures as the second. Run 45's checks gave the same
lines, except the spare unit of ``power_breakdown`` (1.193 mW and 1.94 uW
of leakage in run 45), which is not repeatable on equal databases:

.. code-block:: text

   scan_shift: 6718 of 6718 flops on chains
   scan_shift: PASS
   xcheck: PASS
   stage_wns: 5_2_clock_eco_extracted: setup WNS -0.247 ns, at least -0.248 ns, hold WNS 0.022 ns, at least 0, pass
   stage_wns: target: 4_cts setup WNS 0.600 ns, at least 0.50 ns, met
   stage_wns: target: signoff setup WNS 0.317 ns, at least 0.26 ns, met
   stage_wns: target: flow's final setup WNS 0.317 ns against sign-off's 0.317 ns, difference +0.000 ns, at most 0.03 ns, met
   rc_correlation: 3059 of 11797 nets (25.9%) within 10%, at least 90% needed
   current_density:   VSS Metal1     374823 items, 0 over, worst 28.3% (0.0736 of 0.260 mA, 0.26 um) at (523.16, 1364.09)
   check_floorplan: PASS utilization 49.7% on the final database (48% to 52%)
   check_floorplan: PASS reset core_rst_n (sampled by u_core_reset.stage1_q$_DFF_P_ on core_clk, which feeds u_core_reset.stage2_q$_DFF_P_ on core_clk, u_axi_slave.core_in_reset$_DFF_P_ on axi_clk)
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.098 ns (req_wdata[23]$_DFFE_PP_/Q to bank_wdata[23]$_SDFFE_PN0P_/D), 0 below 0.08 ns
   antenna_strict: 31 rule categories, 0 markers
   supply_current: slow: 33.59 mW agrees with sign-off's 33.62 mW at slow_1p08V_125C
   power_breakdown: spare cells: 1.209 mW, 1.139 mW of it at the spare flops' clock pins and 1.88 uW of leakage
   power_breakdown: target: sign-off's power 33.62 mW, at most 37.10 mW, met
   clock_skew: final slow core_clk: 6362 registers, 8 SRAMs, latency 1.363 to 1.743 ns (mean 1.553), skew 0.380 ns (registers 0.380), clock slew up to 105 ps
   clock_skew: final slow axi_clk: 96 registers, 0 SRAMs, latency 1.536 to 1.560 ns (mean 1.548), skew 0.023 ns (registers 0.023), clock slew up to 48 ps
   clock_skew: target: final slow core_clk skew 0.380 ns, at most 0.350 ns, missed
   clock_skew: target: final slow core_clk mean insertion delay 1.553 ns, at most 2.200 ns, met
   spare_cells: PASS spread (121917 row points at most 5 um apart, 2 capture boxes left out, worst 97.9 um against 100 um)
   spare_cells: PASS
   check_views: PASS: every view matches the final database

Power breaks down as 23.68 mW in the clock network, 4.49 mW in registers,
5.32 mW in combinational logic, 0.04 mW in the SRAMs and 0.06 mW of
leakage (33.59 mW in all at the power check's own reading). ``axi_clk``'s
mean insertion delay is 0.005 ns before ``core_clk``'s at the slow
corner, within the specification's 0.07 ns. The worst clock slew at the
typical corner is 123.1 ps at the trace reset synchronizer's first stage,
under the 150 ps limit.

Extra DRC rules
---------------

The kit's extra rules (all 862, ``extra_rules = true`` in a scratch copy
of the configuration, ``signoff run --only drc`` in its own ``--out``)
ran on run 46's own GDS from 19:53 to 22:22, after release 1.3's
commit had been written. The check's own ``--out`` folder is shown as
``out/``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8914 s
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 862 KLayout rules; markers in out/drc
   figures: drc_violations 0

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), KLayout 0.30.8,
signoff 1.6d, flow library 1.3; the kit and host are in
``46_manifest.txt``.
