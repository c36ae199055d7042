source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/stage_report.tcl
set out build/$level
set started [clock seconds]
set reports $out/reports
file mkdir $reports

# SESSION
read_libraries {slow fast}
read_db $out/6_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# EXTRACTED PARASITICS
# The route stage extracts its wires into one file, which both corners read.
foreach scene {slow fast} {
    read_spef -corner $scene $out/6_route.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/eco_setup_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/eco_hold_before.rpt
puts "eco: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps, hold WNS [format %.1f [sta::worst_slack -min -scene fast]] ps on the routed database"

# STATE BEFORE REPAIR
# Each net's pins and each cell's master and place, so that only the wires of nets that
# change are taken up again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# CLOCK SLEW
# A clock buffer whose sinks see a slow edge at SS is swapped for the next size up. The
# limit at SS stands for the 60 ps that sign-off allows at TT.
set stronger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach vertex [$pin vertices] {
            set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew rise max]])}]
        }
    }
    if {$driver eq "" || $worst <= $eco_clock_slew_ps} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $stronger $master]} continue
    replace_cell [get_cells [$driver getName]] [dict get $stronger $master]
    incr upsized
}
puts "eco: $upsized clock buffers upsized for slew"

# REPAIR
# Slew, capacitance and fanout first, then setup at the slow corner, then hold at the fast
# one with scan_en freed, as at the earlier stages. Unchanged cells are locked for the
# legaliser, so that only new and resized cells move.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
global_connect
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
set violations [route_detailed $reports/eco_drc.rpt]
puts "eco: $violations violations after detailed route"
write_db $out/6_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_eco.spef
foreach scene {slow fast} {
    read_spef -corner $scene $out/6_eco.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.rpt
write_stage_summary eco $started "" $violations
