Run 40: release 1.1, on the replacement machine
===============================================

Run 40 is ``make signoff`` from a clean clone of 230f9b6, beside the
checkout, at the flow's 8 threads. It is the release run of release 1.1.
It ran on the machine that replaced the one that made runs 31 to 39, after
that machine was shut down while the kit's extra DRC rules ran on run 38's
GDS. The manifests' host lines (processor, cores, kernel, C library) are
the same on both machines.

Commit 230f9b6 carries the flow, RTL and sign-off configuration of run 38
(commit 077fc8d), the record that ``make record`` wrote from run 37
included. The commits between them add the target judgements of
``stage_wns``, ``clock_skew`` and ``power_breakdown``, the records of
runs 35 to 39 and the clock ECO of run 39, which has no Makefile rule and
is not a stage of the flow. So ``make signoff`` here ran the project checks
that judge release 1.1's targets.

The run started at 19:31 and wrote the GDS at 20:46. Sign-off ran from
20:51 to 21:05 and the project checks ended at 21:41: 130 minutes, with the
extra DRC rules running beside it on the GDS from 20:46.

Result
------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 161 s
   PASS  clocks       22 of 22 items passed, 343 s
   PASS  power        5 of 5 items passed, 346 s
   PASS  lvs          10 of 10 items passed, 802 s
   PASS  drc          3 of 3 items passed, 861 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=8.4549e+05 ... power_mw=32.025 period_ns=8.533 setup_slack_ns=0.31585 hold_slack_ns=0.07407 ...

Repeat across machines
----------------------

Every stage output, from ``1_synth.v`` through ``6_final.odb`` to the
views, equals run 38's byte for byte, and so run 37's. The SPEF files and
the GDS carry their write date, and their dateless hashes are equal
(``38_manifest.txt`` and ``40_manifest.txt``). The manifests differ only in
the build folder, the commit and the dated hashes of the SPEF and GDS.
Release 1.1's flow therefore repeats on another machine of the same kind,
which release 1.0's did not (runs 30 and 31).

Project checks
--------------

.. code-block:: text

   stage_wns: target: 4_cts setup WNS 0.602 ns, at least 0.50 ns, met
   stage_wns: target: signoff setup WNS 0.316 ns, at least 0.26 ns, met
   stage_wns: target: flow's final setup WNS 0.316 ns against sign-off's 0.316 ns, difference +0.000 ns, at most 0.03 ns, met
   rc_correlation: 3065 of 11675 nets (26.3%) within 10%, at least 90% needed
   rc_correlation: FAIL
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.189 ns (req_wdata[21]$_DFFE_PP_/Q to bank_wdata[21]$_SDFFE_PN0P_/D), 0 below 0.08 ns
   antenna_strict: 31 rule categories, 0 markers
   supply_current: slow: 31.99 mW, 29.62 mA at 1.08 V
   supply_current: typ: 38.93 mW, 32.44 mA at 1.20 V
   supply_current: fast: 47.17 mW, 35.74 mA at 1.32 V
   power_breakdown: target: sign-off's power 32.02 mW, at most 37.10 mW, met
   clock_skew: target: final slow core_clk skew 0.396 ns, at most 0.350 ns, missed
   clock_skew: target: final slow core_clk mean insertion delay 1.559 ns, at most 2.200 ns, met
   clock_skew: FAIL
   check_views: PASS: every view matches the final database

``scan_shift`` (10 of 10 chains, 0 wrong bits), ``xcheck`` (0 unknown
samples on the RTL and on the synthesized netlist), ``current_density``
and ``final_floorplan`` passed too. ``make signoff`` therefore ended with
status 2, on ``rc_correlation`` and ``clock_skew``, the two targets listed
in ``signoff/pending``.

The figures of run 38's record (``38_release.rst``: stage margins, power
breakdown, insertion delay and skew of the three clocks at three corners)
are run 40's too, line for line: the power breakdown is 22.101 mW in the
clock network, 4.363 in registers, 5.422 in combinational logic, 0.040 in
the SRAMs and 0.062 of leakage (31.988 mW), and ``core_clk`` has a mean
insertion delay of 1.559, 0.994 and 0.676 ns and a skew of 0.396, 0.254
and 0.163 ns at the slow, typical and fast corners.

The kit's extra DRC rules
-------------------------

The kit's extra rules (all 862, ``extra_rules = true`` in a scratch copy
of the configuration, ``signoff run --only drc`` in its own ``--out``)
ran on run 40's own GDS from 20:46, as soon as it was written, to 23:27,
beside the rest of the run, each deck on one thread. The first two lines
are the log's, and the last four are read from the check's ``report.json``.
The machine's build folder is shown as ``build/`` and the check's own
``--out`` folder as ``out/``:

.. code-block:: text

   c171bcf883a1805dad37d5ad5ddd50cd7dcf670e4be08522fd66d510829cf431  build/trg/6_final.gds
   PASS  drc          3 of 3 items passed, 9661 s
   deck: ran 862 KLayout rules; markers in out/drc
   figures: drc_violations 0
   note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
   note: density was not checked

The hash is run 40's dated GDS hash in ``40_manifest.txt``. The check took
9,661 s against 7,075 s on run 37's GDS; the deck ``extra4`` (latch-up
rules) alone ran from 20:50 to 23:27. The two notes are those of run 40's
own sign-off run, whose ``drc`` ran the main 590 rules: sign-off checks
the SRAMs, the kit's, only at their boundary, and checks no density on the
block.

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), KLayout 0.30.8,
signoff 1.6d, flow library 1.1; the kit and host are in
``40_manifest.txt``.
