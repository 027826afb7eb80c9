# Floorplan stage
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/layout.tcl
source $::env(FLOW_LIB)/scan.tcl

# read the netlist
read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $block(top)
read_flow_constraints
set_parasitics
set_cell_limits

# Remove the buffers that ABC added, so that repair sizes the nets afresh.
remove_buffers

# block floorplan, scan flops and power grid
source $build/1_synth_cells.tcl
source flow/$block(top)/floorplan.tcl

# give each tie load its own tie cell
foreach tie [list $tech(tie_high) $tech(tie_low)] {
  repair_tie_fanout -separation 5 [join $tie /]
}

# spare cells
if {[info exists block(spare_boxes)]} {
  source $::env(FLOW_LIB)/spares.tcl
  place_spares
}

save_stage 2_floorplan
