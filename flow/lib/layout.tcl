# Floorplan procedures

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round a coordinate down to a grid that starts at offset.
proc snap {value pitch {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch}]
}

# Make the routing tracks of the technology settings.
proc make_kit_tracks {} {
  global tech
  foreach layer $tech(layers) {
    lassign $tech(tracks,$layer) x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}

# Return the instances of a master.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Return the lane number in an instance's name, or -1.
proc lane_of {inst} {
  global block
  if {[regexp $block(lane_pattern) [$inst getName] -> lane]} {
    return $lane
  }
  return -1
}

# Place a macro with its lower left corner at x y, in microns, and fix it.
proc place_macro_corner {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# Return the block's ports that match a pattern, in bit order.
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] {lindex $entry 2}]
}

# Place a port pin on the die edge, on a track of its layer.
proc place_port {name layer x y} {
  global tech
  lassign $tech(tracks,$layer) x_offset x_pitch y_offset y_pitch
  if {$tech(direction,$layer) eq "vertical"} {
    set x [snap $x $x_pitch $x_offset]
    set size {0.26 0.8}
  } else {
    set y [snap $y $y_pitch $y_offset]
    set size {0.8 0.26}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Place a row of pins along an edge, centred at centre, alternating layers.
proc place_port_row {ports edge centre pitch layers} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $ports]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south {place_port $port $layer $along [microns [$die yMin]]}
      north {place_port $port $layer $along [microns [$die yMax]]}
      west {place_port $port $layer [microns [$die xMin]] $along}
      east {place_port $port $layer [microns [$die xMax]] $along}
    }
    incr index
  }
  return [list $start [expr {$start + ($count - 1) * $pitch}]]
}

# Return instances once each, ordered by name. A handle's string is its
# memory address, which the host's allocator sets, so handles are never
# sorted themselves.
proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Return the port registers of a port: the nearest flops that an input
# reaches, or that reach an output, through at most six gates (an enable
# multiplexer, a handshake, or the inverters around a flop that resets to 1).
proc port_flops {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 7 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
          if {[[$iterm getMTerm] getName] in {D Q}} {
            lappend found $inst
          }
          continue
        }
        foreach term [$inst getITerms] {
          if {[$term getSigType] eq "SIGNAL" && [$term isOutputSignal] == $forward && [$term getNet] ne "NULL"} {
            lappend next [$term getNet]
          }
        }
      }
    }
    if {[llength $found] > 0} {
      break
    }
    set nets $next
  }
  return [sort_by_name $found]
}

# Place each instance below or above the pin it serves, given as pairs of
# instance and pin x in microns, in the first row from y toward north (1) or
# south (-1) where it fits between x_min and x_max, and hold it there
# through global placement.
proc hold_at_pins {pairs y toward x_min x_max} {
  global tech
  set core [[ord::get_db_block] getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]
  set site_width $tech(site_width)
  set row_height $tech(site_height)
  set first_y [expr {$core_y + [snap [expr {$y - $core_y}] $row_height]}]
  if {$toward < 0} {
    set first_y [expr {$first_y - $row_height}]
  } elseif {$first_y < $y - 1e-6} {
    set first_y [expr {$first_y + $row_height}]
  }
  set lowest [expr {$core_x + [snap [expr {$x_min - $core_x + $site_width - 1e-6}] $site_width]}]
  array set used {}
  foreach pair [lsort -real -index 1 $pairs] {
    lassign $pair inst x
    set width [microns [[$inst getMaster] getWidth]]
    set left [expr {$core_x + [snap [expr {$x - $width / 2 - $core_x}] $site_width]}]
    set left [expr {min(max($left, $lowest), $core_x + [snap [expr {$x_max - $width - $core_x}] $site_width])}]
    for {set row 0} {1} {incr row} {
      set free 1
      if {[info exists used($row)]} {
        foreach interval $used($row) {
          lassign $interval start end
          if {$left < $end - 1e-6 && $left + $width > $start + 1e-6} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        lappend used($row) [list $left [expr {$left + $width}]]
        break
      }
    }
    $inst setLocation [dbu $left] [dbu [expr {$first_y + $toward * $row * $row_height}]]
    $inst setPlacementStatus FIRM
  }
  return [array size used]
}

# Return the port registers of some ports as pairs of register and pin x.
proc registers_by_port {ports} {
  set top [ord::get_db_block]
  set pairs {}
  set seen {}
  foreach port $ports {
    set box [[lindex [[$top findBTerm $port] getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach flop [port_flops $port] {
      if {![dict exists $seen $flop]} {
        dict set seen $flop 1
        lappend pairs [list $flop $x]
      }
    }
  }
  return $pairs
}

# Return the flops that a macro's output pins load directly, as pairs of
# register and pin x.
proc macro_output_registers {macro pattern} {
  set pairs {}
  foreach iterm [$macro getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend pairs [list $inst $x]
      }
    }
  }
  return $pairs
}

# Create a placement region in microns with a group of instances.
proc create_guide {name type box insts} {
  set top [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $top $name]
  $region setRegionType $type
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set members [sort_by_name $insts]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: guide %s %s %.1f %.1f %.1f %.1f, %d instances" \
    $name [string tolower $type] $x1 $y1 $x2 $y2 [llength $members]]
}
