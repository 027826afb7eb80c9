Run 36: tap balancing of the planned core_clk tree
==================================================

Cause
-----

Run 33's tree met the mean insertion delay with room (1.569 ns at the tree
against 2.2 ns), but its ``core_clk`` skew at the slow corner was 0.306 ns
at the tree and 0.341 ns at global routing, against 0.35 ns on the final
database. Its clock-skew table showed four causes on run 33's placement:

* the roots of the gates that drive their registers directly were
  ``sg13g2_buf_4``, and a gathered byte group legalizes to about 50 fF of
  clock pins and wire, so those registers came late;
* balancing ran before legalization, so the taps were balanced on positions
  that legalization then moved;
* the read data gate (``u_register_file.u_read_gate.u_gate``), whose 166
  registers arrived over 0.1 ns after the rest at its planned depth;
* six of the 25 taps were more than 0.03 ns early, in the sparse corners.

Change
------

The clock stage (``flow/lib/clock.tcl``, ``flow/trg/clock.tcl``) now puts a
gate's root that drives its registers on ``sg13g2_buf_8``, legalizes before
it balances, hangs a gate above the taps one level higher where its
registers arrive over 0.1 ns late, and makes a tap that is more than
0.03 ns early ``sg13g2_buf_8``. The placement, the gathering of the gates'
registers and the tree's topology are run 33's.

Run 36 is a 4-thread build of the main flow with this change, from run 33's
placement (the same input hashes through ``3_place``), through global
routing, which was the build's target. The figures below decided the
change, which then went into run 37, a full ``make signoff`` at the flow's
8 threads.

.. code-block:: text

   clock: core_clk tree of 48 planned buffers, 25 taps, 79 branch, 134 twig and 561 leaf buffers, 8 macro leaf buffers
   clock: 1 clock gates above the taps hung one level higher: u_register_file.u_read_gate.u_gate
   clock: 6 core_clk taps more than 0.03 ns early made sg13g2_buf_8: clock_tap_0000 clock_tap_0011 clock_tap_0100 clock_tap_1000 clock_tap_1011 clock_tap_channel_111
   clock: axi_clk delayed by sg13g2_dlygate4sd3_1 1 sg13g2_buf_4 2, mean latency 1.576 ns against 1.561 ns of core_clk (slow), 0.662 against 0.675 (fast)
   timing: 4_cts setup WNS 0.602 ns TNS 0.0 ns (slow), hold WNS 0.058 ns (fast)
   timing: 5_1_grt_initial setup WNS -0.268 ns TNS -1.7 ns (slow), hold WNS 0.060 ns (fast)
   timing: 5_1_grt setup WNS 0.503 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   route: global route overflow 0

Figures
-------

From ``scripts/clock_skew.py --stages cts,grt`` on run 36's databases, over
every register and SRAM clock pin (6,242 registers and 8 SRAMs on
``core_clk``), with placement estimates at the tree and the global routes at
global routing. Run 33's figures are from its own record.

.. list-table:: ``core_clk``
   :header-rows: 1

   * - Stage, corner
     - Skew, run 33 (ns)
     - Skew, run 36 (ns)
     - Mean insertion delay, run 36 (ns)
   * - tree, slow
     - 0.306
     - 0.261
     - 1.561
   * - tree, typical
     - 0.189
     - 0.166
     - 0.995
   * - tree, fast
     - 0.114
     - 0.107
     - 0.675
   * - global routing, slow
     - 0.341
     - 0.290
     - 1.625
   * - global routing, typical
     - 0.204
     - 0.197
     - 1.039
   * - global routing, fast
     - 0.129
     - 0.137
     - 0.709

At global routing the slow skew of ``axi_clk`` was 0.028 ns (mean
1.650 ns) and of ``trace_clk`` 0.245 ns (mean 1.998 ns). Setup after the
tree fell from +0.628 to +0.602 ns, and stayed at +0.50 ns at global
routing (+0.500 in run 33, +0.503 here).

Stage outputs (SHA-256)
-----------------------

.. code-block:: text

   5ac43a916ae3a03b06903575e53c95b9f65eede995b169985bf22a7e13e7bcb3  1_synth.v
   1cdd391f736801b27a6b2b1b59c54c479ad896f1a419a0706a481e66af8c393c  2_floorplan.odb
   f899e45b7c4fa2d2026706b30ecbe0b3a60b1356d164f97394a1eb006a516fe7  3_1_global_place.odb
   71cf2f5840dbd1109c2582cee7e78521207784a9fb9d12fe24098bb20cfbb223  3_place.odb
   15ee6db89eba791995b3ab12f28bc1be44e88912e440c6e35857c646a923b1ff  4_cts.odb
   d4af3cd6aa592e300700a3aebcc08afba44e1ad24d80701c7a17db8d4789c1ea  5_1_grt.odb

Tools: OpenROAD 26Q2, Yosys 0.69+post, flow library 1.1, 4 threads. These
hashes are of a 4-thread build and do not compare with an 8-thread run's.

Not done
--------

Run 36 was not routed, so its growth from global routing to the final
database was not measured here; run 37 measures it at 8 threads.
