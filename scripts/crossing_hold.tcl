# trg hold on the core_clk and axi_clk crossings

# The CROSSING_* variables come from scripts/crossing_hold.py.
source $::env(FLOW_LIB)/common.tcl
set_thread_count $::env(CROSSING_THREADS)
set corner $::env(CROSSING_CORNER)

# Read one corner only, so that every delay is that corner's.
if {![info exists tech(lib,$corner)]} {
  error "crossing: the technology file has no $corner Liberty"
}
define_corners $corner
read_liberty -corner $corner $tech(lib,$corner)
foreach macro $block(macros) {
  read_liberty -corner $corner [macro_view $macro $corner]
}
puts "crossing: reading $::env(CROSSING_DB)"
read_db $::env(CROSSING_DB)
set_parasitics $corner

# read or estimate the parasitics
switch $::env(CROSSING_PARASITICS) {
  spef {
    # Sign-off writes '*DIVIDER |' when instance names hold a slash, so the
    # reader must take the file's own divider to find the pins.
    set stream [open $::env(CROSSING_SPEF)]
    set divider /
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
        break
      }
    }
    close $stream
    puts "crossing: reading $::env(CROSSING_SPEF)"
    sta::set_path_divider $divider
    read_spef $::env(CROSSING_SPEF)
    sta::set_path_divider /
  }
  extract {
    # require detailed routes
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      error "crossing: $::env(CROSSING_DB) has no detailed routes to extract"
    }

    # Extract with the kit's OpenRCX pattern rules, as the flow does; its
    # .magic.rules files give 3.4 times the wire capacitance (run 09).
    set spef [file rootname $::env(CROSSING_OUT)].spef
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $tech(kit)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    file delete -force $spef
    write_spef $spef
    if {![file exists $spef]} {
      error "crossing: extraction wrote no parasitics"
    }
    puts "crossing: extracted $spef with the kit's pattern rules"
    read_spef $spef
  }
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if {![grt::have_routes]} {
      error "crossing: $::env(CROSSING_DB) has no global routes"
    }
    estimate_parasitics -global_routing
  }
  default {
    error "crossing: unknown CROSSING_PARASITICS $::env(CROSSING_PARASITICS)"
  }
}

# Read the functional constraints with their case analysis, as sign-off
# does. Port budgets then count from the mean arrival of the built tree.
if {$::env(CROSSING_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $block(sdc_func)
if {$::env(CROSSING_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# Check that every loaded net has parasitics. The timer's report also
# lists drivers without loads, which are left out here.
set annotation [file rootname $::env(CROSSING_OUT)].annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set section ""
set unannotated {}
set partial 0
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
  error "crossing: cannot read the annotation report $annotation"
}

# count the loaded nets that have none
set top [ord::get_db_block]
set loaded 0
set missing {}
foreach net [$top getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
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
  if {[llength $drivers] == 0 || $loads == 0} {
    continue
  }
  incr loaded
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      lappend missing [$net getName]
      break
    }
  }
}
puts "crossing: $loaded loaded nets, [llength $missing] without parasitics, $partial partly without"
foreach name [lrange $missing 0 9] {
  puts "crossing: no parasitics on net $name"
}

# list the worst hold path to every endpoint, both directions
set out [open $::env(CROSSING_OUT) w]
puts $out "launch\tcapture\tendpoint\tstartpoint\tslack_ns\tarrival_ns"
foreach {launch capture} $::env(CROSSING_PAIRS) {
  set paths [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
      [get_property $path slack] $arrival]
  }
  puts "crossing: $launch to $capture [llength $paths] paths"
}
close $out
puts "crossing: wrote $::env(CROSSING_OUT)"
