# Scan insertion and stitching

# Replace every flop with its scan twin and tie its enable to the scan
# enable port. Run it before the power grid: scan_replace crashes after it.
proc scan_insert_flops {enable_port} {
  set top [ord::get_db_block]
  scan_replace
  set enable_net [[$top findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$top getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
      continue
    }
    $enable connect $enable_net
    incr count
  }
  puts "scan: $count flops replaced by scan flops, enable on $enable_port"
}

# Return the clock port that reaches a clock pin through buffers and gates.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Return the port that drives a net directly or through one inverter.
proc scan_data_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      if {$input ne "NULL"} {
        foreach bterm [$input getBTerms] {
          return [$bterm getName]
        }
      }
    }
  }
  return ""
}

# Return the one flop on the clock port that the net drives through its data
# pin, or nothing when there are none or several.
proc scan_second_stage {net port} {
  set seconds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [scan_clock_port [[$iterm getInst] findITerm CLK]] eq $port} {
      lappend seconds [$iterm getInst]
    }
  }
  if {[llength $seconds] == 1} {
    return [lindex $seconds 0]
  }
  return ""
}

# Order flops along a column: north on its west half, then south on its
# east half, in bands so that the chain snakes instead of jumping.
proc scan_order {units band} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lsort -real [lmap unit $units {lindex $unit 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign $unit flops x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend west [list $row $key $flops]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend east [list [expr {-$row}] $key $flops]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $half]] {
      lappend order {*}[lindex $entry 2]
    }
  }
  return $order
}

# Stitch the chains by location. chains is a list of {clock_port count}:
# the flops of each clock are cut into that many chains by x, and chain
# numbers follow the list. A synchronizer's first stage is always followed
# by its second on the same clock, so that no chain ends on it and the chain
# adds no load to it.
proc scan_stitch {chains first_stage_ports} {
  set top [ord::get_db_block]
  set dbu [$top getDbUnitsPerMicron]

  # group the flops by clock and pair the synchronizer stages
  array set units {}
  set paired {}
  foreach inst [$top getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} {
      continue
    }
    set from_port [scan_data_port [[$inst findITerm D] getNet]]
    if {$from_port ni $first_stage_ports} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    set second [scan_second_stage [[$inst findITerm Q] getNet] $port]
    if {$second eq "" || [$second findITerm SCD] eq "NULL"} {
      error "scan: synchronizer [$inst getName] has no single second stage on $port"
    }
    lappend paired [$inst getName] [$second getName]
    lassign [$second getLocation] x y
    lappend units($port) [list [list $inst $second] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach inst [$top getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst getName] in $paired} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    lappend units($port) [list [list $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # cut each clock's flops into columns and order each column
  set chain 0
  set total 0
  foreach entry $chains {
    lassign $entry port count
    if {![info exists units($port)]} {
      error "scan: no scan flops on clock $port"
    }
    set sorted [lsort -real -index 1 $units($port)]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set column [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      # Snake through bands 20 um (about five rows) high, so that
      # consecutive flops of a chain stay close in y as well.
      set flops [scan_order $column 20.0]
      scan_connect_chain $top $chain $flops
      puts "scan: chain $chain on $port, [llength $flops] flops"
      incr total [llength $flops]
      incr chain
    }
    unset units($port)
  }
  if {[array size units] > 0} {
    error "scan: flops on clocks without chains: [array names units]"
  }
  puts "scan: $chain chains, $total flops"
}

# Wire one chain from scan_in[chain] through the flops to scan_out[chain].
proc scan_connect_chain {top chain flops} {
  global tech
  set in_term [$top findBTerm "scan_in\[$chain\]"]
  set out_term [$top findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$in_term getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Replace the tie that drives the scan output with the last flop, and give
  # the port a net of its own if the tie drives other pins too.
  set out_net [$out_term getNet]
  set shared 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    $out_term disconnect
    set out_net [odb::dbNet_create $top "scan_out_net_$chain"]
    $out_term connect $out_net
  } else {
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set last [lindex $flops end]
  set buffer_master [[ord::get_db] findMaster [lindex $tech(min_buffer) 0]]
  set buffer [odb::dbInst_create $top $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm connect [$top findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
      $iterm connect [$top findNet VSS]
    }
  }
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
