# Synthesis
yosys -import

source $::env(TECH_FILE)
source $::env(FLOW_LIB)/kit.tcl
source $::env(SETUP_FILE)

# print the flow library's version
set handle [open $::env(FLOW_LIB)/VERSION]
puts "flow: library [string trim [read $handle]]"
close $handle

set out $::env(BUILD_DIR)
set slow_lib $tech(lib,slow)
set dont_use {}
foreach cell $tech(synth_dont_use) {
  lappend dont_use -dont_use $cell
}

# read the cells and macros as black boxes
read_liberty -lib $slow_lib
foreach macro $block(macros) {
  read_liberty -lib [macro_view $macro slow]
}

# elaborate
read_slang -D SYNTHESIS --top $block(top) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $block(top)

# generic synthesis, flat
synth -flatten -top $block(top) -run :fine
synth -top $block(top) -run fine:check -noabc
opt -purge

# Keep the RTL register names on the flops, one bit a cell. Tcl's own
# rename hides the Yosys command of that name.
splitnets
yosys rename -wire t:*DFF*

# map flops
dfflibmap -liberty $slow_lib {*}$dont_use
opt

# Map for delay with the area script's mapper, because the default script
# gives slower logic on this kit.
setundef -zero
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell [lindex $tech(driver) 0]\nset_load $tech(output_load_ff)"
close $handle
abc -script $abc_script -liberty $slow_lib {*}$dont_use -constr $constr

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf {*}$tech(min_buffer)
opt_clean -purge
check -assert -mapped

# count cells with and without the buffers that ABC added
set lib_args [list -liberty $slow_lib]
foreach macro $block(macros) {
  lappend lib_args -liberty [macro_view $macro slow]
}
tee -o $out/1_synth_stat.txt stat {*}$lib_args
set all_stat [tee -q -s result.string stat {*}$lib_args]
set logic_cells_selection [list t:* t:sg13g2_buf_* %d]
foreach macro $block(macros) {
  lappend logic_cells_selection t:$macro %d
}
set logic_stat [tee -q -s result.string stat {*}$lib_args {*}$logic_cells_selection]
proc stat_field {text pattern} {
  if {![regexp -line $pattern $text -> value]} {
    error "synthesis: no match for '$pattern' in stat output"
  }
  return $value
}
set cells [stat_field $all_stat {^\s+(\d+)\s+[\d.E+-]+\s+cells$}]
set area [stat_field $all_stat {Chip area for (?:top )?module.*:\s+([\d.]+)}]
set logic_cells [stat_field $logic_stat {^\s+(\d+)\s+[\d.E+-]+\s+cells$}]
set logic_area [stat_field $logic_stat {Chip area for (?:top )?module.*:\s+([\d.]+)}]
set flops [llength [tee -q -s result.string select -list t:sg13g2_df*]]
set macro_count 0
set macro_area 0.0
foreach macro $block(macros) {
  set count [llength [tee -q -s result.string select -list t:$macro]]
  incr macro_count $count
  set macro_stat [tee -q -s result.string stat {*}$lib_args t:$macro]
  set macro_area [expr {$macro_area + [stat_field $macro_stat {Chip area for (?:top )?module.*:\s+([\d.]+)}]}]
}
set handle [open $out/1_synth_cells.tcl w]
puts $handle "set synth(cells) $cells"
puts $handle "set synth(area_um2) $area"
puts $handle "set synth(cells_without_buffers) $logic_cells"
puts $handle "set synth(area_without_buffers_um2) $logic_area"
puts $handle "set synth(flops) $flops"
puts $handle "set synth(macros) $macro_count"
puts $handle "set synth(macro_area_um2) $macro_area"
close $handle
puts "synthesis: $cells cells, $logic_cells without buffers or macros, $flops flops, $macro_count macros"
puts [format "synthesis: cell area %.0f um2 without buffers or macros, macro area %.0f um2" $logic_area $macro_area]

# write the netlist
write_verilog -noexpr -nohex -nodec $out/1_synth.v
