# Clock skew ECO
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/clock.tcl

set input $::env(CLOCK_ECO_INPUT)
set output $::env(CLOCK_ECO_OUTPUT)
set ::clock_tree_built 1
load_stage $build/$input.odb 1 $build/$input
set top [ord::get_db_block]
source flow/$block(top)/clock_eco.tcl
report_stage_timing ${output}_start

# Return a register or macro clock pin's latency at the slow corner in ns,
# midway between its early and late arrival as the skew report takes it, or
# nothing for a pin that the clock does not reach.
proc slow_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock (\[v^\]) \\(clock prop" [$path tag] -> mark]} {
        lappend arrivals [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      }
    }
    $paths finish
  }
  if {[llength $arrivals] != 2} {
    return ""
  }
  return [sta::time_sta_ui [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2}]]
}

# Return the clock pins of a clock's registers and macros with their
# latencies, and report their spread.
proc clock_latencies {clock label} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set latency [slow_latency $pin $clock]
    if {$latency ne ""} {
      dict set latencies [get_full_name $pin] $latency
    }
  }
  if {[dict size $latencies] == 0} {
    error "clock_eco: no clock pin of $clock has a latency"
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  puts [format "clock_eco: %s %s latency %.3f to %.3f ns (mean %.3f), skew %.3f ns over %d pins (slow)" \
    $label $clock $low $high $mean [expr {$high - $low}] [llength $values]]
  return [list $latencies $mean]
}

# Return the instance that drives a net, or nothing.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the number of input pins on a net.
proc net_loads {net} {
  return [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

# measure the flow's extraction
lassign [clock_latencies $block(clock_eco_clock) before] latencies mean

# Find the late gates, latest first, with the mean latency of their pins.
set late {}
foreach gate [clock_cells $tech(clock_gates)] {
  set pins [clock_pins_below $gate]
  set values {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $latencies $name]} {
      lappend values [dict get $latencies $name]
    }
  }
  if {[llength $values] == 0} continue
  set gate_mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  if {$gate_mean > $mean + $block(clock_eco_late)} {
    lappend late [list $gate $gate_mean [llength $values]]
  }
}
set late [lsort -real -decreasing -index 1 $late]
puts "clock_eco: [llength $late] clock gates over $block(clock_eco_late) ns after the mean"

# Open an incremental reroute, so that the router sees every net edited below.
remove_fill_cells
global_route -start_incremental

# Hang each late gate on the net that drives its own driver. Where that net
# is at the fanout limit or has taken a gate already, take the output net of
# the nearest buffer on the same parent net, which is as many stages from
# the root. Each net takes one gate at most, because a gate brings a wire of
# up to a branch's span with it: the three gates that the first trial hung
# on clock_tap_1101 added 75 fF there and made its 234 pins 0.088 ns later
# on average (slow).
set raised {}
set given {}
set touched {}
foreach item $late {
  lassign $item gate gate_mean count
  set clock_pin [$gate findITerm CLK]
  set branch_net [$clock_pin getNet]
  set branch [net_driver $branch_net]
  if {$branch eq ""} {
    puts "clock_eco: [$gate getName] left, its clock net has no driver"
    continue
  }
  set above_net [[$branch findITerm A] getNet]
  set parent [net_driver $above_net]
  set candidates [list [list $above_net 0.0]]
  if {$parent ne ""} {
    lassign [$branch getLocation] branch_x branch_y
    foreach iterm [[[$parent findITerm A] getNet] getITerms] {
      set sibling [$iterm getInst]
      if {![$iterm isInputSignal] || $sibling eq $parent} continue
      set sibling_net [[$sibling getFirstOutput] getNet]
      if {$sibling_net eq $above_net || [[$sibling getMaster] getName] ni [concat $tech(cts_buffers) $tech(cts_root_buffer)]} continue
      lassign [$sibling getLocation] x y
      lappend candidates [list $sibling_net [expr {abs($x - $branch_x) + abs($y - $branch_y)}]]
    }
  }
  set target ""
  foreach candidate [lsort -real -index 1 $candidates] {
    set net [lindex $candidate 0]
    if {[net_loads $net] < $block(clock_eco_fanout) && ![dict exists $given [$net getName]]} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    puts "clock_eco: [$gate getName] left on [$branch getName], every net a level higher has $block(clock_eco_fanout) loads or a moved gate"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $target
  dict set touched [$branch_net getName] 1
  dict set touched [$target getName] 1
  dict set given [$target getName] 1
  lappend raised [$gate getName]
  puts [format "clock_eco: %s (%d pins, %+.3f ns) moved from %s to %s (%d loads)" [$gate getName] $count \
    [expr {$gate_mean - $mean}] [$branch_net getName] [$target getName] [net_loads $target]]
}
puts "clock_eco: [llength $raised] clock gates hung one level higher"

# Check the fanout limit on every clock net.
foreach net [$top getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_loads $net] > $block(clock_eco_fanout)} {
    error "clock_eco: [$net getName] has [net_loads $net] loads, over $block(clock_eco_fanout)"
  }
}

# Report the latencies with the moved pins on their old wires. The figure
# is only a guide, and the extraction of the saved database gives the skew.
clock_latencies $block(clock_eco_clock) "after the moves, unrouted,"

# Put a delay cell at each hold miss, as the ECO stage does, because the
# moved gates clock their registers earlier and shorten the scan shift
# paths that leave them.
set hold_cell [lindex [get_lib_cells */$block(eco_hold_cell)] 0]
set inserted 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  if {[string first / [get_full_name $pin]] < 0} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -load_pins [list $pin] -buffer_cell $hold_cell \
    -buffer_name clock_eco_hold_$inserted -net_name clock_eco_hold_net_$inserted
  dict set touched $net 1
  dict set touched clock_eco_hold_net_$inserted 1
  incr inserted
}
puts "clock_eco: $inserted delay cells at hold misses"

# Let only the new cells move into legal places.
if {$inserted > 0} {
  foreach inst [$top getInsts] {
    if {![string match clock_eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$top getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Take the wires off the touched nets and route them again.
foreach name [dict keys $touched] {
  set wire [[$top findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock_eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -verbose
if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/${output}_drc.rpt -verbose 1 -droute_end_iter $block(eco_route_iterations)
  set violations [drt::detailed_route_num_drvs]
  puts "route: $violations router violations after the clock ECO"

  # Give a net that the reroute left over an antenna rule a diode and
  # route once more.
  set antennas [check_antennas -report_file $build/${output}_antennas.rpt]
  if {$antennas > 0} {
    puts "clock_eco: $antennas antenna violations after the reroute"
    repair_antennas [lindex [split $tech(diode) /] 0] -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
    global_connect
    detailed_route -output_drc $build/${output}_drc.rpt -verbose 1 -droute_end_iter $block(eco_route_iterations)
    set violations [drt::detailed_route_num_drvs]
    puts "route: $violations router violations after the antenna repair"
    set antennas [check_antennas -report_file $build/${output}_antennas.rpt]
  }
  puts "clock_eco: $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} {
    error "clock_eco: the reroute left $violations router violations and $antennas antenna violations"
  }
}

filler_placement $tech(fill_cells)
global_connect
check_placement
report_stage_timing $output
save_stage $output
