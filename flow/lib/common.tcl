# Flow settings shared by every stage

source $::env(TECH_FILE)
source $::env(FLOW_LIB)/kit.tcl
source $::env(FLOW_LIB)/defaults.tcl
source $::env(SETUP_FILE)

set build $::env(BUILD_DIR)

# Let a trial run set its own thread count
if {[info exists ::env(FLOW_THREADS)]} {
  set block(threads) $::env(FLOW_THREADS)
}
set_thread_count $block(threads)

# print the flow library's version
set handle [open $::env(FLOW_LIB)/VERSION]
set flow(version) [string trim [read $handle]]
close $handle
puts "flow: library $flow(version)"

# Repair hold to a margin in every stage, to leave room for the difference
# between the flow's parasitics and sign-off's extraction at the fast corner.
set flow(hold_margin) 0.08

# Repair the cumulative antenna ratios to a margin under the kit's limits.
# repair_antennas applies its -ratio_margin to the partial ratios only, and
# OpenROAD takes a gate's area from the LEF where the kit's deck measures the
# drawn poly: on run 24's GDS a stricter reading of that deck marked two
# gates at cumulative ratios of 200.87 and 200.93 against 200, which OpenROAD
# read at 198.27 and 199.90. Each stage works to the tightened limits, and
# save_stage puts the kit's back, so every saved database carries the kit's
# rules unchanged.
set flow(antenna_cum_margin) 10

proc tighten_antenna_rules {} {
  global flow
  restore_antenna_rules
  set flow(antenna_car) [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set car [$rule getCAR]
    if {$car > 0} {
      dict set flow(antenna_car) [$layer getName] $car
      $rule setCAR [expr {$car * (1.0 - $flow(antenna_cum_margin) / 100.0)}]
    }
  }
  puts "flow: cumulative antenna ratios [dict size $flow(antenna_car)] layers tightened by $flow(antenna_cum_margin)%"
}

proc restore_antenna_rules {} {
  global flow
  if {![info exists flow(antenna_car)]} {
    return
  }
  dict for {name car} $flow(antenna_car) {
    [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule] setCAR $car
  }
  unset flow(antenna_car)
}

# Read the technology and cell LEFs and the macros' LEFs.
proc read_physical {} {
  global tech block
  read_lef $tech(tech_lef)
  read_lef $tech(cell_lef)
  foreach macro $block(macros) {
    read_lef [macro_view $macro lef]
  }
}

# Read the slow and fast Liberty of the cells and macros, one corner each.
proc read_libraries {} {
  global tech block
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $tech(lib,$corner)
    foreach macro $block(macros) {
      read_liberty -corner $corner [macro_view $macro $corner]
    }
  }
}

# Scale the wire capacitance of the estimates at each corner exactly as
# sign-off scales the kit's pattern rules, which give the per-layer values
# in the technology settings. Pessimism wanted before routing belongs in
# the repair margins, not here.
set flow(wire_cap_scale,slow) 1.12
set flow(wire_cap_scale,fast) 0.88
set flow(wire_cap_scale,typ) 1.0

# Set the per-layer RC of the kit and the estimate for unrouted wires, for
# the corners that the session defines.
proc set_parasitics {{corners {slow fast}}} {
  global tech flow
  foreach corner $corners {
    foreach layer $tech(layers) {
      lassign $tech(rc,$layer) resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $flow(wire_cap_scale,$corner)}]
    }
    foreach key [array names tech via_r,*] {
      set_layer_rc -corner $corner -via [lindex [split $key ,] 1] -resistance $tech($key)
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
}

# Keep the resizer off the cells that the technology excludes. The kit's
# list excludes every clock gate, so a gate appears only where the RTL's
# clock_gate instantiates one, and repair has no other size to swap it to.
# A dont_touch on the gates also stopped the rebuild of scan_en's tree at
# their SCE pins (RSZ-3006), so none is set.
proc set_cell_limits {} {
  global tech
  foreach cell $tech(dont_use) {
    set cells [get_lib_cells -quiet */$cell]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# Route signals within the kit's range.
proc set_layers {} {
  global tech
  set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
}

# Read the functional constraints with the test inputs left free, so that
# repair buffers the scan enable and sees the shift paths. Sign-off holds
# them in each mode by case analysis.
proc read_flow_constraints {} {
  global block
  read_sdc $block(sdc_func)
  unset_case_analysis [get_ports $block(test_inputs)]
}

# Open a stage's database with its libraries, constraints and settings.
proc load_stage {odb {transition_limit 1} {spef ""}} {
  read_libraries
  puts "flow: reading $odb"
  read_db $odb
  apply_stage_settings $transition_limit $spef
}

# Apply the constraints and settings of a stage to the database in memory.
# Given the path of a stage's SPEF files without the corner, read them before
# the constraints and again after, as sign-off does. The port budgets take
# their reference register from the clock arrivals when the constraints are
# read, and without the wires there the tx_symbol outputs of run 28's final
# database read 0.038 ns more hold slack than at sign-off.
proc apply_stage_settings {{transition_limit 1} {spef ""}} {
  tighten_antenna_rules
  if {$spef ne ""} {
    read_stage_spef $spef
  }
  read_flow_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics
  set_cell_limits
  set_layers
  if {$transition_limit} {
    set_max_transition $::block(max_transition) [current_design]
  }
  if {$spef ne ""} {
    read_stage_spef $spef
  }
}

# Read the slow and fast SPEF files of a stage.
proc read_stage_spef {spef} {
  foreach corner {slow fast} {
    puts "flow: reading ${spef}_$corner.spef for the $corner corner"
    read_spef -corner $corner ${spef}_$corner.spef
  }
}

# Save a stage's database.
proc save_stage {name} {
  global build
  set path $build/$name.odb

  # Fix the spares again, because repair at global routing left one spare
  # flop PLACED in its own place (run 42), where a later legalization could
  # move it.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      puts "flow: [$inst getName] was [$inst getPlacementStatus], fixed again in place"
      $inst setPlacementStatus FIRM
    }
  }

  set tightened [info exists ::flow(antenna_car)]
  restore_antenna_rules
  write_db $path
  if {$tightened} {
    tighten_antenna_rules
  }
  puts "flow: wrote $path"
}

# Report setup at the slow corner and hold at the fast corner, in ns.
proc report_stage_timing {stage} {
  global build
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  puts [format "timing: %s setup WNS %.3f ns TNS %.1f ns (slow), hold WNS %.3f ns (fast)" \
    $stage $setup_wns $setup_tns $hold_wns]
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $build/${stage}_setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build/${stage}_hold.rpt
  return [list $setup_wns $setup_tns $hold_wns]
}

# Remove the fill cells, and leave the decap cells where they are, because
# remove_fillers takes both.
proc remove_fill_cells {} {
  global tech
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $tech(fill_cells)} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "flow: removed $removed fill cells"
}
