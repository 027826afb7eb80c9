# trg clock tree
source $::env(FLOW_LIB)/clock.tcl

# setup margin of the repair after the tree
set block(tree_setup_margin) 0.6

set gate_cells $tech(clock_gates)
set top [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# main region below row B's keep-out, and the channel between the rows
set halo 10.0
set core [$top getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set row_bottoms {}
set row_tops {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row_bottoms [expr {[[$inst getBBox] yMin] / double($dbu)}]
    lappend row_tops [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set row_b_y1 [tcl::mathfunc::min {*}$row_bottoms]
set row_b_y2 [tcl::mathfunc::min {*}$row_tops]
set row_a_y1 [tcl::mathfunc::max {*}$row_bottoms]
set main_y2 [expr {$row_b_y1 - $halo}]
set centre_x [expr {($core_x1 + $core_x2) / 2}]
set centre_y [expr {($core_y1 + $main_y2) / 2}]
set channel_y [expr {($row_b_y2 + $row_a_y1) / 2}]
set quarter_x [expr {($core_x2 - $core_x1) / 4}]
set quarter_y [expr {($main_y2 - $core_y1) / 4}]
set eighth_x [expr {$quarter_x / 2}]
set sixteenth_x [expr {$quarter_x / 4}]

# core_clk pin
set pin_box [[lindex [[$top findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# Plan the tree above the taps: the root at the pin, a trunk to the main
# centre, an H-tree of three levels to sixteen taps in the main region, and
# a spine through row B's middle gap to a bar of three levels with eight taps
# in the channel. Every tap is six buffers from the pin, and serves a region
# of about 275 by 417 um in the main region and 275 by 130 um in the
# channel, so that no net under a tap needs to be much longer than 300 um.
set plan [list [list clock_root sg13g2_buf_16 $pin_x [expr {$core_y1 + 8.0}] core_clk]]
lappend plan [list clock_centre sg13g2_buf_16 $centre_x $centre_y clock_root]
lappend plan [list clock_spine sg13g2_buf_16 $centre_x $centre_y clock_root]
lappend plan [list clock_channel sg13g2_buf_16 $centre_x $channel_y clock_spine]
set taps {}
set bars {}
foreach side {0 1} {
  set level1_x [expr {$centre_x + ($side ? 1 : -1) * $quarter_x}]
  lappend plan [list clock_main_$side sg13g2_buf_16 $level1_x $centre_y clock_centre]
  lappend plan [list clock_bar_$side sg13g2_buf_16 $level1_x $channel_y clock_channel]
  foreach half {0 1} {
    set level2_y [expr {$centre_y + ($half ? 1 : -1) * $quarter_y}]
    set level3_x [expr {$level1_x + ($half ? 1 : -1) * $eighth_x}]
    lappend plan [list clock_main_$side$half sg13g2_buf_16 $level1_x $level2_y clock_main_$side]
    lappend plan [list clock_bar_$side$half sg13g2_buf_16 $level3_x $channel_y clock_bar_$side]
    lappend bars clock_bar_$side$half
    foreach end {0 1} {
      set level3_x [expr {$level1_x + ($end ? 1 : -1) * $eighth_x}]
      lappend plan [list clock_main_$side$half$end sg13g2_buf_16 $level3_x $level2_y clock_main_$side$half]
      foreach quarter {0 1} {
        lappend plan [list clock_tap_$side$half$end$quarter sg13g2_buf_16 \
          [expr {$level3_x + ($quarter ? 1 : -1) * $sixteenth_x}] $level2_y clock_main_$side$half$end]
        lappend taps clock_tap_$side$half$end$quarter
      }
      lappend plan [list clock_tap_channel_$side$half$end sg13g2_buf_16 \
        [expr {$centre_x + ($side ? 1 : -1) * $quarter_x + ($half ? 1 : -1) * $eighth_x + ($end ? 1 : -1) * $sixteenth_x}] \
        $channel_y clock_bar_$side$half]
      lappend taps clock_tap_channel_$side$half$end
    }
  }
}

# Gather the pins under the taps: leaf groups of eight registers within
# 60 um on sg13g2_buf_4, twigs within 150 um on sg13g2_buf_8, and branches
# within 300 um on sg13g2_buf_16, whose low drive resistance keeps the
# growth of a long net's capacitance once routed from moving its delay.
# The SRAM clock pins hang on the channel's third level, through four
# buffers, as many as a register has below that level.
set counts [build_planned_tree core_clk $plan $taps {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {60.0 150.0 300.0} \
  $gate_cells $bars 4 $halo]
puts [format "clock: core_clk tree of %d planned buffers, %d taps, %d branch, %d twig and %d leaf buffers, %d macro leaf buffers" \
  [llength $plan] [dict get $counts tap] [dict get $counts branch] [dict get $counts twig] [dict get $counts leaf] \
  [dict get $counts macro]]
puts "clock: [dict get $counts gates] clock gates by the depth of their subtree (stages: gates): [dict get $counts depths]"
puts "clock: widest core_clk tree net [dict get $counts widest] loads"

# Legalize the new buffers before the tree is balanced, because the legalizer
# moves some of them tens of microns in the dense register file.
detailed_placement

# Hang a gate above the taps one level higher where its registers arrive
# more than 0.1 ns, about two thirds of a stage, after the mean.
set raised [raise_late_gates core_clk [dict get $counts hung] $plan 0.1]
puts "clock: [llength $raised] clock gates above the taps hung one level higher: $raised"

# Slow down the taps of sparse regions, whose lighter levels below run
# early, by an sg13g2_buf_8 in place of the sg13g2_buf_16, about 0.05 ns at
# a tap's load.
set slowed [balance_taps $taps sg13g2_buf_8 0.03]
puts "clock: [llength $slowed] core_clk taps more than 0.03 ns early made sg13g2_buf_8: $slowed"

# The small trees of axi_clk and trace_clk stay with the tree builder, on
# sg13g2_buf_4 or larger, because sg13g2_buf_2 reaches 150 ps of clock slew
# at the slow corner with about 45 fF. Leaves stay within the kit's fanout
# limit of 8.
clock_tree_synthesis -clk_nets {axi_clk trace_clk} -root_buf [lindex $tech(cts_root_buffer) 0] \
  -buf_list {sg13g2_buf_8 sg13g2_buf_4} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 40 -distance_between_buffers 70 -apply_ndr none -repair_clock_nets

# Give the buffer in front of any of their clock pins over 0.18 ns of slew
# at the slow corner the largest cell here, where the ECO stage would
# otherwise have to. The trace_clk synchronizer at the south centre hangs
# on a net of about 1.6 mm from the trace tree at the west edge.
set upsized [upsize_clock_drivers {axi_clk trace_clk} 0.18 sg13g2_buf_16]
puts "clock: $upsized axi_clk and trace_clk buffers over 0.18 ns of clock slew made sg13g2_buf_16"

# Move each gate's enable driver next to the gate. The flops in front of
# the driver have the whole cycle.
set moved [move_enable_drivers $gate_cells GATE]
puts "clock: $moved enable drivers moved next to their clock gates"

# Delay axi_clk at its pin to the mean latency of core_clk, because the
# paths between the two are timed as synchronous. Delay cells take the bulk
# and tree buffers the rest, in the mix that matches both corners.
set stages [delay_clock_root axi_clk core_clk sg13g2_dlygate4sd3_1 sg13g2_buf_4]
puts [format "clock: axi_clk delayed by %s, mean latency %.3f ns against %.3f ns of core_clk (slow), %.3f against %.3f (fast)" \
  $stages [mean_clock_arrival axi_clk slow] [mean_clock_arrival core_clk slow] \
  [mean_clock_arrival axi_clk fast] [mean_clock_arrival core_clk fast]]
