# trg scan shift mode

# shift clocks, 20 MHz on every clock port
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name axi_clk -period 50.0 [get_ports axi_clk]
create_clock -name trace_clk -period 50.0 [get_ports trace_clk]

# No chain crosses between clocks, so no exception is written between them.

# uncertainty
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the block in shift: test mode bypasses the reset synchronizers and
# scan_en selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set trace_outside [at_mean_arrival trace_clk]

# scan chains 0 to 7 on core_clk, 8 on axi_clk, 9 on trace_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 20.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 20.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$axi_outside -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_outside -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$trace_outside -max 20.0 [get_ports {scan_in[9]}]
set_input_delay {*}$trace_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$trace_outside -max 20.0 [get_ports {scan_out[9]}]
set_output_delay {*}$trace_outside -min 0.0 [get_ports {scan_out[9]}]

# functional ports
set core_inputs [get_ports rx_symbol*]
set core_outputs [get_ports tx_symbol*]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set trace_inputs [get_ports {cap_in_data* cap_in_valid}]
set trace_outputs [get_ports {cap_out_data* cap_out_valid}]
# They arrive at the clock's mean arrival, as in func, so that hold at
# their registers is not judged against the whole insertion delay.
set_input_delay {*}$core_outside 0.0 $core_inputs
set_output_delay {*}$core_outside 0.0 $core_outputs
set_input_delay {*}$axi_outside 0.0 $axi_inputs
set_output_delay {*}$axi_outside 0.0 $axi_outputs
set_input_delay {*}$trace_outside 0.0 $trace_inputs
set_output_delay {*}$trace_outside 0.0 $trace_outputs
# The functional ports carry no data while scan_en is 1, so bound them by
# one shift period instead of a port budget.
set_max_delay 50.0 -from [concat $core_inputs $axi_inputs $trace_inputs]
# functional outputs alike
set_max_delay 50.0 -to [concat $core_outputs $axi_outputs $trace_outputs]

# resets, each with an arrival on its own clock so that its bound applies
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0.0 -clock trace_clk [get_ports trace_rst_n]
# The resets pass the bypassed synchronizers straight to the flops' reset
# pins. They are asynchronous inputs, bounded by one shift period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n trace_rst_n}]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n trace_rst_n}]
