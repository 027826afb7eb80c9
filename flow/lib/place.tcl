# Placement stage
source $::env(FLOW_LIB)/common.tcl

# Put an antenna diode on the net of each data input port, beside the
# port's buffer, because the chip's wire to the pin reaches that buffer's
# gate through the block and the block's abstract cannot protect it.
proc insert_port_diodes {} {
  global tech
  set top [ord::get_db_block]
  lassign [split $tech(diode) /] cell pin
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "place: no diode cell $cell"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  set unread 0
  foreach bterm [$top getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    # an input that the logic leaves unread reaches no gate
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      incr unread
      continue
    }
    set inst [odb::dbInst_create $top $master "port_diode_$count"]
    [$inst findITerm $pin] connect $net
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "place: $count diodes on input ports, $unread unread inputs left without"
}

# Buffer the single-size gates with slow edges on paths near the margin.
# Such a gate (a22oi, nand4, o21ai and the like) cannot be sized up, and
# timing repair buffers its long wire near the load, which leaves the slow
# edge on the wire.
set ::weak_buffer_count 0
proc buffer_weak_drivers {slack_limit slew_limit buffer_cell} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $slack_limit -sort_by_slack]
  set done {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $pin]
      if {$name in $done || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_[0-9]+$} $master -> family]} {
        continue
      }
      set sizes {}
      foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        lappend sizes [get_name $lib_cell]
      }
      set sizes [lsort -unique $sizes]
      if {[llength $sizes] > 1} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set index [incr ::weak_buffer_count]
      insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name weak_buffer_$index -net_name weak_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend done $name
    }
  }
  puts "place: [llength $done] weak drivers on paths below $slack_limit ns buffered"
}

# Rebuild the buffer trees of the widest signal nets as balanced trees of
# clusters, each buffered at its centre, because timing-driven global
# placement buffers their fanout in long chains.

proc tree_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Buffers below a net, and the pins that they finally drive.
proc tree_below {net} {
  set buffers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_is_buffer $inst]} {
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [tree_below [$out getNet]] more_buffers more_leaves
          lappend buffers {*}$more_buffers
          lappend leaves {*}$more_leaves
        }
      }
    } else {
      lappend leaves $iterm
    }
  }
  return [list $buffers $leaves]
}

# Split items {name x y} into k groups by recursive bisection along the
# wider side.
proc tree_split {items k} {
  if {$k <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set k1 [expr {$k / 2}]
  set n1 [expr {int(round(double([llength $items]) * $k1 / $k))}]
  return [concat [tree_split [lrange $items 0 [expr {$n1 - 1}]] $k1] \
                 [tree_split [lrange $items $n1 end] [expr {$k - $k1}]]]
}

proc rebuild_wide_trees {min_leaves max_fanout leaf_cell branch_cell} {
  set top [ord::get_db_block]
  set dbu [$top getDbUnitsPerMicron]
  set roots {}
  foreach net [$top getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [tree_is_buffer $driver]} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_is_buffer [$iterm getInst]]} {
        set buffered 1
        break
      }
    }
    if {$buffered} {
      lassign [tree_below $net] buffers leaves
      if {[llength $leaves] >= $min_leaves} {
        lappend roots [list $net $buffers]
      }
    }
  }
  foreach root $roots {
    lassign $root net buffers
    set name [$net getName]
    set old [llength $buffers]
    set names [lmap inst $buffers {$inst getName}]
    if {[llength $names] > 0} {
      remove_buffers {*}$names
    }
    # every load of the net with its place
    set items {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set leaves [llength $items]
    set level 0
    set added 0
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    while {[llength $items] > $max_fanout} {
      set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $branch_cell}]]
      set groups [tree_split $items [expr {int(ceil(double([llength $items]) / $max_fanout))}]]
      set next {}
      foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set buffer [odb::dbInst_create $top $master tree_${stem}_${level}_$added]
        set output [odb::dbNet_create $top tree_${stem}_${level}_${added}_net]
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $output
        }
        set input [$buffer findITerm A]
        $input connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $input $x $y]
        incr added
      }
      set items $next
      incr level
    }
    puts "place: net $name: $leaves loads, $old buffers in chains replaced by a tree of $added in $level levels"
  }
}

load_stage $build/3_1_global_place.odb
estimate_parasitics -placement
rebuild_wide_trees $block(tree_min_leaves) $block(tree_fanout) $block(tree_leaf_buffer) $block(tree_branch_buffer)

# buffer and protect the ports
buffer_ports -inputs -outputs -buffer_cell $block(port_buffer)
if {$block(port_diodes)} {
  insert_port_diodes
}

# repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

# legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $block(setup_margin) -repair_tns 100 -max_utilization $block(max_utilization)
detailed_placement

# Buffer the weak drivers on paths within 0.1 ns of the margin, where the
# first repair stops (RSZ-0062), and repair again without the buffer removal
# move so that those buffers stay. The 5,000 iterations only bound the run
# time, and the repair ends long before them.
estimate_parasitics -placement
buffer_weak_drivers [expr {$block(setup_margin) + 0.1}] $block(weak_driver_slew) $block(weak_driver_buffer)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $block(setup_margin) -repair_tns 100 -max_utilization $block(max_utilization) \
  -sequence "sizeup,swap,buffer,clone,split" -max_iterations 5000
detailed_placement
check_placement
global_connect

# cell counts and utilization
set top [ord::get_db_block]
set core [$top getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      && ![string match sg13g2_decap* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
  }
}
puts [format "cells: %d placed cells (no fill, decap or tap), %d of them buffers" $cells $buffers]
puts [format "cells: cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_cell_usage -file $build/3_place_cells.rpt

# timing at the slow and fast corners
report_stage_timing 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt

# layout picture
save_image -display_option {Rows/CoreSite false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -resolution 2 $build/3_place.png
puts "place: wrote $build/3_place.png"

save_stage 3_place
