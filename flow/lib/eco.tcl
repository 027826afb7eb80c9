# ECO stage
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/clock_split.tcl

# Each round resizes cells for setup, slew, capacitance and clock slew, adds
# buffers only beside drivers without a larger cell and for hold, and
# reroutes what it changed. The second round repeats the first on a fresh
# extraction. Setup repair adds no buffer, because the extracted parasitics
# of a net that a buffer splits stay on one of its parts: in run 18 the gate
# in front of such a buffer still read its whole net, and the buffers that
# repair put on the far parts broke the capacitance limit unseen. In run 20
# a first round with buffering changed 105 cells on a routed database at
# -0.020 ns, and the reroute of its 304 nets spent over 26 minutes on one
# worker in its fifth iteration.
set eco_round $::env(ECO_ROUND)
set input [dict get {1 5_2_clock_eco 2 6_eco} $eco_round]
set output [dict get {1 6_eco 2 6_final} $eco_round]

set ::clock_tree_built 1
load_stage $build/$input.odb 1 $build/$input
set top [ord::get_db_block]
report_parasitic_annotation
report_stage_timing ${output}_start

# block edits
source flow/$block(top)/eco.tcl

# Return each instance's master and place, and each signal net's pins, so
# that the cells and nets that the repairs changed can be found.
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $pins
}

# Run an incremental reroute that may end with global-route overflow, and
# stop the stage when the overflow that it reports is above the block's
# bound. The router reports its overflow only in the log, so the command's
# messages are captured and its congestion table is read.
proc reroute_with_bound {label args} {
  global block
  tee -variable messages $args
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> max_h max_v total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    if {[lindex $args 0] eq "global_route" || [string first GRT-0115 $messages] >= 0} {
      error "eco: $label gave no congestion table to read"
    }
    set overflow 0
  }
  puts "eco: $label global-route overflow $overflow (bound $block(eco_max_overflow))"
  if {$overflow > $block(eco_max_overflow)} {
    error "eco: $label left global-route overflow $overflow, above the bound of $block(eco_max_overflow)"
  }
}

# Return the next larger cell of a cell's kind, or nothing.
proc larger_cell {cell} {
  global tech
  set area [get_property $cell area]
  set next ""
  regsub {_[0-9]+$} [get_name $cell] {} family
  foreach candidate [get_lib_cells -quiet */${family}_*] {
    if {[get_name $candidate] in $tech(dont_use) || ![sta::equiv_cells $cell $candidate]} continue
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && ($next eq "" || $candidate_area < [get_property $next area])} {
      set next $candidate
    }
  }
  return $next
}

# Give the tree buffer that drives each register clock pin over the block's
# clock slew the next larger cell of its kind, and split the leaf net of a
# driver that has none into local groups with a buffer each. In run 20 the
# first round made such a driver an sg13g2_buf_16, the largest, and the
# second round left its pins at 0.240 ns (flow extraction, slow corner),
# which sign-off read as 184 ps at the typical corner against 150 ps.
proc size_clock_drivers {} {
  global tech block
  set tree_cells [concat $tech(cts_buffers) $tech(cts_root_buffer)]
  set drivers {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $block(clock_slew)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      if {[get_name [get_lib_cells -of_objects $inst]] in $tree_cells} {
        dict lappend drivers [get_full_name $inst] $pin
      }
    }
  }
  set sized 0
  set split 0
  set buffers 0
  set beside 0
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set next [larger_cell [get_lib_cells -of_objects $inst]]
    if {$next ne ""} {
      replace_cell $inst [get_name $next]
      incr sized
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set sinks [clock_leaf_sinks $db_inst $tree_cells]
    if {[llength $sinks] > 1} {
      incr buffers [split_clock_leaf $db_inst $sinks $block(clock_split_span) $block(clock_split_cell) \
        eco_clock_split_${::eco_round} $buffers]
      incr split
      continue
    }

    # Give each slow register pin of a branch net, or of a leaf with one
    # sink, a buffer of its own beside it. In run 42 the trace_clk tree hung
    # the synchronizer's first stage at the south centre on a branch net
    # of about 1.3 mm from an sg13g2_buf_16, and sign-off read 196 ps at
    # the typical corner.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach pin [lsort -unique [dict get $drivers $name]] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -load_pins [list $pin] -buffer_cell $block(clock_split_cell) \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clock_pin_${::eco_round}_$beside -net_name eco_clock_pin_${::eco_round}_net_$beside
      incr beside
    }
  }
  puts "eco: [dict size $drivers] tree buffers over $block(clock_slew) ns of clock slew, $sized resized, $split split by $buffers $block(clock_split_cell), $beside pins given a $block(clock_split_cell) beside them"
}

# Give the driver of each slew or capacitance miss, and of each macro input
# over the block's margin, the next larger cell of its kind, which leaves
# the extracted wires valid. A driver without one gets a buffer beside it,
# whose wires the extraction then no longer describes exactly.
proc size_electrical_violators {} {
  global tech block
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    set name [lindex $line 0]
    if {[string first / $name] < 0 || [llength $line] < 4} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $block(macro_input_slew)} {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
  }
  set sized 0
  set buffered 0
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set next [larger_cell [get_lib_cells -of_objects $inst]]
    if {$next ne ""} {
      replace_cell $inst [get_name $next]
      incr sized
      continue
    }

    # buffer the output next to a driver that has no larger cell
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [$db_inst getLocation] x y
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    insert_buffer -net $net -buffer_cell $block(eco_drive_buffer) \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_drive_${::eco_round}_$buffered -net_name eco_drive_net_${::eco_round}_$buffered
    incr buffered
  }
  puts "eco: [dict size $drivers] drivers of electrical misses, $sized resized, $buffered buffered"
}

# Repair what is left with the routed wires of every untouched net kept.
remove_fill_cells
set places_before [instance_places]
set pins_before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin $block(eco_setup_margin) -repair_tns 100 -max_utilization $block(max_utilization) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
size_electrical_violators
size_clock_drivers
repair_timing -hold -hold_margin $flow(hold_margin) -max_utilization $block(max_utilization)

# Let only new and resized cells move into legal places.
set changed 0
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement

# Put a delay cell at each hold miss that the repair leaves, because
# repair_timing gives up on a few scan shift pins between register groups
# (RSZ-0064).
set hold_cell [lindex [get_lib_cells */$block(eco_hold_cell)] 0]
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $hold_cell \
      -buffer_name eco_hold_${eco_round}_${round}_$inserted -net_name eco_hold_net_${eco_round}_${round}_$inserted
    incr inserted
  }
  puts "eco: $inserted delay cells at hold misses in round $round"
  if {$inserted == 0} {
    break
  }
}
detailed_placement
foreach inst [$top getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $changed cells added or resized"

# Take the wires off every net whose pins changed, moved or were resized,
# and route those nets again.
set places_after [instance_places]
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
    continue
  }
  foreach pin $pins {
    set inst [file dirname $pin]
    if {[dict get $places_before $inst] ne [dict get $places_after $inst]} {
      dict set touched $name 1
      break
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$top findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
# Let the reroute go on with a little global-route overflow, up to the
# block's bound, because the diodes of the cumulative antenna margin can
# leave a cell a track over its reduced capacity (GRT-0116), and the
# detailed router takes the detour.
reroute_with_bound "reroute" global_route -end_incremental -allow_congestion -verbose
# Bound the reroute, because in run 09 it spent up to 31 minutes an
# iteration on one worker in the register file's area without converging.
# Violations that remain stand in the sign-off's drc check.
if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/${output}_drc.rpt -verbose 1 -droute_end_iter $block(eco_route_iterations)
  puts "route: [drt::detailed_route_num_drvs] router violations after the ECO"

  # Give each net that the reroute left over an antenna rule a diode and
  # route again, because run 18's reroute left four.
  for {set round 1} {$round <= 2} {incr round} {
    set antennas [check_antennas -report_file $build/${output}_antennas.rpt]
    puts "eco: $antennas antenna violations after round [expr {$round - 1}]"
    if {$antennas == 0} {
      break
    }
    reroute_with_bound "antenna round $round" \
      repair_antennas [lindex [split $tech(diode) /] 0] -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
    global_connect
    detailed_route -output_drc $build/${output}_drc.rpt -verbose 1 -droute_end_iter $block(eco_route_iterations)
    puts "route: [drt::detailed_route_num_drvs] router violations after antenna round $round"
  }
  set antennas [check_antennas -report_file $build/${output}_antennas.rpt]
  puts "eco: $antennas antenna violations"

  # Stop on what the last reroute could not clear.
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "eco: $violations router violations left after the last reroute, see $build/${output}_drc.rpt"
  }
}
filler_placement $tech(fill_cells)
global_connect
check_placement

# Report timing with the parasitics read above, which leave the new nets
# without wires. The extraction of the saved database gives the figure.
report_stage_timing $output
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${output}_electrical.rpt
save_stage $output
if {$eco_round == 1} {
  exit
}

# netlist, DEF and layout picture
write_def $build/6_final.def
write_verilog -remove_cells $tech(fill_cells) $build/6_final.v
puts "flow: wrote $build/6_final.def and $build/6_final.v"
save_image -display_option {Rows/CoreSite false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -resolution 2 $build/6_final.png
puts "flow: wrote $build/6_final.png"
