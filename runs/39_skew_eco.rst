Run 39: clock gates hung higher on the routed database (trial)
================================================================

Cause
-----

Run 37's planned ``core_clk`` tree gave 0.261 ns of skew at the tree and
0.290 ns at global routing (slow), but 0.396 ns on the final database with
sign-off's SPEF, against the specification's 0.35 ns. The flow's own
extraction of that database reads the same spread (1.408 to 1.804 ns, mean
1.559 ns). The growth is not spread over the tree. It sits in the clock gates
of the register file that take the place of a twig buffer below a branch:
``sg13g2_slgcp_1`` is the only gate with a test enable that the kit's list
allows, it has no larger size, and with the routed branch nets its stage
takes about 0.28 ns where a twig buffer takes 0.12 ns. The latest byte,
``cond_mask[1260]`` to ``cond_mask[1267]`` behind
``gen_condition[14].gen_mask_word[1].gen_mask_byte[3]`` on
``clock_branch_1282``, arrived 0.244 ns after the mean. Only 9 of the 6,250
clock pins lay outside the best 0.35 ns window.

Change
------

``flow/lib/clock_eco.tcl``, with its settings in ``flow/trg/clock_eco.tcl``,
is a stage on a routed database. It reads the database with the flow's slow
and fast extraction and takes each register and SRAM clock pin's latency at
the slow corner as the mean of its early and late arrival, as
``scripts/clock_skew.tcl`` does. A gate whose registers arrive more than
0.15 ns after the mean has its ``CLK`` pin moved to the net that drives its
own driver, which removes one stage of about 0.18 ns. Where that net already
has 8 loads, the kit's fanout limit, or has taken a moved gate, the output
net of the nearest buffer on the same parent net is used, which is as many
stages from the root. The stage then puts a delay cell at each hold miss,
legalizes only those cells, takes the wires off the touched nets, reroutes
them incrementally, and stops on router or antenna violations.

No early leaf group was slowed, because the gate moves alone gave
0.312 ns of skew with the moved pins still on their old wires. The earliest pins stay
``gen_lane[4].u_lane_rx`` under ``clock_branch_1240`` (1.408 ns).

Run 39 applies the stage to a copy of run 37's ``6_final.odb`` with the
views' SPEF of that database, writes ``6_skew.odb``, and extracts it with
``flow/lib/extract.tcl`` at the slow, typical and fast corners. It ran at
4 threads, so its routes do not compare with run 37's 8-thread build.

The first attempt let a net take as many gates as its fanout allowed. It
moved 7 gates, three of them onto ``clock_tap_1101``, whose extracted
capacitance rose from 161 to 236 fF. Its 234 pins came 0.088 ns later on
average and up to 0.181 ns, so the skew rose to 0.475 ns (slow) and hold
fell to -0.022 ns (fast, a scan shift path into ``cond_mask[741]``). Each
net now takes one gate at most. The second attempt gave:

.. code-block:: text

   clock_eco: before core_clk latency 1.408 to 1.804 ns (mean 1.559), skew 0.396 ns over 6250 pins (slow)
   clock_eco: 7 clock gates over 0.15 ns after the mean
   clock_eco: u_register_file.gen_condition\[14\].gen_mask_word\[1\].gen_mask_byte\[3\].u_gate.u_gate (8 pins, +0.244 ns) moved from clock_branch_1282_net to clock_tap_1100_net (8 loads)
   clock_eco: u_register_file.gen_condition\[8\].gen_mask_word\[0\].gen_mask_byte\[3\].u_gate.u_gate (8 pins, +0.199 ns) moved from clock_branch_1280_net to clock_tap_1100_1_net (7 loads)
   clock_eco: u_register_file.gen_slot_length\[41\].u_low_gate.u_gate (8 pins, +0.181 ns) moved from clock_tap_channel_100_net to clock_bar_10_net (8 loads)
   clock_eco: u_register_file.gen_condition\[9\].gen_mask_word\[1\].gen_mask_byte\[2\].u_gate.u_gate (8 pins, +0.169 ns) moved from clock_branch_1292_net to clock_tap_1101_net (6 loads)
   clock_eco: 4 clock gates hung one level higher
   clock_eco: after the moves, unrouted, core_clk latency 1.408 to 1.720 ns (mean 1.557), skew 0.312 ns over 6250 pins (slow)
   clock_eco: 0 delay cells at hold misses
   route: 0 router violations after the clock ECO
   clock_eco: 0 antenna violations
   timing: 6_skew_extracted setup WNS 0.316 ns TNS 0.0 ns (slow), hold WNS 0.065 ns (fast)

The incremental global route of the 8 nets left no overflow. The four
moved bytes came 0.095 to 0.166 ns earlier, less than the stage they left,
because each gate now hangs on a longer wire. The other
three late gates (``gen_condition[6]``, ``gen_level[3]`` and ``gen_level[1]``,
0.153 to 0.161 ns late) were left in place, because every net a level above
them was full or had taken a gate.

Figures
-------

From ``scripts/clock_skew.py --stages final`` over every register and SRAM
clock pin of ``core_clk`` (6,242 registers and 8 SRAMs), with the flow's
extraction of each database at each corner. Run 37's figures with sign-off's
SPEF are the same to the picosecond.

.. list-table:: ``core_clk`` on the final database
   :header-rows: 1

   * - Corner
     - Skew, run 37 (ns)
     - Skew, run 39 (ns)
     - Mean, run 37 (ns)
     - Mean, run 39 (ns)
   * - slow
     - 0.396
     - 0.346
     - 1.559
     - 1.562
   * - typical
     - 0.254
     - 0.242
     - 0.994
     - 0.997
   * - fast
     - 0.163
     - 0.172
     - 0.676
     - 0.679

.. list-table:: Timing on the flow's extraction
   :header-rows: 1

   * - Database
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Router violations
   * - run 37, ``6_final``
     - +0.316
     - +0.074
     - 0
   * - run 39, ``6_skew``
     - +0.316
     - +0.065
     - 0

The latest pins are now ``cond_mask[220]`` to ``cond_mask[227]`` (1.754 ns),
behind ``gen_condition[8].gen_mask_word[1].gen_mask_byte[2]`` on
``clock_branch_1292``, which came 0.053 ns later than before. That branch
hangs on ``clock_tap_1101``, whose capacitance rose only from 161 to 174 fF
with its new gate, and the cause was not traced further. The gate above the
taps loaded ``clock_bar_10`` with a long wire (77 to 151 fF), which made the
pins below it about 0.035 ns later. At the fast corner the skew grew, because the new latest
byte is also the latest there (0.775 ns).

Sign-off
--------

``signoff run --only slack,parasitics`` on ``6_skew.odb`` passed (39 of 39
slack items) with sign-off's own extraction:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  slack        39 of 39 items passed, 103 s
   figures: period_ns=8.533 setup_slack_ns=0.31586 hold_slack_ns=0.065445

.. list-table:: Sign-off slack, functional mode (ns)
   :header-rows: 1

   * - Check
     - Run 37
     - Run 39
   * - setup, slow
     - +0.316
     - +0.316
   * - setup, fast
     - +4.119
     - +4.119
   * - hold, slow
     - +0.260
     - +0.260
   * - hold, fast
     - +0.074
     - +0.065

The worst hold path at the fast corner is now the scan shift path from
``u_register_file.cond_mask_select[18]`` into ``cond_mask[741]``, whose
capture clock comes through ``clock_branch_1292``.

``scripts/clock_skew.py`` on sign-off's SPEF of ``6_skew.odb`` gives the
same ``core_clk`` figures as the flow's extraction: 0.346 ns (slow),
0.242 ns (typical) and 0.172 ns (fast), with means of 1.562, 0.997 and
0.679 ns.

Not done
--------

The slow skew meets the specification's 0.35 ns by 4 ps only, so the result
is not robust against a rebuild at another thread count. The stage ran
after the final stage, not between ``6_eco`` and ``6_final``, so the final
round's repairs did not see its change, and the Makefile has no rule for it.
Its hold check before the reroute reads the moved pins on their old wires
and found no miss, and no second round on the new extraction was run. Of
sign-off, only the ``slack`` and ``parasitics`` checks were run on
``6_skew.odb``. The rest (DRC, LVS, antennas, electrical and the others) was
not, and the configuration's GDS entry still named run 37's GDS.
