# trg clock tree
source $::env(FLOW_LIB)/clock_split.tcl

# setup margin of the repair after the tree
set block(tree_setup_margin) 0.6

# Move each clock gate with a single register next to it, because the tree
# builder skips a net with one sink (CTS-0041), and in run 09 such gates
# drove their register from up to 776 um away. The enable of a gate comes
# from two flops and has the cycle to travel. The legalization after the
# tree puts the gates into rows.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $tech(clock_gates)} continue
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
  }
  if {[llength $sinks] != 1} continue
  lassign [[lindex $sinks 0] getLocation] x y
  $inst setLocation [expr {$x + [[[lindex $sinks 0] getMaster] getWidth]}] $y
  incr moved_gates
}
puts "clock: $moved_gates clock gates with one register moved next to it"

# Keep leaves and clusters to eight sinks, because the kit's fanout limit of
# 8 binds the tree as well. The tree builder puts the clock gates with the
# SRAMs on its macro tree, so the limit is given for both kinds of sink. The
# SRAM clocks stay on the macro tree, which reaches them within 0.25 ns of
# the registers' mean. The tree's nets get no wider spacing, because the
# root net of every gated register group then took double space in the
# register file's dense area, and global routing stopped on one of them with
# a heap underflow (GRT-0183). Buffers go every 100 um. On the same
# placement, 200 um lowered the mean latency from 2.45 to 2.07 ns at the
# slow corner for the same slack at global routing (+0.256 against +0.251
# ns), but it left the gated branches with longer leaf nets: 646 of them
# needed the split below, against 182 at 100 um on run 18's placement.
clock_tree_synthesis -root_buf [lindex $tech(cts_root_buffer) 0] -buf_list $tech(cts_buffers) \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

# Take out the root buffer that the tree builder puts behind a clock gate
# when no more than eight loads hang below it and the gate can drive them
# itself. A gate sits at the centre of its registers, and most byte groups
# of the condition masks spread over more than 300 um, so the gates and
# their roots met in the middle of the core: in the 50 um square at
# (1250, 450) um, clock gates and tree buffers took 86% of the area after
# the tree, and the detailed router spent most of its time there. Taking
# out the 370 roots brought the densest square there from 99% to 93% of
# cell area (run 09), but gates then drove up to 776 um of wire, and
# sign-off read clock slews up to 1.26 ns against 0.15 ns. The kit's gate
# reaches 0.15 ns at the typical corner with about 35 fF, so a root goes
# only where the merged net, its wire read without the flow's slow-corner
# scaling, stays within 30 fF.
set gate_load_limit 30e-15
estimate_parasitics -placement
set slow_scene [sta::find_scene slow]
proc wire_load {net scene scale} {
  return [expr {[[sta::find_net [$net getName]] wire_capacitance $scene max] / $scale}]
}
proc pin_load {net scene} {
  return [[sta::find_net [$net getName]] pin_capacitance $scene max]
}
set gate_roots {}
set kept_roots 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $tech(clock_gates)} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} continue
  set root [lindex $loads 0]
  if {[[$root getMaster] getName] ni [concat $tech(cts_root_buffer) $tech(cts_buffers)]} continue
  set leaves 0
  set out [$root getFirstOutput]
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr leaves }
  }
  if {$leaves > 8} continue
  set scale $flow(wire_cap_scale,slow)
  set merged [expr {[wire_load $net $slow_scene $scale] + [wire_load [$out getNet] $slow_scene $scale]
                    + [pin_load [$out getNet] $slow_scene]}]
  if {$merged <= $gate_load_limit} {
    lappend gate_roots [$root getName]
  } else {
    incr kept_roots
  }
}
puts "clock: [llength $gate_roots] root buffers behind clock gates taken out, $kept_roots kept for their load"
if {[llength $gate_roots] > 0} {
  # by object, since the names hold brackets that get_cells reads as patterns
  set root_insts {}
  foreach name $gate_roots {
    lappend root_insts [sta::find_instance $name]
  }
  rsz::remove_buffers_cmd $root_insts
}

# Split each clock leaf net whose far registers see a slow clock edge into
# local groups with a buffer each, because the flops of one condition-mask
# byte follow their loads across the core. In run 19 such leaf nets spanned
# up to 1 mm, and sign-off read 263 ps of clock slew at the typical corner
# against 150 ps.
set split_slew 0.15
set split_span 100.0
set split_cell [lindex $tech(cts_buffers) 1]
set tree_cells [concat $tech(cts_buffers) $tech(cts_root_buffer) $tech(clock_gates)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $tree_cells} continue
  set sinks [clock_leaf_sinks $inst $tree_cells]
  if {[llength $sinks] > 1 && [clock_sinks_slew $sinks] > $split_slew} {
    lappend leaf_nets [list $inst $sinks]
  }
}
set split_buffers 0
foreach leaf $leaf_nets {
  lassign $leaf driver sinks
  incr split_buffers [split_clock_leaf $driver $sinks $split_span $split_cell clock_split $split_buffers]
}
puts "clock: [llength $leaf_nets] clock leaf nets over $split_slew ns split by $split_buffers $split_cell"

# Move the driver of each clock gate's enable next to the gate, because the
# tree builder moves a gate to the middle of its registers, and the enable
# then crossed the crowded middle of the core (run 12: 0.63 pF on one
# sg13g2_nor2_1 at global routing). The flops in front of the driver have
# the whole cycle. The legalization after the tree puts the drivers into
# rows.
set moved_enables 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $tech(clock_gates)} continue
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL" || [$net getITermCount] != 2} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm CLK] ne "NULL"} continue
  lassign [$inst getLocation] x y
  $driver setLocation [expr {$x - [[$driver getMaster] getWidth]}] $y
  incr moved_enables
}
puts "clock: $moved_enables enable drivers moved next to their clock gates"

# Delay axi_clk by a chain of tree buffers at its pin until its mean latency
# meets that of core_clk, because the paths between the two are timed as
# synchronous. Tree buffers track the core tree across corners.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_port [[ord::get_db_block] findBTerm axi_clk]
set axi_pin [lindex [[lindex [$axi_port getBPins] 0] getBoxes] 0]
set axi_x [expr {([$axi_pin xMin] + [$axi_pin xMax]) / 2000.0}]
set axi_y [expr {[$axi_pin yMax] / 1000.0 + 10.0}]
set chain_cell [lindex $tech(cts_buffers) 1]
set core_latency [mean_clock_arrival core_clk slow]
set axi_latency [mean_clock_arrival axi_clk slow]
set stage 0
set step 0.1
while {$core_latency - $axi_latency > $step / 2 && $stage < 40} {
  insert_buffer -net [get_nets [[$axi_port getNet] getName]] -buffer_cell $chain_cell \
    -location [list $axi_x [expr {$axi_y + 4 * $stage}]] \
    -buffer_name axi_clk_delay_$stage -net_name axi_clk_delay
  estimate_parasitics -placement
  set latency [mean_clock_arrival axi_clk slow]
  set step [expr {$latency - $axi_latency}]
  set axi_latency $latency
  incr stage
}
puts [format "clock: axi_clk delayed by %d %s, mean latency %.3f ns against %.3f ns of core_clk (slow), %.3f against %.3f (fast)" \
  $stage $chain_cell $axi_latency $core_latency [mean_clock_arrival axi_clk fast] [mean_clock_arrival core_clk fast]]
