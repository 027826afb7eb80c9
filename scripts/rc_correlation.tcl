# trg wire delays for RC correlation

# The RC_* variables come from scripts/rc_correlation.py.
source $::env(FLOW_LIB)/common.tcl
set_thread_count $::env(RC_THREADS)

# Read the slow corner only, so that each wire delay is that corner's.
define_corners slow
read_liberty -corner slow $tech(lib,slow)
foreach macro $block(macros) {
  read_liberty -corner slow [macro_view $macro slow]
}
puts "rc: reading $::env(RC_DB)"
read_db $::env(RC_DB)
read_flow_constraints
set_parasitics slow
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]

# parasitics
switch $::env(RC_PARASITICS) {
  global_routing {
    if {![grt::have_routes]} {
      error "rc: $::env(RC_DB) has no global routes"
    }
    # Also write the estimate as SPEF, for the breakdown of the error by
    # length and capacitance.
    estimate_parasitics -global_routing -spef_file [file rootname $::env(RC_OUT)].spef
  }
  spef {
    puts "rc: reading $::env(RC_SPEF)"
    read_spef $::env(RC_SPEF)
  }
  extract {
    # Extract with the kit's rules, then read the result back into the timer.
    set spef [file rootname $::env(RC_OUT)].spef
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $tech(kit)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
  default {
    error "rc: unknown RC_PARASITICS $::env(RC_PARASITICS)"
  }
}

# global-route length of every net
set lengths_file [file rootname $::env(RC_OUT)].lengths
file delete -force $lengths_file
if {[grt::have_routes]} {
  report_wire_length -net * -global_route -file $lengths_file
  puts "rc: wrote $lengths_file"
}

# detailed-route length of every net that has wires, from the router's own
# report, because dbWire getLength returns an unwrapped uint64_t pointer in
# Tcl rather than a number
set routed_lengths [dict create]
set has_wires 0
foreach net [$top getNets] {
  if {[$net getWire] ne "NULL"} {
    set has_wires 1
    break
  }
}
if {$has_wires} {
  set routed_file [file rootname $::env(RC_OUT)].routed
  file delete -force $routed_file
  report_wire_length -net * -detailed_route -file $routed_file
  set f [open $routed_file]
  foreach line [split [read $f] "\n"] {
    if {[regexp {^drt:\s+(\S+)\s+([-0-9.eE+]+)\s} $line -> name length]} {
      dict set routed_lengths $name $length
    }
  }
  close $f
  puts "rc: read [dict size $routed_lengths] detailed-route lengths from $routed_file"
  if {[dict size $routed_lengths] == 0} {
    error "rc: no detailed-route length read from $routed_file"
  }
}

# wire delay from the driver to each load, the worse of rise and fall
set out [open $::env(RC_OUT) w]
puts $out "net\tload\tdelay_ps\trouted_um"
set nets 0
set edges 0
foreach net [$top getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName /]]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $port
    } else {
      lappend loads $port
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set routed 0.0
  if {[$net getWire] ne "NULL"} {
    if {![dict exists $routed_lengths [$net getName]]} {
      error "rc: no detailed-route length for [$net getName]"
    }
    set routed [dict get $routed_lengths [$net getName]]
  }
  foreach load $loads {
    if {$load eq ""} {
      continue
    }
    foreach edge [get_timing_edges -from $driver -to $load] {
      set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      puts $out [format "%s\t%s\t%.4f\t%.2f" [$net getName] [get_full_name $load] [expr {$delay * 1000.0}] $routed]
      incr edges
    }
  }
  incr nets
}
close $out
puts "rc: $nets nets, $edges wire edges written to $::env(RC_OUT)"
