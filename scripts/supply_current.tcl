# trg supply current at one corner

source [file join [file dirname [info script]] power_design.tcl]

# total power, in W
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power: %s total %.6e W" $corner $total]
