Run 28: flow and sign-off timing on the final database
======================================================

The ECO stage decides what to repair from the flow's own timing of the
extracted database, so that figure must agree with sign-off's. On run 28's
final database (``6_final.odb``) the flow's last timing line and sign-off
read:

.. code-block:: text

   timing: 6_final_extracted setup WNS -0.068 ns TNS -0.1 ns (slow), hold WNS 0.035 ns (fast)
   signoff: setup_slack_func_slow_1p08V_125C_ns 0.076469, hold_slack_func_fast_1p32V_m40C_ns 0.058133

A rebuild of the same commit on another machine read +0.103 ns in the flow
and +0.234 ns at sign-off, a gap of the same size. The flow was 0.144 ns
pessimistic at setup and 0.023 ns at hold, and the target is a gap of at
most 0.03 ns.

Every figure below was read in OpenROAD 26Q2 sessions at 3 threads on a
copy of run 28's ``6_final.odb``. The flow's ``extract.tcl``, run
unchanged, repeats run 28's line above at 3 threads. Sign-off's figures,
reports and SPEF files are those of run 28's sign-off run. No
``signoff run`` was made for this record.

The worst path
--------------

Both read the same worst setup path at the slow corner, from
``cond_mask[1219]$_DFF_PN0_`` to
``gen_lane[1].u_reply_lane.trig_start$_DFF_PN0_``. Timed in the flow's
setup and in sign-off's (one corner loaded, test inputs held at 0, its
Liberty and SPEF), it reads:

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Flow
     - Sign-off
   * - Launch clock latency at ``cond_mask[1219]`` CLK
     - 3.3286
     - 3.2942
   * - Data path, CLK to D
     - 7.4059
     - 7.3216
   * - Capture clock latency at ``trig_start`` CLK
     - 2.7304
     - 2.7557
   * - Clock uncertainty
     - 0.2560
     - 0.2560
   * - Clock reconvergence pessimism
     - 0.0000
     - 0.0000
   * - Library setup time
     - 0.3408
     - 0.3404
   * - Slack
     - -0.0679
     - +0.0765

Both apply the constraints' derates (1.05 late and 0.95 early on cells and
nets) and propagate the clocks. The launch side is 0.118 ns later in the
flow and the capture clock 0.025 ns earlier. Cell delays make 0.111 ns of
the launch side and 0.022 ns of the capture clock, and no wire delay differs
by more than 0.0022 ns. Every cell on the path sees a larger load in the
flow on the late side and a smaller one on the early (capture) side:

.. list-table::
   :header-rows: 1

   * - Output pin
     - Cell
     - Load, flow (fF)
     - Load, sign-off (fF)
     - Delay, flow (ns)
     - Delay, sign-off (ns)
   * - ``core_clk`` port, launch
     - port driver ``sg13g2_buf_4``
     - 180.0
     - 177.9
     - 0.2475
     - 0.2448
   * - ``u_register_file.gen_condition[14]...u_gate/GCLK``
     - ``sg13g2_slgcp_1``
     - 19.9
     - 18.8
     - 0.2259
     - 0.2203
   * - ``_53716_/Y``
     - ``sg13g2_nand3_1``
     - 44.6
     - 44.1
     - 0.6410
     - 0.6323
   * - ``_53744_/Y``
     - ``sg13g2_nor2b_2``
     - 50.7
     - 50.0
     - 0.5541
     - 0.5475
   * - ``_56361_/Y``
     - ``sg13g2_a22oi_1``
     - 70.0
     - 69.5
     - 0.7679
     - 0.7622
   * - ``core_clk`` port, capture
     - port driver ``sg13g2_buf_4``
     - 175.4
     - 177.9
     - 0.1966
     - 0.1992
   * - ``clkbuf_leaf_205_core_clk_regs/X``, capture
     - ``sg13g2_buf_8``
     - 23.5
     - 25.7
     - 0.1263
     - 0.1289

The other 20 cells of the data path are 0.0006 to 0.0052 ns slower in the
flow, for the same reason.

The parasitics agree. The flow's own extraction of ``6_final.odb`` and
sign-off's SPEF files hold the same 51,546 nets, with the same resistance
on every net and total capacitance within 1e-5 of each other on every net
(1,066.60 pF at the slow corner and 838.04 pF at the fast corner, both
sides). Sign-off writes its scale as ``*C_UNIT 1.12 PF`` and ``0.88 PF``,
and the flow scales by ``adjust_rc`` with the same factors. The via
resistances are the technology LEF's on both sides. A breakdown of the
differences by layer or net length is therefore empty.

Where the difference arises
---------------------------

Each difference between the two set-ups was switched in the flow's session
alone:

.. list-table::
   :header-rows: 1

   * - Flow's session, with
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - nothing changed
     - -0.0679
     - +0.0354
   * - the slow corner alone loaded
     - -0.0679
     -
   * - ``test_mode`` and ``scan_en`` held at 0
     - -0.0679
     - +0.0354
   * - no ``set_max_transition``
     - -0.0679
     - +0.0354
   * - sign-off's SPEF files
     - -0.0679
     - +0.0354
   * - sign-off's cell Liberty
     - +0.0765
     - +0.0581
   * - the kit's Liberty without its capacitance ranges
     - +0.0765
     - +0.0581
   * - sign-off
     - +0.0765
     - +0.0581

The cause is the cell Liberty. The flow read the kit's own files in
``libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4), and sign-off reads the
platform copy in ``$FLOW_HOME/platforms/ihp-sg13g2/lib`` (revision 0.1.3).
Their delay tables differ only in the fifth digit. Revision 0.1.4, however,
gives each input pin a ``rise_capacitance_range`` and
``fall_capacitance_range`` around the unchanged nominal value, on the 412
pin edges a median of 8.9% above and 9.3% below, and up to 65% above and
81% below. OpenSTA takes the upper end for late paths and the lower end for
early paths, so the flow loaded the launch side and the data path more and
the capture clock less than sign-off did. In revision 0.1.3 both ends equal
the nominal value.

Over the 100 setup endpoints with the least slack at sign-off, the flow
read a median of 0.145 ns less (0.078 to 0.229 ns). With sign-off's
Liberty every one of them agrees within 0.0001 ns.

A second, smaller difference concerns the port budgets. The constraints
take a reference register for ``set_input_delay`` and ``set_output_delay``
from the clock arrivals at the time they are read (``at_mean_arrival``).
The flow read the constraints before the SPEF files, with no wire
parasitics, and took ``cond_target[10]$_DFF_PN0_`` as the ``core_clk``
reference, a register near the mean arrival only while the wires are left
out. Sign-off reads the SPEF files before the constraints and again after,
and takes a register near the mean of the extracted arrivals at each
corner. The 14
``tx_symbol`` outputs among the 100 hold endpoints with the least slack
then read 0.038 ns more hold slack in the flow (``tx_symbol[28]``: +0.131
against +0.093 ns). The worst figures were not affected.

The fix
-------

``flow/lib/tech.py`` now takes the three corner Liberty files, under the
kit's file names, from ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, which is
where sign-off reads them, and stops when ``FLOW_HOME`` is not set or a file
is missing (both were tried). The SRAM views and the extraction are
unchanged, and ``tech.py``'s capacitance scales (1.12 and 0.88) and via cut
factors are untouched, so ``scripts/rc_correlation.py`` and run 27's fit
keep their basis.

``load_stage`` in ``flow/lib/common.tcl`` takes a stage's SPEF path and
reads the files before the constraints and again after them. The ECO
rounds pass it, and ``extract.tcl`` applies the same settings after its
extraction, so both time with the port budgets as sign-off sets them. On
run 28's final database the flow now takes ``slot_length[253]$_DFF_PN0_``,
near the mean at both corners. The extracted SPEF files are the same as
before apart from their date line.

On run 28's ``6_final.odb``, with ``extract.tcl`` as committed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow after
     - Sign-off
   * - Setup WNS, slow corner (ns)
     - -0.068
     - +0.076
     - +0.076
   * - Hold WNS, fast corner (ns)
     - +0.035
     - +0.058
     - +0.058
   * - Top 100 setup endpoints, flow minus sign-off (ns)
     - -0.229 to -0.078
     - 0.0000 to +0.0001
     -
   * - Top 100 hold endpoints, flow minus sign-off (ns)
     - -0.040 to +0.041
     - -0.002 to +0.000
     -

What the fix moves
------------------

Every stage that reads ``tech(lib,slow)`` or ``tech(lib,fast)`` moves:
synthesis (mapping on the slow Liberty), the floorplan, global placement,
placement, the clock tree, global routing, detailed routing, both
extractions and both ECO rounds, the views, and the project checks
``clock_skew``, ``crossing_hold``, ``supply_current``, ``rc_correlation``
and ``check_views``. The port budget change moves the ECO rounds and the
extracted timing only. Run 28's own stage databases, timed again with the
new Liberty and the stage's own parasitics (no repair run), read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, old Liberty (ns)
     - Setup WNS, new Liberty (ns)
     - Hold WNS, old (ns)
     - Hold WNS, new (ns)
   * - ``3_place``
     - +0.640
     - +0.751
     - -0.209
     - -0.208
   * - ``4_cts``
     - +0.362
     - +0.461
     - +0.080
     - +0.101
   * - ``5_1_grt``
     - +0.387
     - +0.518
     - +0.081
     - +0.099
   * - ``5_route``, extracted
     - -0.326
     - -0.183
     - +0.012
     - +0.034
   * - ``6_eco``, extracted
     - -0.119
     - +0.012
     - +0.032
     - +0.058

The stage figures rise by 0.10 to 0.14 ns, so the repairs at placement,
after the clock tree and at global routing reach their margins with fewer
changes, and both ECO rounds start nearer their margin. The next full
rebuild will therefore not repeat run 28's database, and its stage and
sign-off figures must be taken afresh.

Not run or not checked
----------------------

- No rebuild from synthesis was made with the fix, so its effect on a new
  database and on sign-off's figure for it is not known.
- The other machine's rebuild was not timed again.
- ``make rc_correlation``, ``make clock_skew`` and the other project checks
  were not rerun with the new Liberty.
- The Makefile's hash of the technology inputs still lists the kit's
  typical Liberty, not the platform files that ``tech.py`` now reads, so a
  change of those files alone does not rebuild the technology settings.
