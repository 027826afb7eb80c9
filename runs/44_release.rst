Run 44: release 1.2
===================

Run 44 is ``make signoff`` from a clean clone of commit 323b4ee, beside the
checkout, at the flow's 8 threads. It is the release run of release 1.2.
Commit 323b4ee carries the record that ``make record`` wrote from run 43,
and the flow of run 43's commit f97a16c with the flow library's version
raised to 1.2.

The run started at 05:03 and wrote the GDS at 06:20. Sign-off ran from
06:27 to 06:38, and the project checks followed.

Result
------

.. code-block:: text

   PASS  clocks       22 of 22 items passed
   PASS  lvs          10 of 10 items passed, 622 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=8.6327e+05 wire_length_um=5.0548e+06 power_mw=33.188 period_ns=8.533 setup_slack_ns=0.32998 ...

Every one of the 30 checks passed, the lock and record checks among them,
with the spares in place and no new entry in the sign-off configuration.

Repeat of the record run
------------------------

Every stage output, from ``1_synth.v`` through ``5_2_clock_eco.odb`` and
``6_final.odb`` to the views, equals run 43's byte for byte, and the SPEF
files and the GDS equal run 43's without their dates (``43_manifest.txt``
and ``44_manifest.txt``). The manifests differ only in the build folder,
the commit, the flow library's version (1.1 in run 43, 1.2 here, which
enters no stage output) and the dated hashes of the SPEF and GDS files.

Project checks
--------------

``make signoff`` ran the project checks in turn after sign-off. To have
every figure before the release was recorded, the slower ones also ran
beside it on run 44's databases with the Makefile's arguments and output
folders of their own: ``antenna_strict``, ``supply_current``,
``power_breakdown``, ``clock_skew`` and ``spare_cells`` by their scripts,
and ``check_views`` by ``make check_views`` in a second checkout whose
build folder points at run 44's.

.. code-block:: text

   scan_shift: PASS
   xcheck: PASS
   stage_wns: 5_2_clock_eco_extracted: setup WNS -0.141 ns, at least -0.141 ns, hold WNS 0.052 ns, at least 0, pass
   stage_wns: target: 4_cts setup WNS 0.593 ns, at least 0.50 ns, met
   stage_wns: target: signoff setup WNS 0.330 ns, at least 0.26 ns, met
   stage_wns: target: flow's final setup WNS 0.330 ns against sign-off's 0.330 ns, difference +0.000 ns, at most 0.03 ns, met
   rc_correlation: 2970 of 11744 nets (25.3%) within 10%, at least 90% needed
   rc_correlation: FAIL
   current_density: PASS
   check_floorplan: PASS utilization 49.6% on the final database (48% to 52%)
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.084 ns (req_wdata[16]$_DFFE_PP_/Q to bank_wdata[16]$_SDFFE_PN0P_/D), 0 below 0.08 ns
   antenna_strict: 31 rule categories, 0 markers
   supply_current: slow: 33.15 mW, 30.70 mA at 1.08 V
   power_breakdown: target: sign-off's power 33.19 mW, at most 37.10 mW, met
   clock_skew: final slow core_clk: 6363 registers, 8 SRAMs, latency 1.400 to 1.758 ns (mean 1.551), skew 0.358 ns (registers 0.358), clock slew up to 105 ps
   clock_skew: target: final slow core_clk skew 0.358 ns, at most 0.350 ns, missed
   clock_skew: target: final slow core_clk mean insertion delay 1.551 ns, at most 2.200 ns, met
   spare_cells: PASS spread (121917 row points at most 5 um apart, 2 capture boxes left out, worst 97.9 um against 100 um)
   spare_cells: count total 1452 spare cells, 22393.3 um2
   spare_cells: PASS
   check_views: PASS: every view matches the final database

Every project check passed except ``rc_correlation`` and ``clock_skew``,
the two rows of ``signoff/pending``, so ``make signoff`` ends with a
non-zero status, as the README says.

``make power_breakdown`` gives the spare cells a unit of their own, but
its figure for that unit is not repeatable: on run 43's and run 44's equal
databases it read 1.177 and 1.045 mW (0.973 to 1.075 mW at the spare flops'
clock pins, 1.82 to 1.91 uW of leakage), while the category totals agree.
The cause was not found, and the README quotes run 43's figure with this
range.

The kit's extra DRC rules
-------------------------

The kit's extra rules (all 862, ``extra_rules = true`` in a scratch copy
of the configuration, ``signoff run --only drc`` in its own ``--out``)
ran on run 43's GDS from 04:39, as soon as it was written, to 06:48. Run
43's GDS equals run 44's without the date that each file carries, but the
check did not read run 44's own file: it takes over two hours, and it
would not have ended before the release was recorded. The first two lines
are the log's, and the rest are read from the check's ``report.json``.
The machine's build folder is shown as ``build/`` and the check's own
``--out`` folder as ``out/``:

.. code-block:: text

   de1bf465f4340c527d943b38155059b5b66cb17083d18a02e4a5f0e570793761  build/trg/6_final.gds
   PASS  drc          3 of 3 items passed, 7743 s
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 862 KLayout rules; markers in out/drc
   figures: drc_violations 0

The hash is run 43's dated GDS hash in ``43_manifest.txt``. The deck
``extra4`` (latch-up rules) took 7,515 s of it, from 04:43 to 06:48. As in
every sign-off run, the SRAMs are checked only at their boundary and no
density is checked.

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), KLayout 0.30.8,
signoff 1.6d, flow library 1.2; the kit and host are in
``44_manifest.txt``.
