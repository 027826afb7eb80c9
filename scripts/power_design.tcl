# trg design for power at one corner

source $::env(TECH_FILE)
source $::env(FLOW_LIB)/kit.tcl
source $::env(SETUP_FILE)
set_thread_count 1
set corner $::env(POWER_CORNER)

# design at the corner
read_liberty $tech(lib,$corner)
foreach macro $block(macros) {
  read_liberty [macro_view $macro $corner]
}
read_db $::env(POWER_ODB)
read_sdc $block(sdc_func)
set_propagated_clock [all_clocks]
puts "power: reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)

# switching activity of the sustained workload
puts "power: reading $::env(POWER_ACTIVITY)"
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
