# CLOCKS
# Both scan clocks shift at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view alone, so they take 10% each way.
# They stand at this level only when the partitions are timed flat with it.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
if {[llength $typical_only]} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
}

# MODE
# Shift mode, so every scan flop takes its SI input. The constant goes on the scan flops' SE
# pins, not on the scan_en port: from the port it would also reach the SE pin of every clock
# gate, and OpenSTA passes no clock edge through a gate whose SE is held at 1, which would
# leave every gated flop unclocked. The gates stay open through their free SE instead.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
# A synthesised netlist has no scan flop yet, so the hold starts with the scan swap.
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# The functional ports keep their functional budgets in picoseconds, since the
# wires and the neighbours' registers are the same in both modes.

# MATRIX UNIT, NORTH EDGE
set mu_inputs [get_ports -filter "direction == input" {mu0_* mu1_* mu_*}]
set mu_outputs [get_ports -filter "direction == output" {mu0_* mu1_* mu_*}]
set_input_delay {*}$outside -max 400 $mu_inputs
set_input_delay {*}$outside -min 0 $mu_inputs
set_output_delay {*}$outside -max 400 $mu_outputs
set_output_delay {*}$outside -min 0 $mu_outputs

# LLC SLICES, SOUTH EDGE
set slice_inputs [get_ports -filter "direction == input" {sl0_* sl1_* sl2_* sl3_*}]
set slice_outputs [get_ports -filter "direction == output" {sl0_* sl1_* sl2_* sl3_*}]
set_input_delay {*}$outside -max 550 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 550 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# DESCRIPTORS AND PROBES, WEST EDGE
set front_inputs [get_ports -filter "direction == input" {dsc_* prb_*}]
set front_outputs [get_ports -filter "direction == output" {dsc_* prb_*}]
set_input_delay {*}$outside -max 450 $front_inputs
set_input_delay {*}$outside -min 0 $front_inputs
set_output_delay {*}$outside -max 450 $front_outputs
set_output_delay {*}$outside -min 0 $front_outputs

# APB, WEST EDGE
# APB keeps the 40% share of its period that it has in functional mode.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN, WEST EDGE
# The tester's share of the 5 ns shift cycle is 40%, as for APB.
# Chain 23 is the apb_pclk chain.
set clk_scan_inputs [get_ports -filter "full_name != scan_in\[23\]" {scan_in[*]}]
set clk_scan_outputs [get_ports -filter "full_name != scan_out\[23\]" {scan_out[*]}]
set_input_delay {*}$outside -max 2000 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 2000 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
# scan_en holds through each shift and the tester sets it well ahead of the first shift edge.
# It reaches the SE pins of the clock gates of both clocks, so it arrives 400 ps after either
# clock, which lets its path into the apb_pclk gates meet the 1 ns bound of the crossings below.
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous and enter two-flop synchronisers, so only the wire
# to the first stage is bounded, and hold is not judged.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB_PCLK AND CLK
# The clocks are asynchronous. Each crossing is a four-phase request or acknowledge
# into a two-flop synchroniser, or data held stable until that handshake completes,
# so the data path alone is bounded to one functional clk period, and hold is not judged.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
