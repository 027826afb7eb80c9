# Global placement stage
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl

# Leave the flow's transition limit out of timing-driven placement, whose
# net weights it would change. It was judged from placement repair on.
load_stage $build/2_floorplan.odb 0

# Place with nominal wire capacitance at the slow corner, because with the
# slow-corner scaling the timing-driven placement diverged in the east
# capture strip (GPL-0305, run 11). Repair after placement uses the scaling.
set slow_scale $flow(wire_cap_scale,slow)
set flow(wire_cap_scale,slow) 1.0
set_parasitics
global_placement -timing_driven -density $block(place_density)
set flow(wire_cap_scale,slow) $slow_scale
set_parasitics

# Release the registers that the floorplan held at their pins.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place: released $released registers held at their pins"

# Legalize, so that the chains follow the final rows and CI judges legal
# places.
detailed_placement

# Stitch the chains by location now that the flops have places.
scan_stitch $block(scan_chains) $block(first_stage_ports)

# connect the supply pins of the cells added since the floorplan
global_connect

estimate_parasitics -placement
report_stage_timing 3_1_global_place
save_stage 3_1_global_place
