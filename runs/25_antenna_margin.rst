Run 25: a margin on the cumulative antenna ratios
=================================================

A build of commit 8defc00 in a clean clone, at 8 threads, on an empty build
folder. ``make signoff`` stopped in the ECO stage twice; each stop was
diagnosed, the ECO script changed (d140bcb, then d8c9e7d), and the same
build folder went on from the ECO stage, which make redid because its
script's content had changed. The stages before the ECO were not redone.
Sign-off, run as ``make signoff`` runs it, ended in ``SIGNOFF PASS``, and
every stage met its setup margin. The flow files of the build are those of
d8c9e7d. Run 26 repeats it as one ``make signoff`` from a clean checkout.

Diagnosis
---------

On run 24's GDS a stricter copy of the kit's antenna deck, which does not
count a driver that only a higher metal joins, marked two gates at
cumulative ratios of 200.87 and 200.93 against 200 (see the run 24 record).
OpenROAD read the same gates at 198.27 and 199.90, since it takes the gate
area from the LEF. The flow's antenna repair uses ``-ratio_margin 10``
after routing, but OpenROAD's antenna checker applies that margin to the
partial ratios only (``checkPAR`` and ``checkPSR``), not to the cumulative
ones, so nets just under the cumulative limit got no diode.

Change (8defc00)
----------------

``load_stage`` in ``flow/lib/common.tcl`` tightens every cumulative area
ratio (``ANTENNACUMAREARATIO``, 200 on Metal1 to TopMetal2) by 10% for the
stage's session, and ``save_stage`` restores the kit's values before it
writes the database, so every saved database and sign-off keep the kit's
rules. On run 24's final database the tightened check found 50 nets
(56 pins).

.. code-block:: text

   flow: cumulative antenna ratios 8 layers tightened by 10%
   5_1_grt:  GRT-0012 Found 236 antenna violations.  GRT-0015 Inserted 399 diodes.  (run 24: 179, 296)
             GRT-0012 Found 8 antenna violations.    GRT-0015 Inserted 24 diodes.   (run 24: 7, 17)
   5_route:  route: 79 antenna violations after round 0, 153 diodes   (run 24: 53, 83)
             route: 1 antenna violations after round 1, 2 diodes      (run 24: 2, 6)
             route: 0 antenna violations after round 2

Placement, the clock tree and global routing were unchanged in timing
(+0.613, +0.588 and +0.254 ns) and global routing had no overflow.

The ECO stage's two stops
-------------------------

First stop, in the ECO's incremental global route over the 218 nets that
the ECO touched:

.. code-block:: text

   eco: 74 cells added or resized
   eco: 218 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.

Run again with ``-allow_congestion -verbose``, the router's table showed one
global-route cell one track over on Metal3 after 93 nets (Metal3: max H
overflow 1, total 1; every other layer 0). d140bcb lets the incremental
route end with such overflow and keeps the table in the log; the detailed
router takes the detour. Second stop, in the antenna round after the
ECO's detailed route:

.. code-block:: text

   route: 0 router violations after the ECO
   eco: 1 antenna violations after round 0
   [INFO GRT-0015] Inserted 1 diodes.
   [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` had rerouted the diode's net without
``-allow_congestion``, which marked the guides as congested, and the
detailed router refuses congested guides. d8c9e7d passes the flag there
too. The stage then ended with 0 router violations after the ECO and after
the antenna round, and 0 antenna violations.

Figures
-------

.. code-block:: text

   cells: 47241 placed cells (no fill, decap or tap), 7608 of them buffers
   timing: 3_place setup WNS 0.613 ns TNS 0.0 ns (slow), hold WNS -0.210 ns (fast)
   clock: 1916 clock leaf nets over 0.15 ns split by 1873 sg13g2_buf_4
   timing: 4_cts setup WNS 0.588 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   timing: 5_1_grt setup WNS 0.254 ns TNS 0.0 ns (slow), hold WNS 0.075 ns (fast)
   timing: 5_route_extracted setup WNS -0.282 ns TNS -8.9 ns (slow), hold WNS -0.003 ns (fast)
   timing: 6_final_extracted setup WNS 0.113 ns TNS 0.0 ns (slow), hold WNS 0.049 ns (fast)
   SIGNOFF PASS trg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   slack setup/func/slow_1p08V_125C 0.25953 ns, cond_mask[583]$_DFF_PN0_/Q to timer_value[9]$_DFFE_PN0N_/D
   slack hold/func/fast_1p32V_m40C 0.075834 ns, cond_mask[1319]$_DFF_PN0_/Q to cond_mask[1263]$_DFF_PN0_/SCD
   clocks slew/func/typ_1p20V_25C 101.51 ps (at most 150), cond_mask[744]$_DFF_PN0_/CLK; 0 of 6596 pins over
   ir drop/VDD 0.17275 %, ir drop/VSS 0.25925 %
   stage_wns: PASS (signoff: setup WNS 0.260 ns)
   rc_correlation: 2183 of 14990 nets (14.6%) within 10%, at least 90% needed
   check_floorplan: PASS utilization 51.8% on the final database (48% to 52%)
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.084 ns
   current_density: PASS (worst 35.1%, VSS Metal1)
   scan_shift: PASS; xcheck: PASS

Against run 24: sign-off setup +0.260 ns (was +0.361), hold +0.076 ns
(was +0.095), cell area 932,433 um2 (was 931,435), 176 diodes more from
the repairs. The routed and extracted setup before the ECO was -0.282 ns
(run 24: -0.188), and the ECO closed it as before.

The stricter antenna reading on this run's GDS
----------------------------------------------

The same stricter copy of the deck, run with KLayout on this run's final
GDS (deep mode, 2 threads, 15 minutes, the same 33 rule steps as on run
24), wrote no marker:

.. code-block:: text

   antenna.lyrdb: 0 items (run 24: 18 items on two gates)

Run 26: the same from a clean checkout
--------------------------------------

``make signoff`` on a clean clone of d8c9e7d, at 8 threads, with an empty
build folder, took 85 minutes and ended in ``SIGNOFF PASS``. Every stage
timing line, the ECO's counts (218 nets rerouted, one antenna round) and the
sign-off figures that ``signoff run --record`` writes to
``runs/signoff.csv`` came out the same as in run 25, as did the project
checks (``rc_correlation`` again 14.6%, its only miss). The two final GDS
files have the same size and differ in 1,272 bytes, all within the first
822 kB. Those bytes were not decoded; a GDS stream carries write dates in
its library and cell headers, which would account for them.

.. code-block:: text

   real    84m35.132s
   SIGNOFF PASS trg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.25953 hold_slack_ns=0.075831 cell_area_um2=9.3243e+05 power_mw=47.544

The stricter reading as a project check
---------------------------------------

``scripts/antenna_strict.py`` (``make antenna_strict``, now part of
``make signoff``'s project checks) makes the same run-time copy of the
kit's deck in the build folder, checks that each edit matched the kit's
text exactly once, runs it with KLayout at 2 threads and fails on any
marker, on a missing or unreadable report, or on a report without rule
categories. Run by hand on the final GDS of run 24 it failed, and on run
26's it passed, each in about 15 minutes:

.. code-block:: text

   run 24: antenna_strict: 49 rule categories, 18 markers
           antenna_strict:   Ant.b_Metal3 polygon: (587.28,168.66;587.28,169.3;587.41,169.3;587.41,168.66) [#sum_m1_m3] float: 200.867463617
           antenna_strict: FAIL
   run 26: antenna_strict: 31 rule categories, 0 markers
           antenna_strict: PASS

The kit's extra rules on this run's GDS
---------------------------------------

The copy of ``signoff/trg.toml`` with ``extra_rules = true`` used for runs
23 and 24, run as ``signoff run --only drc --out`` on a folder of its own
against run 25's final GDS, read 862 KLayout rules and passed in 7,965 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7965 s
   deck pass ran 862 KLayout rules; markers in .../drc_extra25/out/drc
