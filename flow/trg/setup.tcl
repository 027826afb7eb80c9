# trg settings

set block(top) trg
set block(macros) {RM_IHPSG13_1P_512x32_c2_bm_bist}
set block(sdc_func) constraints/trg_func.sdc
set block(sdc_shift) constraints/trg_shift.sdc
set block(test_inputs) {test_mode scan_en}
set block(threads) 8

# placement, and the setup margin that the plan asks of it
set block(place_density) 0.50
set block(setup_margin) 0.6

# scan chains by clock port, and the ports that feed synchronizers
set block(scan_chains) {{core_clk 8} {axi_clk 1} {trace_clk 1}}
set block(first_stage_ports) {core_rst_n axi_rst_n trace_rst_n}

# delay cells that each hold repair at global routing may place, in percent
# of the instances
set block(grt_hold_buffer_percent) 0.5
