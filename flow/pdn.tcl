source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set out build/$level

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 rails under the cell rows, joined by M5 and M6 straps. Strap pitches are in the settings.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch_um -offset $m5_strap_offset_um
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch_um -offset $m6_strap_offset_um
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "tpf_top"} {
    # Minimum-width M7 wires, one VDD and one VSS in every twelve tracks, on free tracks only.
    # Track 0 of each group of twelve carries VDD and track 6 VSS, both off the mesh positions.
    add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.352 -pitch 0.768 -offset $m7_supply_offset_um -starts_with POWER
    # Cuts between M6 and M7 stand 80 nm apart, as the deck's V6 spacing needs.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# MACRO GRIDS
# SRAM supply pins are M4 bars across the macro, joined to the M5 straps above.
set used_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $sram_masters} {
        lappend used_masters [$master getName]
    }
}
if {[llength $used_masters]} {
    define_pdn_grid -name sram -macro -cells [lsort -unique $used_masters] -voltage_domains CORE \
        -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
    add_pdn_connect -grid sram -layers {M4 M5}
}

if {$level eq "tpf_top"} {
    # The partitions' M6 supply pins meet the top's M7 wires.
    define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE \
        -halo {0 0 0 0}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/3_pdn.odb
