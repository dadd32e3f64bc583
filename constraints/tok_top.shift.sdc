# tok_top, mode shift (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clk and pclk crossings
# The two shift clocks stay asynchronous, and no chain crosses between them; the
# bridge's crossings keep their functional bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# Same bridge, towards clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# A synchronizer has no hold relation to the foreign clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same reason, towards clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# mode
# Shift mode: clamps and tile clock gates open, tok_pwr_req held high.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The text SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# ports by clock, 40% of the shift period each way
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast* s_axis_tvalid* m_desc_ready* txt_ren* txt_raddr*}]
set core_outputs [get_ports {s_axis_tready* m_desc_data* m_desc_keep* m_desc_valid* txt_rvalid* txt_rdata*}]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set bus_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan port 60 is the pclk chain, the rest are on clk.
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] eq "scan_in\[60\]"} {
    lappend bus_inputs $port
  } else {
    lappend core_inputs $port
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] eq "scan_out\[60\]"} {
    lappend bus_outputs $port
  } else {
    lappend core_outputs $port
  }
}

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$bus -max 4000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 4000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# resets and supply control
# rst_n, presetn and tok_pwr_good stay asynchronous in shift mode, bounded at
# 40% of the shift period like every other port.
set asynchronous_inputs [get_ports {rst_n presetn tok_pwr_good}]
set_max_delay -ignore_clock_latency 4000 -from $asynchronous_inputs
# Same inputs, no hold relation to any clock.
set_false_path -hold -from $asynchronous_inputs
# tok_pwr_req is held high by test_mode, so it is a constant in this mode and
# takes no bound.
