Run 29: the release run
=======================

Run 29 is ``make signoff`` from a clean clone of 1c51837, placed beside the
project's own checkout, at 8 threads. Its flow, RTL and sign-off
configuration equal run 28's commit e97a461; the commits between them
change documents and run records only. Before its sign-off step the clone
was fast-forwarded twice, and neither step changed an input of a flow stage:

* to db1f070, which records run 28's figures in ``runs/signoff.csv``, so
  that the record check judges this run against them;
* to 2347995, which corrects ``scripts/check_views.py`` after it failed in
  run 28 on the decap cells of the netlist.

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_rx_symbols_per_cycle=8 bench_reply_cycles=262 bench_turnaround_cycles=10 bench_turnaround_spread_cycles=0 synth_cells=48427 die_area_um2=3.0561e+06 core_area_um2=3.0288e+06 cell_area_um2=9.1339e+05 wire_length_um=5.0785e+06 power_mw=41.588 period_ns=8.533 setup_slack_ns=0.076469 hold_slack_ns=0.05813 timed_endpoints=39790 exceptions=20 excepted_endpoints=13264 max_delays_ns=85.599
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every stage line of run 29 equals run 28's, and the final DEF and netlist
of the two runs are byte-identical (``cmp``). The two GDS files, written
from those DEFs by the same script, differ only in the write dates of their
library and structure headers, which the run manifest's dateless hash
later showed. The figures of
the README, the integration notes and the runs table are therefore those of
both runs, and they are quoted from run 28's record.

The kit's extra DRC rules
-------------------------

A copy of ``signoff/trg.toml`` with ``extra_rules = true``, run as
``signoff run --only drc --out`` in a clone of its own, checked run 28's
final GDS while runs 28 and 29 went on beside it. Run 29's DEF is the same
byte for byte, so the check stands for the release layout. It ran all 862
rules and passed in 7,150 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7150 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
   deck pass ran 862 KLayout rules

Run 29's own GDS was not checked with the extra rules.

Project checks
--------------

Every project check of ``make signoff`` passed but ``rc_correlation``, the
open target, whose figures equal run 28's:

.. code-block:: text

   rc_correlation: 11013 nets compared, 84 dropped
   rc_correlation: median error -8.5%, mean -3.2%, largest +167.6%
   rc_correlation: one common factor on the estimate (1.118) would bring at most 26.9% within 10%
   rc_correlation: 2669 of 11013 nets (24.2%) within 10%, at least 90% needed
   antenna_strict: 31 rule categories, 0 markers
   supply_current: slow: 41.96 mW agrees with sign-off's 41.59 mW at slow_1p08V_125C
   clock_skew: final slow core_clk: 6242 registers, 8 SRAMs, latency 2.715 to 3.455 ns (mean 3.010), skew 0.740 ns (registers 0.740), clock slew up to 174 ps

The per-stage WNS table of this run is ``29_stage_wns.csv`` (written by
``scripts/stage_wns.py``), and its net-by-net correlation table is
``29_rc_correlation.csv`` (written by ``scripts/rc_correlation.py``).

``check_views`` passed with the corrected script
(``check_views: PASS: every view matches the final database``), and
``make signoff`` ended with status 2 because ``rc_correlation`` failed, as it
must while the target is open.
