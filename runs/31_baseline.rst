Run 31: release 1.0 on the project's current machine
====================================================

Run 31 is ``make signoff`` from a clean clone of 765dbf8 (release 1.0),
placed beside the checkout, at the flow's 8 threads on the project's current
machine (AMD EPYC, 15 cores, kernel 6.18, transparent huge pages on
``madvise``). It took 90 minutes. It is the baseline of release 1.1 on this
machine, and the second rebuild of release 1.0 after run 30.

Result
------

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 13282, recorded as 13264 (within 0.02)
           fail wire_length_um: 5.1892e+06, recorded as 5.0786e+06 (within 1.02e+05)
   figures: ... cell_area_um2=9.1584e+05 wire_length_um=5.1892e+06 power_mw=41.227 period_ns=8.533 setup_slack_ns=0.23401 hold_slack_ns=0.096289 timed_endpoints=39799 exceptions=20 excepted_endpoints=13282 ...
   SIGNOFF FAIL trg (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every project check passed but ``rc_correlation`` (2,719 of 11,190 nets,
24.3%, within 10%). Every stage output from the synthesized netlist to the
final DEF has run 30's sha256, so the two machines repeat each other byte
for byte. The GDS hashes differ. The manifest's dateless hash of the GDS
(its write dates cleared) was made for this run only, since run 30's GDS
was not at hand.

.. code-block:: text

   stage_wns: 3_place: setup WNS 0.618 ns, at least 0.60 ns, pass
   stage_wns: 4_cts: setup WNS 0.444 ns, at least 0.35 ns, pass
   stage_wns: 5_1_grt: setup WNS 0.490 ns, at least 0.15 ns, pass
   stage_wns: signoff: setup WNS 0.234 ns, at least 0.00 ns, pass
   clock_skew: final slow core_clk: 6242 registers, 8 SRAMs, latency 2.576 to 3.357 ns (mean 2.809), skew 0.782 ns (registers 0.782), clock slew up to 179 ps
   clock_skew: final fast core_clk: 6242 registers, 8 SRAMs, latency 1.070 to 1.421 ns (mean 1.168), skew 0.352 ns (registers 0.352), clock slew up to 101 ps
   supply_current: slow: 41.59 mW agrees with sign-off's 41.23 mW at slow_1p08V_125C
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.099 ns

Power breakdown
---------------

``scripts/power_breakdown.py`` of the main branch was run afterwards on run
31's final database with sign-off's SPEF and activity. This is release
1.1's starting point, with the power that sign-off measures (41.23 mW) as
the reference of the 10% target (at most 37.10 mW).

.. code-block:: text

   category          internal  switching   leakage     total   share
   clock network       24.042      7.184     0.000    31.226   75.8%
   registers            3.359      0.997     0.000     4.356   10.6%
   combinational        1.479      4.016     0.000     5.495   13.3%
   SRAMs                0.040      0.000     0.000     0.040    0.1%
   leakage              0.000      0.000     0.074     0.074    0.2%
   total (mW)                                         41.191

Cause of the departure from run 28
----------------------------------

``runs/30_rebuild.rst`` gives the cause: release 1.0's floorplan stage
ordered the registers that share a pin by their handles (memory
addresses). On this machine 765dbf8 was also run with
``GLIBC_TUNABLES=glibc.malloc.hugetlb=1``, malloc on transparent huge
pages, and that gave run 28's databases byte for byte from the floorplan on
(see the table in the flow history of that reproduction below).

Manifest
--------

``runs/31_manifest.txt`` was written after the run by the main branch's
``scripts/run_manifest.py``, since 765dbf8 has no manifest step. Its
``flow_library 1.0`` line was given by hand because 765dbf8 has no version
file, and its kit hash covers the main branch's list of kit and platform
files.
