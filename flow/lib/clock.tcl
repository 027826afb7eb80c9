# Clock tree construction and edits

# Return the instances of the given masters.
proc clock_cells {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# Return the place of an instance pin as {x y} in um.
proc clock_pin_place {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Split items {iterm x y} into groups of at most max_count items whose
# sides stay within max_span um, by recursive bisection along the wider
# side in proportion to the groups that each half needs.
proc clock_groups {items max_count max_span} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $max_count && max($dx, $dy) <= $max_span)} {
    return [list $items]
  }
  set groups [expr {max(2, int(ceil(double($count) / $max_count)))}]
  set items [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set first [expr {max(1, min($count - 1, int(round(double($count) * ($groups / 2) / $groups))))}]
  return [concat [clock_groups [lrange $items 0 [expr {$first - 1}]] $max_count $max_span] \
                 [clock_groups [lrange $items $first end] $max_count $max_span]]
}

# Create a clock buffer with its centre at x y (um) and an output net named
# after it, and return the instance. The input stays open when no net is
# given. The net's name must differ from the instance's, because a Verilog
# module can't hold a wire and a cell of one name.
proc clock_buffer {cell name x y {input_net NULL}} {
  set top [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock: no cell $cell"
  }
  set inst [odb::dbInst_create $top $master $name]
  set net [odb::dbNet_create $top ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Move pins onto the output net of a driver.
proc clock_connect {driver iterms} {
  set net [[$driver getFirstOutput] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Give each group of items a buffer of the cell at the group's centre that
# drives the group, or of single_cell where the group is one item, and
# return the buffers' inputs as items.
proc clock_level {items cell max_count max_span prefix {single_cell ""}} {
  set made {}
  foreach group [clock_groups $items $max_count $max_span] {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set group_cell [expr {[llength $group] == 1 && $single_cell ne "" ? $single_cell : $cell}]
    set buffer [clock_buffer $group_cell ${prefix}_[incr ::clock_buffer_count] $x $y]
    clock_connect $buffer [lmap item $group {lindex $item 0}]
    lappend made [list [$buffer findITerm A] $x $y]
  }
  return $made
}

# Build a clock's tree to a plan. Each plan entry {name cell x y parent}
# places a buffer that the port (for the root) or an earlier entry drives,
# and the entries named in taps each serve the clock pins nearest to them.
# Under every tap three levels of buffers (cells and spans: leaf, twig,
# branch) are built by bisection, so that every register sees the same
# number of stages. A clock gate takes the place of one of those buffers:
# it drives a root buffer beside it, or its single register directly, and
# hangs on the level that the depth of its own subtree gives it. The macro
# clock pins hang on the nearest of the entries named in macro_roots,
# through a chain of macro_stages buffers of the leaf cell at the pins'
# mean x, the last a buffer of their own beside each macro. Return a
# dictionary of counts.
proc build_planned_tree {port plan taps cells spans gate_cells macro_roots macro_stages halo} {
  lassign $cells leaf_cell twig_cell branch_cell
  lassign $spans leaf_span twig_span branch_span
  set top [ord::get_db_block]
  set ::clock_buffer_count 0
  set port_net [[$top findBTerm $port] getNet]

  # take every load off the port net
  set gates {}
  set sinks {}
  set macro_pins {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $gate_cells} {
      lappend gates $inst
    } elseif {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm {*}[clock_pin_place $iterm]]
    } else {
      error "clock: $port drives [$inst getName] ([$master getName]), neither a register, a macro nor a clock gate"
    }
    $iterm disconnect
  }

  # buffers of the plan
  set placed [dict create]
  foreach entry $plan {
    lassign $entry name cell x y parent
    set input [expr {$parent eq $port ? $port_net : [[[dict get $placed $parent] getFirstOutput] getNet]}]
    dict set placed $name [clock_buffer $cell $name $x $y $input]
  }

  # Build each gate's subtree and note its depth, the stages from its
  # clock pin to its registers.
  set gate_items {}
  set depths [dict create]
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set registers {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] in $gate_cells} {
        error "clock: gate [$gate getName] drives another clock gate"
      }
      lappend registers [list $iterm {*}[clock_pin_place $iterm]]
    }
    set gate_width [[$gate getMaster] getWidth]
    if {[llength $registers] == 1} {
      lassign [lindex $registers 0] iterm x y
      set sink [$iterm getInst]
      lassign [$sink getLocation] sink_x sink_y
      $gate setLocation [expr {$sink_x + [[$sink getMaster] getWidth]}] $sink_y
      set depth 1
    } else {
      # Keep the gate's own load to one small root buffer, because the
      # gate is a weak driver: 0.33 ns at the slow corner into an
      # sg13g2_buf_16 and its wire, against about 0.16 ns into an
      # sg13g2_buf_4.
      # A root that drives the registers itself is an sg13g2_buf_8 class
      # cell, because a gathered byte legalizes to up to about 50 fF.
      set root_cell [expr {[llength [clock_groups $registers 8 $leaf_span]] == 1 ? $twig_cell : $leaf_cell}]
      set items [clock_level $registers $root_cell 8 $leaf_span clock_gate_leaf]
      set depth 2
      foreach span [list $twig_span $branch_span 1e9] {
        if {[llength $items] <= 1} break
        set items [clock_level $items $twig_cell 8 $span clock_gate_branch]
        incr depth
      }
      lassign [lindex $items 0] root_input x y
      $root_input connect [$output getNet]
      set root [$root_input getInst]
      lassign [$root getLocation] root_x root_y
      $gate setLocation [expr {$root_x - $gate_width}] $root_y
    }
    $gate setPlacementStatus PLACED
    dict incr depths $depth
    lassign [$gate getLocation] gate_x gate_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend gate_items [list [$gate findITerm CLK] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $depth]
  }

  # Give each macro clock pin a leaf buffer outside the macro's keep-out,
  # on the side of the pin, and hang the leaves of the pins nearest to each
  # macro root on a chain of their own.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach root $macro_roots {
    set chained($root) {}
  }
  foreach iterm $macro_pins {
    lassign [clock_pin_place $iterm] x y
    set box [[$iterm getInst] getBBox]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    set y [expr {$y - $y_min < $y_max - $y ? $y_min - $halo - 4.0 : $y_max + $halo + 4.0}]
    set buffer [clock_buffer $leaf_cell clock_macro_[incr ::clock_buffer_count] $x $y]
    clock_connect $buffer [list $iterm]
    set best ""
    set best_distance 1e30
    foreach root $macro_roots {
      lassign [lrange [lsearch -inline -index 0 $plan $root] 2 3] root_x root_y
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      if {$distance < $best_distance} {
        set best $root
        set best_distance $distance
      }
    }
    lappend chained($best) [list [$buffer findITerm A] $x $y]
  }
  foreach root $macro_roots {
    if {[llength $chained($root)] == 0} continue
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $chained($root) {lindex $item 1}]] / [llength $chained($root)]}]
    set y [lindex [lsearch -inline -index 0 $plan $root] 3]
    set loads [lmap item $chained($root) {lindex $item 0}]
    for {set stage 1} {$stage < $macro_stages} {incr stage} {
      set buffer [clock_buffer $leaf_cell clock_macro_[incr ::clock_buffer_count] $x $y]
      clock_connect $buffer $loads
      set loads [list [$buffer findITerm A]]
    }
    clock_connect [dict get $placed $root] $loads
  }

  # give every item to its nearest tap
  foreach tap $taps {
    foreach kind {sinks gates} {
      set assigned($tap,$kind) {}
    }
  }
  foreach {kind items} [list sinks $sinks gates $gate_items] {
    foreach item $items {
      lassign $item iterm x y
      set best ""
      set best_distance 1e30
      foreach tap $taps {
        lassign [lrange [lsearch -inline -index 0 $plan $tap] 2 3] tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
          set best $tap
          set best_distance $distance
        }
      }
      lappend assigned($best,$kind) $item
    }
  }

  # three levels under each tap, and more tap buffers where one has over
  # eight loads
  set counts [dict create leaf 0 twig 0 branch 0 tap 0 macro [llength $macro_pins] gates [llength $gates] hung {}]
  foreach tap $taps {
    set tap_buffer [dict get $placed $tap]
    lassign [lrange [lsearch -inline -index 0 $plan $tap] 2 3] tap_x tap_y
    if {[llength $assigned($tap,sinks)] + [llength $assigned($tap,gates)] == 0} {
      error "clock: tap $tap serves no clock pin"
    }
    set by_depth [dict create 1 {} 2 {} 3 {}]
    set above {}
    foreach gate $assigned($tap,gates) {
      lassign $gate iterm x y depth
      if {$depth > 3} {
        lappend above [list $iterm $depth]
      } else {
        dict lappend by_depth $depth [lrange $gate 0 2]
      }
    }
    set leaves [clock_level $assigned($tap,sinks) $leaf_cell 8 $leaf_span clock_leaf]
    dict incr counts leaf [llength $leaves]
    # A twig or branch with a single load gets the leaf cell, whose slower
    # edge keeps sparse corners from running early.
    set twigs [clock_level [concat $leaves [dict get $by_depth 1]] $twig_cell 8 $twig_span clock_twig $leaf_cell]
    dict incr counts twig [llength $twigs]
    set branches [clock_level [concat $twigs [dict get $by_depth 2]] $branch_cell 8 $branch_span clock_branch $leaf_cell]
    dict incr counts branch [llength $branches]
    set groups [clock_groups [concat $branches [dict get $by_depth 3]] 8 1e9]
    set input [[$tap_buffer findITerm A] getNet]
    set cell [[$tap_buffer getMaster] getName]
    set index 0
    foreach group $groups {
      set buffer [expr {$index == 0 ? $tap_buffer : [clock_buffer $cell ${tap}_$index $tap_x $tap_y $input]}]
      clock_connect $buffer [lmap item $group {lindex $item 0}]
      incr index
    }
    dict incr counts tap [llength $groups]

    # Hang a gate deeper than the tap's levels on the plan's net at its
    # height above the tap.
    foreach gate $above {
      lassign $gate iterm depth
      set entry $tap
      for {set height 4} {$height < $depth} {incr height} {
        set entry [lindex [lsearch -inline -index 0 $plan $entry] 4]
        if {$entry eq $port} {
          error "clock: a clock gate under tap $tap is deeper than the tree"
        }
      }
      $iterm connect [[[dict get $placed $entry] findITerm A] getNet]
      dict lappend counts hung [list [$iterm getInst] $entry]
    }
  }
  # the widest net of the tree
  set widest 0
  foreach inst [$top getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    set loads [llength [lsearch -all -exact [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {$iterm isInputSignal}] 1]]
    set widest [expr {max($widest, $loads)}]
  }
  dict set counts widest $widest
  dict set counts depths $depths
  return $counts
}

# Give the buffer that drives each register clock pin of the clocks whose
# slew at the slow corner is over the limit the given cell. Return the
# number of buffers changed.
proc upsize_clock_drivers {clocks limit cell} {
  estimate_parasitics -placement
  set drivers [dict create]
  foreach pin [get_pins [all_registers -clock [get_clocks $clocks] -clock_pins]] {
    if {[get_property $pin slew_max] <= $limit} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] ne $cell} {
      replace_cell [sta::find_instance $name] $cell
      incr changed
    }
  }
  return $changed
}

# Return the register and macro clock pins below a clock buffer, through
# further buffers and clock gates.
proc clock_pins_below {inst} {
  set pins {}
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set output [$load getFirstOutput]
    if {![[$load getMaster] isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$iterm getMTerm] getName] in {A CLK} && [[$output getMTerm] getName] in {X GCLK}} {
      lappend pins {*}[clock_pins_below $load]
    } else {
      lappend pins [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Give the buffers of each tap whose clock pins arrive earlier than the
# mean of all taps by more than margin ns at the slow corner the given
# cell, and return the taps changed.
proc balance_taps {taps cell margin} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set top [ord::get_db_block]
  set total 0.0
  set count 0
  foreach tap $taps {
    set buffers [list [$top findInst $tap]]
    foreach inst [$top getInsts] {
      if {[string match ${tap}_* [$inst getName]]} {
        lappend buffers $inst
      }
    }
    set sum 0.0
    set pins 0
    foreach buffer $buffers {
      foreach pin [clock_pins_below $buffer] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr pins
      }
    }
    set members($tap) $buffers
    set mean($tap) [expr {$sum / max(1, $pins)}]
    set total [expr {$total + $sum}]
    incr count $pins
  }
  set overall [expr {$total / $count}]
  set changed {}
  foreach tap $taps {
    if {$mean($tap) < $overall - $margin} {
      foreach buffer $members($tap) {
        replace_cell [sta::find_instance [$buffer getName]] $cell
      }
      lappend changed $tap
    }
  }
  return $changed
}

# Hang each gate of hung {{gate entry} ...}, which hangs on the input of a
# plan entry, one entry higher where its clock pins arrive later than the
# mean of the clock's register pins by more than margin ns at the slow
# corner. A gate with a subtree of its own drives a root buffer that loads
# it with a long net, and the pair can take a stage more than two buffers.
# Return the gates moved.
proc raise_late_gates {clock hung plan margin} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set overall [expr {$sum / $count}]
  set moved {}
  foreach item $hung {
    lassign $item gate entry
    set pins [clock_pins_below $gate]
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
    if {$mean <= $overall + $margin} continue
    set parent [lindex [lsearch -inline -index 0 $plan $entry] 4]
    set above [[[ord::get_db_block] findInst $parent] findITerm A]
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect [$above getNet]
    lappend moved [$gate getName]
  }
  return $moved
}

# Move the single driver of each clock gate's enable next to the gate,
# unless it is a register. Return the number moved.
proc move_enable_drivers {gate_cells enable} {
  set moved 0
  foreach gate [clock_cells $gate_cells] {
    set net [[$gate findITerm $enable] getNet]
    if {$net eq "NULL" || [$net getITermCount] != 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm CLK] ne "NULL"} continue
    lassign [$gate getLocation] x y
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth]}] $y
    incr moved
  }
  return $moved
}

# Delay a clock at its port until its mean arrival meets that of the
# reference clock at both corners. One stage of each cell measures its delay
# at the slow and fast corner, and the chain is then sized from the two gaps
# at once. Return the stages by cell.
proc delay_clock_root {clock reference coarse fine} {
  set port [[ord::get_db_block] findBTerm $clock]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {[$box yMax] / 1000.0 + 10.0}]
  set_propagated_clock [all_clocks]
  set count 0

  # measure one stage of each cell
  estimate_parasitics -placement
  set before [list [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  foreach cell [list $coarse $fine] {
    insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $cell \
      -location [list $x [expr {$y + 4 * $count}]] -buffer_name ${clock}_delay_$count -net_name ${clock}_delay
    incr count
    estimate_parasitics -placement
    set after [list [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    set step($cell) [list [expr {[lindex $after 0] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $before 1]}]]
    if {[lindex $step($cell) 0] <= 0 || [lindex $step($cell) 1] <= 0} {
      error "clock: a stage of $cell does not delay $clock"
    }
    set before $after
  }

  # Choose the further stages of each cell that leave the smaller of the
  # two corners' errors.
  set gap_slow [expr {[mean_clock_arrival $reference slow] - [lindex $before 0]}]
  set gap_fast [expr {[mean_clock_arrival $reference fast] - [lindex $before 1]}]
  lassign $step($coarse) coarse_slow coarse_fast
  lassign $step($fine) fine_slow fine_fast
  set best {0 0}
  set best_error [expr {max(abs($gap_slow), abs($gap_fast))}]
  for {set coarse_count 0} {$coarse_count * $coarse_slow <= $gap_slow + $coarse_slow} {incr coarse_count} {
    for {set fine_count 0} {$coarse_count * $coarse_slow + $fine_count * $fine_slow <= $gap_slow + $fine_slow} {incr fine_count} {
      set error [expr {max(abs($gap_slow - $coarse_count * $coarse_slow - $fine_count * $fine_slow),
                           abs($gap_fast - $coarse_count * $coarse_fast - $fine_count * $fine_fast))}]
      if {$error < $best_error} {
        set best [list $coarse_count $fine_count]
        set best_error $error
      }
    }
  }

  # insert them
  foreach cell [list $coarse $fine] more $best {
    for {set index 0} {$index < $more} {incr index} {
      insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $cell \
        -location [list $x [expr {$y + 4 * $count}]] -buffer_name ${clock}_delay_$count -net_name ${clock}_delay
      incr count
    }
  }
  estimate_parasitics -placement

  # Add fine stages while they still lower the error, because a stage
  # behind another delays less than the one that drives the tree.
  set fine_count [expr {[lindex $best 1] + 1}]
  for {set index 0} {$index < 20} {incr index} {
    set slow_error [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}]
    set fast_error [expr {[mean_clock_arrival $reference fast] - [mean_clock_arrival $clock fast]}]
    if {max(abs($slow_error - $fine_slow), abs($fast_error - $fine_fast)) >= max(abs($slow_error), abs($fast_error))} break
    insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $fine \
      -location [list $x [expr {$y + 4 * $count}]] -buffer_name ${clock}_delay_$count -net_name ${clock}_delay
    incr count
    incr fine_count
    estimate_parasitics -placement
  }
  return [list $coarse [expr {[lindex $best 0] + 1}] $fine $fine_count]
}
