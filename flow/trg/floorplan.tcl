# trg floorplan

# Project the outline from the cells without ABC's buffers, 14.5 um2 for
# each flop that becomes a scan flop, 18% for the clock tree and repairs,
# and the SRAMs, at 50% in a rectangle 1.6 times as wide as tall.
set projected_cells [expr {($synth(area_without_buffers_um2) + 14.5 * $synth(flops)) * 1.18}]
set projected_core [expr {($projected_cells + $synth(macro_area_um2)) / 0.5}]
set projected_height [expr {sqrt($projected_core / 1.6)}]
puts [format "floorplan: projected cells %.0f um2, macros %.0f um2, core %.0f x %.0f um" \
  $projected_cells $synth(macro_area_um2) [expr {1.6 * $projected_height}] $projected_height]

# Keep the outline frozen at RTL freeze, 4586 sites by 364 rows.
set core_width 2201.28
set core_height 1375.92

# Keep 8 sites and one row between core and die edge, so that the rows start
# on the 0.48 by 0.42 um tracks of Metal1 to Metal5.
set margin_x 3.84
set margin_y 3.78
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
lassign $core core_x1 core_y1 core_x2 core_y2
initialize_floorplan -site $tech(site) -core_area $core \
  -die_area [list 0 0 [expr {$core_x2 + $margin_x}] [expr {$core_y2 + $margin_y}]]
make_kit_tracks
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, projected utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($projected_cells + $synth(macro_area_um2)) / ($core_width * $core_height)}]]

# SRAM rows
set block(lane_pattern) {lane\\?\[(\d+)\\?\]}
set srams [instances_of [lindex $block(macros) 0]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set halo 10.0

# Leave 150 um between the rows, where the eight reply lanes fill about half
# of the channel between the keep-outs.
set channel 150.0
set gap [expr {($core_width - 4 * $sram_width) / 3}]
set row_a_y [expr {$core_y2 - $sram_height}]
set row_b_y [expr {$row_a_y - $channel - $sram_height}]
puts [format "floorplan: column gaps %.1f um, channel %.1f um" $gap $channel]

# Row A is flush with the north edge with its pins facing south, row B is
# mirrored with its pins facing north. Column c holds lanes 2c and 2c+1.
foreach sram $srams {
  set lane [lane_of $sram]
  if {$lane < 0} {
    error "floorplan: no lane in the name of [$sram getName]"
  }
  set column [expr {$lane / 2}]
  set x [expr {$core_x1 + [snap [expr {$column * ($sram_width + $gap)}] $tech(site_width)]}]
  if {$lane % 2 == 0} {
    place_macro_corner $sram $x $row_a_y R0
  } else {
    place_macro_corner $sram $x $row_b_y MX
  }
  set column_x($column) $x
}

# Cut the rows under the macros and their keep-out.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Put the receive and transmit pins 3.84 um (8 tracks) apart, which fits the
# 30 transmit pins of an outer gap between row A's keep-outs. Each lane's
# receive pins are centred on its eighth of the south edge, lane 0 west.
set eighth [expr {$core_width / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
  set rx_ports [lrange [ports_matching rx_symbol*] [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  set rx_centre($lane) [expr {$core_x1 + ($lane + 0.5) * $eighth}]
  place_port_row $rx_ports south $rx_centre($lane) 3.84 {Metal2 Metal4}
}

# Put the AXI, clock, reset and test pins 1.44 um (3 tracks) apart, the
# widest track pitch at which they fit between lanes 3 and 4.
set centre_ports [concat [ports_matching scan_in*] [ports_matching scan_out*] test_mode scan_en \
  core_rst_n axi_rst_n trace_rst_n core_clk axi_clk [ports_matching s_axi_*]]
lassign [place_port_row $centre_ports south [expr {($core_x1 + $core_x2) / 2}] 1.44 {Metal2 Metal4}] west east
if {$west < $rx_centre(3) + 20 || $east > $rx_centre(4) - 20} {
  error "floorplan: the south centre ports overlap the receive lanes"
}

# transmit lanes on the north edge above the column gaps
set gap_lanes {{0 1 2} {3 4} {5 6 7}}
for {set index 0} {$index < 3} {incr index} {
  set tx_ports {}
  foreach lane [lindex $gap_lanes $index] {
    lappend tx_ports {*}[lrange [ports_matching tx_symbol*] [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  }
  set gap_x1($index) [expr {$column_x($index) + $sram_width + $halo}]
  set gap_x2($index) [expr {$column_x([expr {$index + 1}]) - $halo}]
  place_port_row $tx_ports north [expr {($gap_x1($index) + $gap_x2($index)) / 2}] 3.84 {Metal2 Metal4}
}

# Spread the capture bus over a band below row B's keep-out, because the
# outer columns of row B are flush with the west and east edges. The band is
# 340 um, so that stage 1, about 10,000 um2 with its port buffers, takes
# about 60% of a 50 um strip, and a pitch of 2.52 um (6 tracks) spreads the
# 130 west pins over 325 um of it.
set band_top [expr {$row_b_y - $halo - 20.0}]
set band_bottom [expr {$band_top - 340.0}]
set band_centre [expr {($band_top + $band_bottom) / 2}]
set cap_in_ports [concat [lrange [ports_matching cap_in_data*] 0 63] trace_clk \
  [lrange [ports_matching cap_in_data*] 64 end] cap_in_valid]
place_port_row $cap_in_ports west $band_centre 2.52 {Metal3 Metal5}
place_port_row [concat [ports_matching cap_out_data*] cap_out_valid] east $band_centre 2.52 {Metal3 Metal5}
puts [format "floorplan: capture pins from %.1f to %.1f um (%.0f%% to %.0f%% of the core height)" \
  $band_bottom $band_top [expr {100 * ($band_bottom - $core_y1) / $core_height}] \
  [expr {100 * ($band_top - $core_y1) / $core_height}]]

# Keep each capture stage in a strip 50 um deep at its edge, so that its
# port paths stay short.
set stage1 {}
foreach port [ports_matching cap_in_*] {
  lappend stage1 {*}[port_flops $port]
}
set stage2 {}
foreach port [ports_matching cap_out_*] {
  lappend stage2 {*}[port_flops $port]
}
create_guide capture_stage1 EXCLUSIVE [list $core_x1 $band_bottom [expr {$core_x1 + 50}] $band_top] $stage1
create_guide capture_stage2 EXCLUSIVE [list [expr {$core_x2 - 50}] $band_bottom $core_x2 $band_top] $stage2

# Hold the receive port registers just above their pins.
for {set lane 0} {$lane < 8} {incr lane} {
  set rx_ports [lrange [ports_matching rx_symbol*] [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  hold_at_pins [registers_by_port $rx_ports] $core_y1 1 $core_x1 $core_x2
}

# Hold the transmit port registers in row A's gaps below their pins.
for {set index 0} {$index < 3} {incr index} {
  set tx_ports {}
  foreach lane [lindex $gap_lanes $index] {
    lappend tx_ports {*}[lrange [ports_matching tx_symbol*] [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  }
  hold_at_pins [registers_by_port $tx_ports] $core_y2 -1 $gap_x1($index) $gap_x2($index)
}

# Hold the AXI port registers and the synchronizers' first stages at the
# south centre.
set centre_registers [registers_by_port [concat core_rst_n axi_rst_n trace_rst_n [ports_matching s_axi_*]]]
hold_at_pins $centre_registers $core_y1 1 $core_x1 $core_x2

# Hold each SRAM's two read registers at its data pins in the channel, so
# that the streamer, CRC and encoder follow them there. Slot lengths and
# AXI bank staging have no such anchor and stay in the main region.
foreach sram $srams {
  set x1 [microns [[$sram getBBox] xMin]]
  set x2 [expr {$x1 + $sram_width}]
  set registers [macro_output_registers $sram A_DOUT*]
  if {[lane_of $sram] % 2 == 0} {
    hold_at_pins $registers [expr {$row_a_y - $halo}] -1 $x1 $x2
  } else {
    hold_at_pins $registers [expr {$row_b_y + $sram_height + $halo}] 1 $x1 $x2
  }
}

# Replace the flops before the grid is built.
scan_insert_flops scan_en

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Size the grid for 45 mW at 1.2 V, about 38 mA a rail: 30 mW of logic and
# clock and 11 mW for eight SRAMs each read every fourth cycle (47.6 uW/MHz).
# TopMetal1 pairs of 2.2 um at a 100 um pitch carry under 2 mA each against
# 33 mA, and a Metal1 rail between two stacks carries a few uA against its
# 0.44 mA, so the block's own static drop stays near 1 mV.
define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 100.0 -offset 20.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross every SRAM's Metal4 supply pins with Metal5 straps. A 20 um pitch
# puts two VDD straps over the 39 um periphery band of VDD! pins.
define_pdn_grid -name sram_grid -macro -cells [lindex $block(macros) 0] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# Spare clusters for metal-only ECOs. A staggered lattice covers the main
# region, the channel and each gap between SRAM columns, so that every row
# lies within 100 um of a cluster. A row of extra clusters runs through the
# band where the sequencer's conditions, counters and timers and the
# register file's decode meet (placement trial: their registers lie at
# 560 to 840 um). The capture strips hold only pass-through registers and
# are left out.
set main_y2 [expr {$row_b_y - $halo}]
set channel_y1 [expr {$row_b_y + $sram_height + $halo}]
set channel_y2 [expr {$row_a_y - $halo}]
set block(spare_radius) 100.0
set block(spare_sample_step) 5.0
set block(spare_boxes) [list \
  [list main [list $core_x1 $core_y1 $core_x2 $main_y2] 100.0] \
  [list sequencer [list [expr {$core_x1 + 300}] [expr {$core_y1 + 630}] [expr {$core_x1 + 1800}] [expr {$core_y1 + 770}]] 100.0] \
  [list channel [list $core_x1 $channel_y1 $core_x2 $channel_y2] 100.0]]
for {set index 0} {$index < 3} {incr index} {
  lappend block(spare_boxes) [list gap_a$index [list $gap_x1($index) $channel_y2 $gap_x2($index) $core_y2] 100.0]
  lappend block(spare_boxes) [list gap_b$index [list $gap_x1($index) $main_y2 $gap_x2($index) $channel_y1] 100.0]
}
set block(spare_excluded) [list \
  [list $core_x1 $band_bottom [expr {$core_x1 + 50}] $band_top] \
  [list [expr {$core_x2 - 50}] $band_bottom $core_x2 $band_top]]

# Each cluster holds eight gates, a diode and a scan flop on two rows, with
# two ties of at most 8 loads each, the kit's fanout limit.
set block(spare_layout) {
  {{nand2 sg13g2_nand2_1} {nor2 sg13g2_nor2_1} {tie0 sg13g2_tielo} {inv sg13g2_inv_1}
   {xnor2 sg13g2_xnor2_1} {buf sg13g2_buf_8} {diode sg13g2_antennanp}}
  {{aoi21 sg13g2_a21oi_1} {mux2 sg13g2_mux2_1} {tie1 sg13g2_tielo} {delay sg13g2_dlygate4sd3_1}
   {flop sg13g2_sdfrbpq_1}}
}
set block(spare_ties) {
  tie0 {{nand2 A} {nand2 B} {nor2 A} {nor2 B} {inv A} {xnor2 A} {xnor2 B} {buf A}}
  tie1 {{aoi21 A1} {aoi21 A2} {aoi21 B1} {mux2 A0} {mux2 A1} {mux2 S} {delay A} {flop D}}
}
set block(spare_flop) flop
set block(spare_flop_nets) {CLK core_clk SCE scan_en}
set block(spare_reset_pin) RESET_B
