Run 35: the planned tree with its net names fixed
=================================================

Run 35 is ``make signoff`` from a clean clone of 56f67dc, beside the
checkout, at the flow's 8 threads. It is run 34 with the tree's nets named
``<buffer>_net`` and the ECO's setup margin at 0.30 ns. Its placement is
byte for byte that of the 4-thread trials 33 and 36 (``1_synth.v`` to
``3_place.odb``), and its clock tree stage gave run 34's figures.

Result
------

Every sign-off check passed but the record check, which judged the changed
design against release 1.0's record, as expected:

.. code-block:: text

   FAIL  record       15 of 19 items passed, 0 s
           fail cell_area_um2: 8.4202e+05, recorded as 9.1339e+05 (within 1.83e+04)
           fail excepted_endpoints: 13232, recorded as 13264 (within 0.02)
           fail power_mw: 32.079, recorded as 41.587 (within 0.832)
           fail setup_slack_ns: 0.30071, recorded as 0.076469 (within 0.171)
   SIGNOFF FAIL trg (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The netlist checks, power, drop, crossings and every clock net's extraction
ran, which shows that the name clash caused run 34's failures. Of the
project checks, only ``rc_correlation`` failed (26.3% of 11,656 nets
within 10%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (release 1.0 rebuild)
     - Run 35
   * - Setup WNS after placement
     - +0.618 ns
     - +0.619 ns
   * - Setup WNS after the clock tree
     - +0.444 ns
     - +0.628 ns
   * - Setup WNS after global routing
     - +0.490 ns
     - +0.500 ns
   * - Setup WNS, routed and extracted
     - +0.095 ns
     - -0.025 ns
   * - Setup WNS, final, the flow's extraction
     - +0.103 ns
     - +0.301 ns
   * - Setup WNS at sign-off
     - +0.234 ns
     - +0.301 ns
   * - Hold WNS at sign-off (fast)
     - +0.096 ns
     - +0.083 ns
   * - Power at sign-off (slow, workload)
     - 41.23 mW
     - 32.08 mW
   * - ``core_clk`` skew, final, slow / typical / fast
     - 0.782 ns (slow)
     - 0.421 / 0.262 / 0.162 ns
   * - ``core_clk`` mean insertion delay, final, slow
     - 2.809 ns
     - 1.590 ns

Power fell by 22% against run 31. ``make power_breakdown`` puts 22.15 mW
in the clock network (31.23 mW in run 31), 4.38 mW in registers, 5.41 mW
in combinational logic, 0.04 mW in the SRAMs and 0.06 mW in leakage.

The skew grew from 0.341 ns at global routing to 0.421 ns on the final
database, though the mean fell by 0.05 ns once extracted. The latest
registers are the byte ``cond_mask[1260]`` to ``[1267]``, whose clock gate
(``sg13g2_slgcp_1``) takes 0.25 ns into an ``sg13g2_buf_4`` root and whose
registers came at 1.843 ns. The earliest are lane receive registers under
tap ``clock_tap_1011`` at 1.422 ns, whose branch grew 0.07 ns faster than
the estimate. Run 36 had already shown the tap balance taking 0.05 ns off
the skew at global routing, and run 37 carries it.

Not checked
-----------

Run 35's GDS was not checked with the kit's extra DRC rules. Stage hashes,
tool versions and host are in ``35_manifest.txt``.
