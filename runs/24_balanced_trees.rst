Run 24: balanced buffer trees for the widest nets
=================================================

``make signoff`` on a clean clone of commit 44580ac, at 8 threads, with an
empty build folder. It took 85 minutes and ended in ``SIGNOFF PASS``; every
stage met its setup margin. The sign-off figures of this run are the
design's.

Diagnosis
---------

After run 23's change the worst path after placement was the core reset's
recovery path (+0.606 ns), through one ``sg13g2_buf_4`` and eleven
``sg13g2_buf_1`` in a row. The buffers came from timing-driven global
placement, whose fanout repair had grown the net's tree branch by branch. A
count of the buffer trees on run 23's global placement database (every net
not driven by a buffer, followed through its buffers to the last loads) gave
three nets over 300 loads:

.. code-block:: text

   hf2: _17167_ driver _56566_ leaves 309 buffers 49 depth 8
   hf2: _40635_ driver _41007_ leaves 5041 buffers 817 depth 14
   hf2: scan_en driver port leaves 7058 buffers 1218 depth 14

``_40635_`` is the synchronized core reset after the test-mode bypass.
``rsz::fully_rebuffer`` on its driver, tried first, built the same kind of
chain again (804 buffers, recovery -0.59 ns before repair).

Change (44580ac)
----------------

``rebuild_wide_trees`` in ``flow/lib/place.tcl`` removes the buffers under
each net whose tree reaches at least 1,000 loads, then splits the loads by
recursive bisection along the wider side into groups of at most 8, puts a
buffer at each group's centre (``sg13g2_buf_2`` at the leaves,
``sg13g2_buf_4`` above) and repeats on the buffers until the driver has 8
loads or fewer. Placement repair then sizes and buffers the tree as any
other net. The settings are in ``flow/trg/setup.tcl``.

.. code-block:: text

   place: net _40635_: 5041 loads, 817 buffers in chains replaced by a tree of 722 in 4 levels
   place: net scan_en: 7058 loads, 1218 buffers in chains replaced by a tree of 1010 in 4 levels
   place: 293 diodes on input ports, 10 unread inputs left without
   place: 13 weak drivers on paths below 0.7 ns buffered

The core reset's worst recovery path after placement, slow corner:

.. code-block:: text

   Fanout  Cap   Slew  Delay  Time  Description
        1  0.07  0.44  0.39  0.85 ^ _41007_/Y (sg13g2_nor2_2)
        2  0.13  0.13  0.33  1.18 ^ wire19525/X (sg13g2_buf_8)
        1  0.13  0.11  0.27  1.45 ^ wire19523/X (sg13g2_buf_8)
        5  0.40  0.65  0.68  2.13 ^ tree__40635__3_721/X (sg13g2_buf_4)
        7  0.39  0.63  0.86  2.99 ^ tree__40635__2_719/X (sg13g2_buf_4)
        8  0.16  0.27  0.63  3.62 ^ tree__40635__1_699/X (sg13g2_buf_4)
        8  0.16  0.50  0.58  4.19 ^ tree__40635__0_541/X (sg13g2_buf_2)
                             4.21 ^ slot_length[481]$_DFF_PN0_/RESET_B
                             3.67   slack (MET)

It was 7.36 ns of arrival and +0.606 ns of slack in run 23.

Figures
-------

.. code-block:: text

   cells: 47241 placed cells (no fill, decap or tap), 7608 of them buffers
   timing: 3_place setup WNS 0.613 ns TNS 0.0 ns (slow), hold WNS -0.210 ns (fast)
   clock: 1916 clock leaf nets over 0.15 ns split by 1873 sg13g2_buf_4
   timing: 4_cts setup WNS 0.588 ns TNS 0.0 ns (slow), hold WNS 0.080 ns (fast)
   timing: 5_1_grt setup WNS 0.254 ns TNS 0.0 ns (slow), hold WNS 0.075 ns (fast)
   timing: 5_route_extracted setup WNS -0.188 ns TNS -4.0 ns (slow), hold WNS -0.006 ns (fast)
   timing: 6_final_extracted setup WNS 0.218 ns TNS 0.0 ns (slow), hold WNS 0.067 ns (fast)
   SIGNOFF PASS trg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   stage_wns: signoff: setup WNS 0.361 ns, at least 0.00 ns, pass (build/signoff/trg/report.json)
   stage_wns: PASS
   rc_correlation: 2098 of 14966 nets (14.0%) within 10%, at least 90% needed
   check_floorplan: PASS utilization 51.8% on the final database (48% to 52%)
   crossing_hold: fast axi_clk to core_clk: 781 endpoints, worst hold slack +0.087 ns

Against run 23: 365 fewer placed cells, sign-off setup +0.361 ns (was
+0.316), recovery at sign-off +3.66 ns (was +1.29), hold unchanged within
2 ps. Sign-off's worst setup path runs from ``u_sequencer.events_q[23]``
to ``timer_value[21]``; its worst hold is the output ``cap_out_data[9]``
(+0.095 ns, fast), and +0.102 ns inside the block. The clock stage split
1,916 leaf nets with 1,873 buffers, against 677 nets and 1,668 buffers in
run 23 from the same clock script; the cause was not looked into. Cell area
at sign-off is 931,435 um2 (run 23: 929,256).

RC correlation breakdown
------------------------

``scripts/rc_correlation.py`` now also writes the global-routing estimate
as SPEF and says how far each compared net's length and capacitance differ
between the two sides. Run on run 24's databases (``5_1_grt.odb``,
``6_final.odb`` and sign-off's slow-corner SPEF), with the same result for
the check itself:

.. code-block:: text

   rc_correlation: breakdown over 14965 nets (0 missing from a SPEF file):
   rc_correlation:   global-route length / routed length: median 1.191, 10% to 90% of nets 1.048 to 1.574; at best 56.7% within 10% of one value (1.133)
   rc_correlation:   estimated / extracted net capacitance: median 1.247, 10% to 90% of nets 0.778 to 1.796; at best 29.4% within 10% of one value (1.203)
   rc_correlation:   extracted capacitance per routed um: median 0.210 fF, 10% to 90% of nets 0.157 to 0.250 fF; at best 45.2% within 10% of one value (0.231 fF)
   rc_correlation: 2098 of 14966 nets (14.0%) within 10%, at least 90% needed

The global router works on cells of 15 tracks (7.2 um), a size fixed in
OpenROAD, and its length is that of a path between cell centres: 1.05 to
1.57 times the routed length over the middle 80% of the nets, and no
single factor brings more than 56.7% of the nets within 10% of their routed
length. The extracted capacitance per routed micron also varies from net to net,
from 0.157 to 0.250 fF over the middle 80%, with the layers and the
neighbours' coupling, and the estimate cannot see the coupling. The estimate's resistance and capacitance settings scale a wire by its
layer, so they cannot take out either spread. The worst nets are another
matter: ``_00616_`` (201.6 um of global route, 180 um of it on Metal2;
179 um routed, 170 um on Metal2) has 12.82 ps estimated against 1.63 ps
extracted, because the flow's Metal2 resistance (2.54 ohm/um, the kit's
LibreLane figure) is 5.8 times the extraction rules' 0.44 ohm/um. That part
is a setting, and run 23's trial with the LEF's resistances took it out
(22.9% within 10%), but the spreads above remain. The target therefore
stays open.

Stricter antenna reading
------------------------

The kit's antenna deck passes a gate whose net reaches a driver's diffusion
only through a higher metal. A copy of the deck with that allowance removed
(the diode flag cleared, and a ratio kept only where a net has no more than
0.16 um2 of diffusion) was run with KLayout on run 24's GDS, single-threaded
in deep mode, in 15 minutes. It marked two gates, each on all layers from
the one where the cumulative ratio passed the limit:

.. code-block:: text

   Ant.b_Metal3  _81100_/A (sg13g2_and3_1), net net13522  cumulative ratio 200.87, limit 200
   Ant.b_Metal4  _48652_/A (sg13g2_nand4_1), net _09527_  cumulative ratio 200.93, limit 200

OpenROAD's ``check_antennas -verbose`` reads the same gates at 198.27 on
Metal3 and 199.90 on Metal4, just under the limit, because it takes the gate
area from the LEF rather than from the drawn poly. Its ``repair_antennas
-ratio_margin`` applies the margin to the partial ratios only, not to the
cumulative ones, so the flow's repair with a margin of 10% leaves such nets
without a diode. Sign-off's antenna check and the kit's deck pass the two
gates, and they exceed the stricter reading by under 0.5%. Run 25 then
repaired the cumulative ratios to a margin under the limits
(``25_antenna_margin.rst``).

The kit's extra rules on this run's GDS
---------------------------------------

The same copy of ``signoff/trg.toml`` with ``extra_rules = true`` that
checked run 23's GDS was run as ``signoff run --only drc --out`` on a folder
of its own against this run's final GDS. It read 862 KLayout rules and
passed in 8,412 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8412 s
   deck pass ran 862 KLayout rules; markers in .../drc_extra24/out/drc
