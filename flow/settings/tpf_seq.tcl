# SYNTHESIS
set clock_period_ps 1000
set synth_blackboxes {}

# FLOORPLAN
set core_utilisation 0.56    ;# cells, taps and register files over the core, after scan swap and repair
set repair_allowance 0.06
set core_aspect 0.55         ;# width over height: a tall block for the south half of the west column
set core_margin_um 0.54
set register_file_offset_um 4.0
set register_file_gap_um 8.0
set macro_halo_um 1.0
set tap_distance_um 25
set top_routing_layer M6

# Descriptors and probes on the west edge, slice requests on the south edge towards the south
# strip, bank events on the east edge, and the APB shadows, status and completions on the north
# edge towards the register block and the north strip.
set pin_plan {
    left 0.05 0.95 {M4 M6} {
        dsc_valid dsc_ready dsc_data* prb_valid prb_ready prb_addr*
    }
    bottom 0.05 0.95 {M5 M3} {
        sl0_* sl1_* sl2_* sl3_*
    }
    right 0.05 0.95 {M4 M6} {
        bank2_evt* bank0_evt* clk rst_n scan_en scan_in* scan_out* bank3_evt* bank1_evt*
    }
    top 0.02 0.98 {M5 M3} {
        mu_cpl* cfg_* sts_*
    }
}

# POWER GRID
set supply_pin_layer M6
set m5_strap_pitch_um 2.16
set m5_strap_offset_um 1.0
set m6_strap_pitch_um 4.32
set m6_strap_offset_um 1.0

# PLACEMENT
set place_density 0.72
set scan_exclude {*first_stage_reg*}
set scan_chains {clk 4}
set scan_bands 12
