# trg clock latency at the register and SRAM clock pins

# The SKEW_* variables come from scripts/clock_skew.py.
source $::env(FLOW_LIB)/common.tcl
set_thread_count $::env(SKEW_THREADS)
set corner $::env(SKEW_CORNER)

# Read one corner only, so that every delay is that corner's.
if {![info exists tech(lib,$corner)]} {
  error "skew: the technology file has no $corner Liberty"
}
define_corners $corner
read_liberty -corner $corner $tech(lib,$corner)
foreach macro $block(macros) {
  read_liberty -corner $corner [macro_view $macro $corner]
}
puts "skew: reading $::env(SKEW_DB)"
read_db $::env(SKEW_DB)
set_parasitics $corner

# read or estimate the parasitics
switch $::env(SKEW_PARASITICS) {
  spef {
    # Sign-off writes '*DIVIDER |' when instance names hold a slash, so the
    # reader must take the file's own divider to find the pins.
    set stream [open $::env(SKEW_SPEF)]
    set divider /
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
        break
      }
    }
    close $stream
    puts "skew: reading $::env(SKEW_SPEF)"
    sta::set_path_divider $divider
    read_spef $::env(SKEW_SPEF)
    sta::set_path_divider /
  }
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    error "skew: unknown SKEW_PARASITICS $::env(SKEW_PARASITICS)"
  }
}

# Read the functional constraints with the tree built.
set ::clock_tree_built 1
read_sdc $block(sdc_func)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# count the loaded nets without parasitics
set annotation [file rootname $::env(SKEW_OUT)].annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set section ""
set unannotated {}
foreach line [split [read $stream] \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
close $stream
if {$section ne "partial"} {
  error "skew: cannot read the annotation report $annotation"
}
set loaded 0
set missing 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getName /]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] == 0 || $loads == 0} continue
  incr loaded
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      incr missing
      break
    }
  }
}
puts "skew: $loaded loaded nets, $missing without parasitics, $partial partly without"

# Return the edge that clocks a register pin, or nothing for a clock gate,
# whose output is a clock itself.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Return {clock seconds} for the early or late arrival of an edge at a
# vertex, less the clock's own edge time.
proc edge_arrivals {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {[dict exists $found $clock]} {
      set time [tcl::mathfunc::$side $time [dict get $found $clock]]
    }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

# List every sink pin with its latency, midway between the early and late
# arrival so that the source latency range and derates cancel.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
sta::worst_slack_cmd max
set out [open $::env(SKEW_OUT) w]
puts $out "clock\tpin\tkind\tlatency_ns\tslew_ns"
set written 0
set gates 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    incr gates
    continue
  }
  set early [edge_arrivals $vertex $edge min]
  set late [edge_arrivals $vertex $edge max]
  set kind [expr {[[[$pin instance] cell] name] in $macros ? "sram" : "register"}]
  set slew [get_property $pin slew_max]
  dict for {clock time} $late {
    if {![dict exists $early $clock]} {
      error "skew: [get_full_name $pin] has no early arrival of $clock"
    }
    set latency [expr {([dict get $early $clock] + $time) / 2}]
    puts $out [format "%s\t%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] $kind \
      [sta::time_sta_ui $latency] $slew]
    incr written
  }
}
close $out
puts "skew: $written clock pins, $gates clock gates left out"
puts "skew: wrote $::env(SKEW_OUT)"
