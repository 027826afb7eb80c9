# Parasitic extraction
source $::env(FLOW_LIB)/common.tcl

set ::clock_tree_built 1
read_libraries
puts "flow: reading $build/$::env(EXTRACT_STAGE).odb"
read_db $build/$::env(EXTRACT_STAGE).odb

# Extract each corner with the kit's OpenRCX pattern rules, whose wire
# capacitance is close to the kit's per-layer fit behind the flow's
# estimates (about 0.16 against 0.17 fF/um). The kit's .magic.rules files
# gave 3.4 times as much on the routed database of run 09 (3588 pF against
# 1056 pF over 49,256 nets) and a setup WNS of -18.9 ns after +0.111 ns at
# global routing, so they are not used. The kit has one pattern file, so
# each corner's capacitance is scaled as sign-off scales it (the loads of run
# 09's worst path read 1.11 to 1.12 times the flow's at the slow corner),
# and the ECO stage repairs against the same figures. Nothing is written
# back, because extraction drops the router's patches from the database.
# One corner is extracted in each session, because a second extraction in
# the same session took the first corner's scaling into its own.
set corner $::env(EXTRACT_CORNER)
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $tech(kit)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor [dict get $capacitance_scale $corner] -gndc_factor [dict get $capacitance_scale $corner]
write_spef $::env(EXTRACT_OUT)_$corner.spef
puts "extract: wrote $::env(EXTRACT_OUT)_$corner.spef with the kit's pattern rules"

# timing on the extracted parasitics, once both corners are written
if {![file exists $::env(EXTRACT_OUT)_slow.spef] || ![file exists $::env(EXTRACT_OUT)_fast.spef]} {
  exit
}
apply_stage_settings 1 $::env(EXTRACT_OUT)
report_stage_timing $::env(EXTRACT_STAGE)_extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/$::env(EXTRACT_STAGE)_extracted_electrical.rpt
