# tok_tile, mode func (ps, fF)

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Functional mode: scan muxes select D and the stage clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every forward path across the tile edge runs from a flop on one side to a flop
# on the other. Outside the tile such a path is the top's flop (60), one clamp or
# gate (25), the channel wire with a repeater (40) and the skew between the top's
# registers and ours (75), so 200 is given to the top and the rest of the period
# to the tile. The top's registers may clock up to 30 ps before our mean, the
# port skew it is held to, so inputs get a minimum of -30.

# ingest, west
set ingest_inputs [get_ports {in_data* in_keep* in_last in_forced}]
set_input_delay {*}$outside -max 200 $ingest_inputs
set_input_delay {*}$outside -min -30 $ingest_inputs
# in_valid passes the row's clamp gate in the top (an inverter and an OA21
# behind the ingest slice's flop), and reached the tiles up to 243 ps after
# their mean in make-signoff-e, so the top gets 260 and the tile 710. The gate
# puts it at least 30 ps after the mean at FF in the same run, so its minimum
# is 0; the other inputs, which no gate precedes, keep -30.
set_input_delay {*}$outside -max 260 [get_ports in_valid]
set_input_delay {*}$outside -min 0 [get_ports in_valid]

# in_ready leaves a flop here and drives the ingest slice's pop logic in the top
# directly, through its clamp: 1000 - 30 - 750 leaves 220 for the flop and the
# wire to the pin.
set_output_delay {*}$outside -max 750 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# in_room also leaves a flop and goes through its clamp into the slice's
# ready logic, beside in_ready, so it gets the same budget.
set_output_delay {*}$outside -max 750 [get_ports in_room*]
set_output_delay {*}$outside -min 0 [get_ports in_room*]

# descriptor link, east
set descriptor_outputs [get_ports {desc_data* desc_keep*}]
set_output_delay {*}$outside -max 200 $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs

# desc_ready is the descriptor slice's ready flop in the top, and runs straight
# into the skid's pop and occupancy logic: 250 outside leaves 720.
set_input_delay {*}$outside -max 250 [get_ports desc_ready]
set_input_delay {*}$outside -min -30 [get_ports desc_ready]

set_input_delay {*}$outside -max 200 [get_ports acc_valid]
set_input_delay {*}$outside -min -30 [get_ports acc_valid]

# text write, east
set text_outputs [get_ports {txt_w_entry* txt_w_data*}]
set_output_delay {*}$outside -max 200 $text_outputs
set_output_delay {*}$outside -min 0 $text_outputs

# desc_valid and txt_w_valid reach the top's ready and write enable flops
# through the clamp and a gate or two, and those flops clock about 40 ps ahead
# of ours at SS, so the top needed up to 223.7 ps in make-signoff-f. It gets
# 300, and both pins leave a flop here with over 450 ps to spare.
set_output_delay {*}$outside -max 300 [get_ports {desc_valid txt_w_valid}]
set_output_delay {*}$outside -min 0 [get_ports {desc_valid txt_w_valid}]

# status
# idle passes the clamp and the drained logic to the configuration registers'
# write acceptance, up to 500 um away in the south strip, within the cycle. The
# top needed 804 ps in make-signoff-e, so it gets 830 and the flop here 140.
set_output_delay {*}$outside -max 830 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# reset, south
# The tile reset comes from the sequencer in the south strip, up to 500 um away,
# so the top gets 400 and the reset tree inside gets 570.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min -30 [get_ports rst_n]

# configuration, south
set configuration_inputs [get_ports cfg_*]
set_input_delay {*}$outside -max 200 $configuration_inputs
set_input_delay {*}$outside -min -30 $configuration_inputs
# Configuration is quasi-static: tok_tile asserts that cfg_ does not change while
# any front stage holds a window, nor in the cycles before one enters
# classification (the cfg_changed and cfg_recent checks), and the top refuses
# writes until the tile is drained and holds its enable for four cycles after.
set_multicycle_path -setup 4 -from $configuration_inputs
set_multicycle_path -hold 3 -from $configuration_inputs

# scan ports
# Scan data means nothing while scan_en is 0, but each chain ends on a flop
# whose output reaches scan_out, so the ports get the forward budget and a
# minimum of 0, as in mode shift. A minimum of -30 left the SI paths 29 ps
# short of hold after repair.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 200 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 200 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
