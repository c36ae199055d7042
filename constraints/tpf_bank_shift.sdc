# CLOCK
# Scan shift at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM model has a typical view alone, so it takes 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode, so every scan flop takes its SI input. The constant goes on the scan flops' SE
# pins, not on the scan_en port: from the port it would also reach the SE pin of every clock
# gate, and OpenSTA passes no clock edge through a gate whose SE is held at 1, which would
# leave every gated flop unclocked. The gates stay open through their free SE instead.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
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

# Functional ports keep their budgets in picoseconds, as in Port budgets, Shift mode.

# FILL FROM THE SPINE CROSSBAR
set fill_inputs [get_ports {fill_valid fill_beat fill_tag[*] fill_data[*]}]
set_input_delay {*}$outside -max 400 $fill_inputs
# The skid register and the spine wire give at least 30 ps, and the top's hold repair keeps
# that figure at these pins. Without it nearly every fill input took hold buffers on its
# own net, ahead of the entry gates' enables.
set_input_delay {*}$outside -min 30 $fill_inputs
set_output_delay {*}$outside -max 350 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]
set_output_delay {*}$outside -max 700 [get_ports fill_urgent]
set_output_delay {*}$outside -min 0 [get_ports fill_urgent]

# READ FROM THE SPINE ARBITER
set read_inputs [get_ports {rd_valid rd_row[*]}]
set_input_delay {*}$outside -max 450 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max 350 [get_ports {rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_data[*]}]

# WRITE EVENTS TO THE SEQUENCER
set event_outputs [get_ports {evt_valid evt_slot[*] evt_count[*]}]
set_output_delay {*}$outside -max 350 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# RESET FROM THE TOP
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 2400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
