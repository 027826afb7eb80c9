# Clock leaf nets: find the register sinks of a tree cell's output and split
# them into local groups with a buffer each. The clock stage and the ECO
# stage both use these procedures.

# Return the clock pins behind a tree cell as {pin x y} in um, or nothing
# when the net also drives a tree cell that passes the clock on. A tree
# cell whose output is left open is a dummy load that the tree builder put
# there for balance, and an antenna diode passes nothing, so neither makes
# the net a branch or counts as a sink. In run 20 the dummy load
# clkload397 kept the split off a 410 um leaf net, and sign-off read 184 ps
# of clock slew there against 150 ps.
proc clock_leaf_sinks {inst tree_cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {$master in $tree_cells} {
      set out [$sink getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        return {}
      }
      continue
    }
    if {[[$sink getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set pin [sta::find_pin [$sink getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $sinks
}

# Return the slowest transition of the pins of a sink list, in ns.
proc clock_sinks_slew {sinks} {
  set slew 0.0
  foreach sink $sinks {
    set slew [expr {max($slew, [get_property [lindex $sink 0] slew_max])}]
  }
  return $slew
}

# Group the sinks from west to east within the span, and give each group
# that lies away from the driver a buffer of the cell at its centre. Return
# the number of buffers.
proc split_clock_leaf {driver sinks span cell prefix first} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups {}
  set group {}
  foreach sink [lsort -real -index 1 $sinks] {
    set trial [concat $group [list $sink]]
    set xs [lmap item $trial {lindex $item 1}]
    set ys [lmap item $trial {lindex $item 2}]
    if {[llength $group] > 0 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span)} {
      lappend groups $group
      set group [list $sink]
    } else {
      set group $trial
    }
  }
  lappend groups $group

  lassign [$driver getLocation] driver_x driver_y
  set driver_x [expr {$driver_x / double($dbu)}]
  set driver_y [expr {$driver_y / double($dbu)}]
  set count 0
  foreach group $groups {
    set far [tcl::mathfunc::max {*}[lmap sink $group {expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}}]]
    if {$far <= $span / 2} continue
    set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set number [expr {$first + $count}]
    insert_buffer -load_pins [lmap sink $group {lindex $sink 0}] -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
    incr count
  }
  return $count
}
