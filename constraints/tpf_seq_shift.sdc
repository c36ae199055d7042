# CLOCK
# Scan shift at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file model has a typical view alone, so it takes 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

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

# DESCRIPTORS AND PROBES, WEST EDGE
set front_inputs [get_ports {dsc_valid dsc_data[*] prb_ready}]
set front_outputs [get_ports {dsc_ready prb_valid prb_addr[*]}]
set_input_delay {*}$outside -max 500 $front_inputs
set_input_delay {*}$outside -min 0 $front_inputs
set_output_delay {*}$outside -max 500 $front_outputs
set_output_delay {*}$outside -min 0 $front_outputs

# COMPLETIONS TO THE NORTH EDGE
set_output_delay {*}$outside -max 700 [get_ports {mu_cpl_*}]
set_output_delay {*}$outside -min 0 [get_ports {mu_cpl_*}]

# NEAR SLICES, SOUTH EDGE UNDER THE WEST BANKS
set near_inputs [get_ports -filter "direction == input" {sl0_* sl1_*}]
set near_outputs [get_ports -filter "direction == output" {sl0_* sl1_*}]
set_input_delay {*}$outside -max 700 $near_inputs
# The top's port buffer and wire give at least 60 ps, and the top's hold repair keeps that
# figure at these pins. A port register here is clocked up to 60 ps after the budgets'
# reference at FF, so with 0 ps the slice inputs missed hold by up to 30.9 ps, and with 40 ps
# by up to 20.3 ps.
set_input_delay {*}$outside -min 60 $near_inputs
set_output_delay {*}$outside -max 700 $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

# FAR SLICES, SOUTH EDGE UNDER THE EAST BANKS
set far_inputs [get_ports -filter "direction == input" {sl2_* sl3_*}]
set far_outputs [get_ports -filter "direction == output" {sl2_* sl3_*}]
# These pins lie 250 um from the top's slice registers, and the routed top left 80 ps or more
# of hold slack at them, so their minimum is 100 ps. With 60 ps, setup and hold together left
# about 2 ps at the slice throttle registers, too little to move their clock either way.
set_input_delay {*}$outside -max 820 $far_inputs
set_input_delay {*}$outside -min 100 $far_inputs
set_output_delay {*}$outside -max 820 $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# WRITE EVENTS FROM THE BANKS
set event_inputs [get_ports {bank0_evt_* bank1_evt_* bank2_evt_* bank3_evt_*}]
set_input_delay {*}$outside -max 400 $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs

# SHADOW CONFIGURATION AND STATUS, WEST COLUMN
set_input_delay {*}$outside -max 250 [get_ports {cfg_*}]
# The shadow registers and their wire give at least 40 ps, as at the slice inputs. With 0 ps
# each port took hold buffers ahead of its buffer, in the crowded north-west corner.
set_input_delay {*}$outside -min 40 [get_ports {cfg_*}]
set_output_delay {*}$outside -max 350 [get_ports {sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {sts_*}]

# RESET FROM THE TOP
# The top's reset register for the sequencer stands at this pin, since rst_n reaches every
# clock gate's enable and the gates are clocked ahead of their registers.
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 2100 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
