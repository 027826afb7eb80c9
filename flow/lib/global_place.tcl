# Global placement stage
source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl

# Leave the flow's transition limit out of timing-driven placement, whose
# net weights it would change.
load_stage $build/2_floorplan.odb 0

# Place with nominal wire capacitance at the slow corner, because with the
# flow's scaling the timing-driven placement diverged (GPL-0305).
set slow_scale $flow(wire_cap_scale,slow)
set flow(wire_cap_scale,slow) 1.0
set_parasitics
global_placement -timing_driven -density $block(place_density)
set flow(wire_cap_scale,slow) $slow_scale
set_parasitics

# Gather the registers of each clock gate into a block around their median
# point, two columns for a byte and about square for more, and put the gate
# beside them. Timing-driven placement spreads such a group towards its
# readers, and a gated clock net of several hundred microns grew most from
# the clock tree to the routed database. Registers held at their pins stay.
set top [ord::get_db_block]
set row_height [[[lindex [$top getRows] 0] getSite] getHeight]
set gathered 0
foreach gate [$top getInsts] {
  if {[[$gate getMaster] getName] ni $tech(clock_gates)} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] < 2} continue
  if {[llength [lsearch -all -exact [lmap inst $registers {$inst getPlacementStatus}] FIRM]] > 0} continue
  set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  set width [[[lindex $registers 0] getMaster] getWidth]
  set columns [expr {max(2, round(sqrt([llength $registers] * $row_height / double($width))))}]
  set rows [expr {([llength $registers] + $columns - 1) / $columns}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [expr {$x + ($column - $columns / 2) * $width}] [expr {$y + ($row - $rows / 2) * $row_height}]
    incr index
  }
  $gate setLocation [expr {$x - ($columns / 2) * $width - [[$gate getMaster] getWidth]}] $y
  incr gathered
}
puts "place: $gathered clock gates with their registers gathered"

# Release the registers held at their pins. Spare cells stay fixed.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place: released $released registers held at their pins"

# Legalize now, so that the chains follow the final rows and CI judges
# legal places.
detailed_placement

# stitch the chains by location
scan_stitch $block(scan_chains) $block(first_stage_ports)

# connect the supply pins of the cells added since the floorplan
global_connect

estimate_parasitics -placement
report_stage_timing 3_1_global_place
save_stage 3_1_global_place
