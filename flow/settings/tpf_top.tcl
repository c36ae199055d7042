# SYNTHESIS
# The partitions are hardened apart and stay black boxes here.
set clock_period_ps 1000
set synth_blackboxes {tpf_seq tpf_bank}
set carry_map ""
set split_registers {top_rst_n seq_rst_n bank_rst_n}    ;# one reset register for each partition

# FLOORPLAN
# The spine width is derived in Plan of the tile, Spine width. The strips carry the top's
# horizontal wiring and bring the outline to 1.4:1. The core margin is a multiple of 0.432 um,
# so the sequencer's pins at the west edge of the core sit on tracks.
set core_margin_um 2.16
set west_buffer_um 3.024      ;# port buffers west of the sequencer, 7 x 0.432 um
set channel_um 10.0
set spine_um 50.0
set south_strip_um 30.0      ;# slice requests from the sequencer run east here
set north_strip_um 24.0      ;# read lines run from the spine to the north pins here
set macro_halo_um 1.0
set tap_distance_um 25
set top_routing_layer M7
set repair_allowance 0.06

# North pins over the spine and the inner halves of the north banks. On the south edge the
# fill pins take the same stretch, and the request, credit and hit pins of slices 0 and 1 lie
# under the outer half of the west banks, those of slices 2 and 3 under the outer half of the
# east banks. With the 1,124 fill pins under the spine alone, the first global route of the
# top overflowed there. The west edge carries the descriptor and probe pins beside the
# sequencer, in the sequencer's own order, and clock, reset, scan and APB above it.
set pin_plan {
    top west_banks_centre east_banks_centre {M5 M3} {
        mu0_* mu_* mu1_*
    }
    bottom west_banks_west west_banks_centre {M5 M3} {
        sl0_req* sl0_crd* sl0_hit* sl0_link* sl1_req* sl1_crd* sl1_hit* sl1_link*
    }
    bottom west_banks_centre east_banks_centre {M5 M3} {
        sl0_fill* sl1_fill* sl2_fill* sl3_fill*
    }
    bottom east_banks_centre east_banks_east {M5 M3} {
        sl2_req* sl2_crd* sl2_hit* sl2_link* sl3_req* sl3_crd* sl3_hit* sl3_link*
    }
    left seq_south seq_north {M4 M6} {
        dsc_data* dsc_valid dsc_ready prb_valid prb_ready prb_addr*
    }
    left seq_north core_north {M4 M6} {
        clk rst_n scan_en scan_in* scan_out* apb_*
    }
}

# POWER GRID
set supply_pin_layer M6
set m5_strap_pitch_um 2.16
set m5_strap_offset_um 1.0
set m6_strap_pitch_um 4.32
set m6_strap_offset_um 1.0
# Supply wires on M7 start on track 36 from the die origin, so that VDD on track 0 of every twelve
# and VSS on track 6 both fall on free tracks. pdngen counts the offset from the core edge to
# the centre of the first wire.
set m7_supply_offset_um 0.160

# PLACEMENT
set place_density 0.60
set scan_exclude {*first_stage_reg*}
set scan_chains {clk 7 apb_pclk 1}
set scan_bands 12
set setup_margin_ps 10
set slvt_threshold_ps -20     ;# SLVT is let in below this WNS after the LVT and RVT pass
set hold_margin_ps 5
set max_wire_length_um 90      ;# at 150 um the fill muxes drove up to 148 um to the north banks from an OAI21x1, 464 ps of slew at sign-off
set max_fanout 24
# The fill pick grants, the skids' valid registers and the read crossbar's bank selects each
# reach 277 to 1,538 loads within about 110 um, and get a local tree of their own.
set local_tree_loads 128
set local_tree_span_um 120
set local_tree_group 20
set local_tree_group_buffer BUFx6f_ASAP7_75t_L
set local_tree_root_buffer BUFx12f_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_cluster_um 20
set scan_enable_group 24
set scan_enable_fanout 8

# The banks' event pins face the spine and the sequencer's face the west channel, beside the
# south-west bank. Their nets are buffered where the west channel meets the bank channel.
set channel_buffer BUFx4_ASAP7_75t_L
set channel_waypoints {u_seq bank*_evt_* {u_seq u_bank2} {u_bank2 u_bank0}}

# CLOCK TREE
# The partitions' clock pins are sinks of the top's tree, which takes their insertion delay
# from the clock tree paths in their timing views.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_delay_buffer BUFx4_ASAP7_75t_L
set sram_delay_step_ps 16
set sram_delay_rounds 12
set tree_fed_partitions {u_seq u_bank0 u_bank1 u_bank2 u_bank3}
# The north banks take their fill from the skids at the south end of the spine through the
# fill pick. In the sixth pass their fill inputs missed setup by 93.4 and 136.9 ps at sign-off,
# while their outputs kept 226 and 317 ps at the top and their inputs 37 and 89 ps of hold at
# FF. Their registers are therefore clocked after the top's median, within the 84 ps that a
# bank's outputs leave against their budgets. The tree's estimate put banks 0 and 1 about
# 22 ps later than the routed database did, and banks 2 and 3 within 2 ps. Bank 1 took 90 ps
# in the eighth pass and came 86.5 ps after the top's mean at the layout check.
# The sequencer's far slice inputs and outputs both run about 280 um along the south strip.
# Fed from the clock port, with its registers 15 ps after the median, its inputs read -96.6 ps
# after the tree and its outputs +48.8 ps. At 80 ps sign-off read -16.4 ps on six outputs, the
# worst sl3_req_tag[11], and -10.3 ps on the input sl3_crd_return, while the flow's extraction
# read those outputs 14 ps better and the input 14 ps worse. The outputs answer to the chip's
# budgets and the inputs only to the tile's own setup, so the sequencer's registers come 60 ps
# after the median. Against the sequencer's routed view the worst far input and output slacks
# summed to -10.4 ps after detailed route, so no offset passes both.
set macro_clock_offset_ps {u_bank0 80 u_bank1 80 u_bank2 20 u_bank3 20 u_seq 60}
set leaf_reach_um 50
set cross_partition_buffer BUFx12f_ASAP7_75t_L
set cross_partition_margin_um 3.0
set clock_wire_layer M5
set cts_setup_margin_ps 10
set cts_hold_margin_ps 10
# The top's own scan links cross about 90 ps of register skew at SS, and their hold repair
# took more than the default 20% of the instances in buffers (RSZ-0060).
set cts_hold_buffer_percent 40
set cts_slvt_threshold_ps -5
# Setup repair after the tree took out the middle wire buffers of the sequencer's far slice
# outputs, since the placement estimate prices a long wire below a buffer. At global route
# one 193 um stage then took 220 ps, and sl3_req_tag[18] read -53.3 ps.
set cts_keep_wire_buffers 1
set gate_delay_rounds 4
set gate_delay_step_ps 24      ;# one BUFx4 driving the next in a chain at the slow corner
set leaf_delay_rounds 3
set leaf_target_fraction 0.8

# ROUTING
# M7 carries the top's long wires on the two tracks in three that the chip mesh leaves free.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.15
set route_setup_margin_ps 5
set route_keep_wire_buffers 1
# A 25 ps margin, for the 23 ps that the fill skids' scan links lost from this repair to the
# routed wires, took 6,553 hold buffers, and the incremental route then stopped with GRT-0228.
set route_hold_margin_ps 8
set route_hold_parasitics placement
set route_incremental 0        ;# three incremental routes stopped with GRT-0228

# DETAILED ROUTE
set route_threads 12          ;# the sequencer's ECO runs beside it
set route_end_iteration 20    ;# the first route kept 852 violations after eight, most at strap ends
set strap_end_gap_um 1.0

# ECO
# In the sixth and seventh passes the round's route of its hold buffers kept 41 and 78
# violations where the fill pick's grant nets cross the skids south of the spine. On the
# tenth pass's routed database a full round routed clean, but the nets that it sized or
# buffered came back routed far round the skids, and setup fell from -79.7 to -164.7 ps. The
# top therefore repairs hold alone, with shared scan links given their own buffers first.
# Setup is taken by threshold voltage swaps alone, which keep every wire.
set eco_setup_margin_ps 10
set eco_clock_slew_ps 65
set eco_hold_margin_ps 10
set eco_hold_only 1
set eco_vt_swap_setup 1
set eco_estimate_changed_nets 1
set eco_scan_link_buffer BUFx2_ASAP7_75t_R

# FINISH
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
