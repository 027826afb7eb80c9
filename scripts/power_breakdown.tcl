# trg power by instance and pin

source [file join [file dirname [info script]] power_design.tcl]
set out $::env(POWER_OUT)
set scene [sta::cmd_scene]

# Print each pin's internal power while OpenSTA finds the instance powers.
# Its instance power does not split a register's internal power by pin, so
# the clock pin's share is read from these lines: the Liberty energy of the
# clock pin at its slew, times its `when` duty and the annotated toggle rate,
# which is the same term that the instance's total holds.
puts "power: pin lines begin"
sta::set_debug power 2
set total [sta::design_power $scene]
sta::set_debug power 0
puts "power: pin lines end"
puts [format "power: %s total %.6e W" $corner [lindex $total 3]]

# registers as the timer sees them
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# instance powers, clock reach and setup slack
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tregister\tclock_output\tclock_input\tslack_ns\tx_um\ty_um"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set clock_output 0
  set clock_input 0
  set slack ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set clocked [expr {[llength [get_property $pin clocks]] > 0}]
    if {[get_property $pin direction] eq "output"} {
      set clock_output [expr {$clock_output || $clocked}]
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    } else {
      set clock_input [expr {$clock_input || $clocked}]
    }
  }
  set location [[sta::sta_to_db_inst $inst] getLocation]
  puts $table [join [list $name $cell $internal $switching $leakage [dict exists $registers $name] \
    $clock_output $clock_input $slack [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}]] \t]
}
close $table
puts "power: wrote $out/instances.tsv"

# clock sources among the ports
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

# nets: driver, loads, capacitance and activity
set table [open $out/nets.tsv w]
puts $table "net\tdriver\tloads\tclock\tdensity\tduty\twire_f\tpin_f"
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} continue
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      lassign [get_property $pin activity] density duty
      set clocked [expr {[llength [get_property $pin clocks]] > 0}]
    } else {
      lappend loads [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set driver $name
      lassign $::so::activity([string map {\\ {}} $name]) density duty
      set clocked [dict exists $clock_ports $name]
    } else {
      lappend loads $name
    }
  }
  if {$driver eq ""} continue
  puts $table [join [list [get_full_name $net] $driver [join $loads " "] $clocked $density $duty \
    [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] \t]
}
close $table
puts "power: wrote $out/nets.tsv"
