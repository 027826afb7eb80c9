# Global routing stage
source $::env(FLOW_LIB)/common.tcl

set ::clock_tree_built 1
load_stage $build/4_cts.odb

# Leave most of Metal2 to the detailed router, which slows down badly on a
# crowded Metal2. Metal3 keeps the adjustment of the layers above, because
# the supply vias under each TopMetal1 pair take about half of the horizontal
# tracks, and with Metal3 at 0.5 the strap columns across the centre
# overflowed for more than half an hour.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.15
set_global_routing_layer_adjustment Metal2 0.65

# Return the total overflow in a router's congestion report.
proc overflow_in {messages} {
  set overflow -1
  regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow
  return $overflow
}

# Reroute what a repair moved and return the overflow.
proc route_incrementally {} {
  global build
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
  return [overflow_in [utl::teeStringEnd]]
}

utl::teeStringBegin
global_route -congestion_report_file $build/5_1_grt_congestion.rpt -congestion_iterations 50 -verbose
puts "route: global route overflow [overflow_in [utl::teeStringEnd]]"
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_initial

# repair slew, capacitance and fanout with the routed wires
repair_design -slew_margin 10 -cap_margin 10
puts "route: overflow after repair_design [route_incrementally]"

# Protect the gates of long nets with diodes ahead of timing repair, so
# that the repair sees their load. Jumpers are left out, because the router
# put them on TopMetal1 and overflowed it. The margin is wide, because each
# net that still breaks the rule after detailed routing costs a second
# detailed routing of the whole block.
repair_antennas [lindex [split $tech(diode) /] 0] -iterations 5 -ratio_margin 30 -diode_only
global_connect
puts "route: overflow after repair_antennas [route_incrementally]"

# Repair hold with a bounded number of delay cells, because every cell that
# hold repair places here reroutes the nets that it touches: run 12 spent
# more than three hours in hold repair at this stage without finishing it.
# What the bound leaves is repaired by the ECO stage on extracted wires.
proc repair_hold_bounded {} {
  global flow block
  if {[catch {repair_timing -hold -hold_margin $flow(hold_margin) \
                -max_buffer_percent $block(grt_hold_buffer_percent) -max_utilization 60} message]} {
    if {[string first RSZ-0060 $message] < 0} {
      error $message
    }
    puts "route: hold repair stopped at its bound of $block(grt_hold_buffer_percent)% of the instances"
  }
}

# Repair toward the stage margin of +0.15 ns, with reserve for detailed
# routing.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_utilization 60
estimate_parasitics -global_routing
repair_hold_bounded
puts "route: global route overflow [route_incrementally]"

# Repair slew, capacitance and fanout once more, because timing repair and
# the reroutes leave long nets on weak drivers and buffers over the fanout
# limit, and repair the timing that this moves.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
puts "route: overflow after the last repair_design [route_incrementally]"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_utilization 60
estimate_parasitics -global_routing
repair_hold_bounded
puts "route: global route overflow [route_incrementally]"
check_placement
check_antennas -report_file $build/5_1_grt_antennas.rpt

# timing on the final routes
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_grt_electrical.rpt

save_stage 5_1_grt
