# Spare cells

# Return the centres of a staggered lattice that covers a box within
# radius um, every other row shifted by half the point pitch.
proc spare_lattice {box radius} {
  lassign $box x1 y1 x2 y2
  set height [expr {$y2 - $y1}]
  set width [expr {$x2 - $x1}]

  # Take the row count that needs the fewest points. The outer rows lie
  # at edge from the box's edges and the rows between at radius + edge,
  # the pitch at which the staggered triangles close.
  set best ""
  for {set rows 1} {$rows <= 20} {incr rows} {
    set edge [expr {max(0.0, ($height - ($rows - 1) * $radius) / ($rows + 1))}]
    if {$rows == 1} {
      set edge [expr {$height / 2.0}]
    }
    if {$edge >= $radius} continue
    set pitch [expr {2.0 * sqrt($radius * $radius - $edge * $edge)}]
    set columns [expr {max(1, int(ceil($width / $pitch)))}]
    set count [expr {$rows * $columns + ($columns > 1 ? $rows / 2 : 0)}]
    if {$best eq "" || $count < [lindex $best 0]} {
      set best [list $count $rows $columns $edge]
    }
  }
  lassign $best count rows columns edge
  set pitch [expr {$width / $columns}]

  # Spread a single column's rows evenly, since nothing is staggered.
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    if {$columns == 1 || $rows == 1} {
      set y [expr {$y1 + ($row + 0.5) * $height / $rows}]
    } else {
      set y [expr {$y1 + $edge + $row * ($height - 2.0 * $edge) / ($rows - 1)}]
    }
    if {$columns > 1 && $row % 2} {
      for {set column 0} {$column <= $columns} {incr column} {
        lappend points [list [expr {$x1 + $column * $pitch}] $y]
      }
    } else {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x1 + ($column + 0.5) * $pitch}] $y]
      }
    }
  }
  return $points
}

# Return the row boxes in um, leaving out the given boxes.
proc spare_row_boxes {} {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

# Return sample points of the rows on a grid of step um, outside the
# excluded boxes.
proc spare_samples {step excluded} {
  set samples {}
  foreach box [spare_row_boxes] {
    lassign $box x1 y1 x2 y2
    for {set y [expr {$y1 + $step / 2.0}]} {$y < $y2} {set y [expr {$y + $step}]} {
      for {set x [expr {$x1 + $step / 2.0}]} {$x < $x2} {set x [expr {$x + $step}]} {
        set inside 0
        foreach exclude $excluded {
          lassign $exclude ex1 ey1 ex2 ey2
          if {$x >= $ex1 && $x <= $ex2 && $y >= $ey1 && $y <= $ey2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend samples [list $x $y]
        }
      }
    }
  }
  return $samples
}

# Return the samples that lie farther than radius from every site.
proc spare_uncovered {samples sites radius} {
  set limit [expr {$radius * $radius}]
  set uncovered {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach site $sites {
      lassign $site sx sy
      if {($x - $sx) * ($x - $sx) + ($y - $sy) * ($y - $sy) <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend uncovered $sample
    }
  }
  return $uncovered
}

# Add a site at the centre of each patch of uncovered samples until every
# sample is covered.
proc spare_fill_gaps {samples sites radius} {
  set uncovered [spare_uncovered $samples $sites $radius]
  while {[llength $uncovered] > 0} {
    lassign [lindex $uncovered 0] x0 y0
    set patch {}
    foreach point $uncovered {
      lassign $point x y
      if {hypot($x - $x0, $y - $y0) <= $radius / 2.0} {
        lappend patch $point
      }
    }
    set xs [lmap point $patch {lindex $point 0}]
    set ys [lmap point $patch {lindex $point 1}]
    set site [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend sites $site
    puts [format "spares: site added at %.1f %.1f for %d uncovered samples" {*}$site [llength $uncovered]]
    set uncovered [spare_uncovered $uncovered [list $site] $radius]
  }
  return $sites
}

# Return the worst distance from a sample to its nearest site.
proc spare_worst_distance {samples sites} {
  set worst 0.0
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e9
    foreach site $sites {
      lassign $site sx sy
      set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# Return the row whose box holds y, or NULL.
proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Return 1 where the box in dbu lies on rows over its whole height and is
# clear of the occupied boxes and of the excluded boxes in um.
proc spare_box_free {box occupied excluded} {
  lassign $box x1 y1 x2 y2
  foreach exclude $excluded {
    lassign $exclude ex1 ey1 ex2 ey2
    if {$x1 < [dbu $ex2] && $x2 > [dbu $ex1] && $y1 < [dbu $ey2] && $y2 > [dbu $ey1]} {
      return 0
    }
  }
  foreach used $occupied {
    lassign $used ux1 uy1 ux2 uy2
    if {$x1 < $ux2 && $x2 > $ux1 && $y1 < $uy2 && $y2 > $uy1} {
      return 0
    }
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  for {set y $y1} {$y < $y2} {incr y $row_height} {
    set row [spare_row_at [microns $x1] [microns [expr {$y + 1}]]]
    if {$row eq "NULL" || [[$row getBBox] xMax] < $x2} {
      return 0
    }
  }
  return 1
}

# Create an instance of a master, fixed (FIRM) at x y (dbu) in a row's orientation.
proc spare_cell {name master x y orient} {
  set top [ord::get_db_block]
  set inst [odb::dbInst_create $top [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: no instance $name of $master"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# Lay down one cluster near x y (um). The layout is a list of rows, each a
# list of {suffix master} from west to east. Return the cluster's cells by
# suffix.
proc spare_cluster {index x y layout occupied excluded} {
  set top [ord::get_db_block]
  set site_width [[[lindex [$top getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$top getRows] 0] getSite] getHeight]

  # Find the nearest free place, searching outward in x and then in rows.
  set widths {}
  foreach row $layout {
    lappend widths [tcl::mathop::+ 0 {*}[lmap cell $row {[[ord::get_db] findMaster [lindex $cell 1]] getWidth}]]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $layout] * $row_height}]
  set origin_row [spare_row_at $x $y]
  set found 0
  foreach row_step {0 -1 1 -2 2 -3 3 -4 4} {
    foreach x_step {0 -4 4 -8 8 -12 12 -16 16 -24 24 -32 32} {
      set try_x [expr {[dbu $x] - $width / 2 + $x_step * 10 * $site_width}]
      set try_y [expr {[dbu $y] + $row_step * $row_height}]
      set row [spare_row_at [microns $try_x] [microns $try_y]]
      if {$row eq "NULL"} continue
      set row_box [$row getBBox]
      set x0 [expr {[$row_box xMin] + (($try_x - [$row_box xMin]) / $site_width) * $site_width}]
      set y0 [$row_box yMin]
      if {[spare_box_free [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] $occupied $excluded]} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    error [format "spares: no free place for cluster %d near %.1f %.1f" $index $x $y]
  }

  # place each layout row on the rows from y0 up
  set cells [dict create]
  set prefix [format "spare_%03d" $index]
  set row_y $y0
  foreach layout_row $layout {
    set row [spare_row_at [microns $x0] [microns [expr {$row_y + 1}]]]
    set cell_x $x0
    foreach cell $layout_row {
      lassign $cell suffix master
      set inst [spare_cell ${prefix}_$suffix $master $cell_x $row_y [$row getOrient]]
      dict set cells $suffix $inst
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }
  return $cells
}

# Tie the inputs of the cluster's cells to their tie cells. ties maps a
# tie's suffix to the {suffix pin} pairs that it drives.
proc spare_tie {index cells ties} {
  set top [ord::get_db_block]
  set prefix [format "spare_%03d" $index]
  foreach tie [dict keys $ties] {
    set tie_inst [dict get $cells $tie]
    set net [odb::dbNet_create $top ${prefix}_${tie}_net]
    [$tie_inst getFirstOutput] connect $net
    foreach load [dict get $ties $tie] {
      lassign $load suffix pin
      set iterm [[dict get $cells $suffix] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spares: no pin $pin on ${prefix}_$suffix"
      }
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
}

# Connect the spare flop's clock, reset and scan enable, and give its
# output a net for the scan chain.
proc spare_flop {index flop connections} {
  set top [ord::get_db_block]
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $top [format "spare_%03d_flop_net" $index]]
  [$flop findITerm Q] connect $output
}

# Lay down the block's spare clusters: a lattice over each box, sites added
# where the lattices leave a gap, and one cluster at each site.
proc place_spares {} {
  global block
  set top [ord::get_db_block]
  set radius $block(spare_radius)
  set excluded $block(spare_excluded)

  # sites
  set sites {}
  foreach entry $block(spare_boxes) {
    lassign $entry name box box_radius
    set points [spare_lattice $box $box_radius]
    puts [format "spares: %s lattice of %d sites, radius %.0f um" $name [llength $points] $box_radius]
    lappend sites {*}$points
  }
  set samples [spare_samples $block(spare_sample_step) $excluded]
  set sites [spare_fill_gaps $samples $sites $radius]
  puts [format "spares: %d sites, farthest sample %.1f um from a site over %d samples" \
    [llength $sites] [spare_worst_distance $samples $sites] [llength $samples]]

  # boxes already taken
  set occupied {}
  foreach inst [$top getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # clusters
  set nets [dict create]
  dict for {pin net_name} $block(spare_flop_nets) {
    set net [$top findNet $net_name]
    if {$net eq "NULL"} {
      error "spares: no net $net_name for the spare flops' $pin"
    }
    dict set nets $pin $net
  }

  # Take the core reset as the net that drives the most reset pins, since
  # synthesis names it after an inverter.
  set reset_loads [dict create]
  foreach inst [$top getInsts] {
    set iterm [$inst findITerm $block(spare_reset_pin)]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr reset_loads [[$iterm getNet] getName]
    }
  }
  set reset_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] 0]
  puts "spares: flops reset by $reset_net, [dict get $reset_loads $reset_net] reset pins"
  dict set nets $block(spare_reset_pin) [$top findNet $reset_net]
  set index 0
  set untouched {}
  set centres {}
  set pending $sites
  for {set round 1} {[llength $pending] > 0} {incr round} {
    if {$round > 5} {
      error "spares: clusters still missing after [expr {$round - 1}] rounds"
    }
    foreach site $pending {
      set cells [spare_cluster $index {*}$site $block(spare_layout) $occupied $excluded]
      spare_tie $index $cells $block(spare_ties)
      spare_flop $index [dict get $cells $block(spare_flop)] $nets

      set boxes {}
      dict for {suffix inst} $cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$suffix ne $block(spare_flop)} {
          lappend untouched $inst
        }
      }
      lappend occupied {*}$boxes
      set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
      set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
      set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
      set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
      set centre [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]]
      lappend centres $centre
      set shift [expr {hypot([lindex $centre 0] - [lindex $site 0], [lindex $centre 1] - [lindex $site 1])}]
      if {$shift > 10.0} {
        puts [format "spares: cluster %d placed %.1f um from its site at %.1f %.1f" $index $shift {*}$site]
      }
      incr index
    }

    # Add clusters where those placed off their sites left a gap.
    set uncovered [spare_uncovered $samples $centres $radius]
    set pending [lrange [spare_fill_gaps $uncovered {} $radius] 0 end]
  }
  puts [format "spares: farthest sample %.1f um from a placed cluster" [spare_worst_distance $samples $centres]]

  # Keep repair off the gates and ties once their supplies are connected,
  # since global_connect skips a dont_touch cell. The flops stay free,
  # because the tree builder moves their clock pins.
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  puts "spares: $index clusters of [llength [concat {*}$block(spare_layout)]] cells each"
}
