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
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# CLOCK SLEW
# A clock buffer whose sinks see a slow edge at SS is swapped for the next size up. The
# limit at SS stands for the 60 ps that sign-off allows at TT.
# A clock gate that drives its registers directly steps up in the same way.
# Repair may have swapped a clock buffer's threshold voltage, so every flavour is listed.
set stronger [dict create]
foreach flavour {L R SL} {
    foreach {weaker next} {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5} {
        dict set stronger ${weaker}_ASAP7_75t_$flavour ${next}_ASAP7_75t_$flavour
    }
}
set upsized 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $stronger $master]} continue
    if {[$net getSigType] ne "CLOCK" && ![string match ICG* $master]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach vertex [$pin vertices] {
            set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew rise max]])}]
        }
    }
    if {$worst <= $eco_clock_slew_ps} continue
    replace_cell [get_cells [$driver getName]] [dict get $stronger $master]
    incr upsized
}
puts "eco: $upsized clock buffers and gates upsized for slew"

# REPAIR
# Slew, capacitance and fanout first, then setup at the slow corner, then hold at the fast
# one with scan_en freed, as at the earlier stages. Unchanged cells are locked for the
# legaliser, so that only new and resized cells move.
global_route -start_incremental
# The slew margin covers the difference between this extraction and sign-off's.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]

# Hold buffers go into nets that the first pass left within the slew limit, and the bank's
# second pass had a hold buffer's input at 510 ps at sign-off, so slew is repaired again.
repair_design -slew_margin 10 -cap_margin 10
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

# NETS WITHOUT ACCESS
# A cell that arrives, moves or changes size can take the access points of a pin beside it,
# and the router then stops with DRT-1231 on a net that did not change. Routing again the nets
# of every cell within half a micron and one row of a changed cell did not prevent it on the
# sequencer, and at the top it took up 9,910 nets, clock nets among them, whose global route
# had not ended after 30 minutes. Only the nets that an earlier attempt on the same routed
# database named, as listed below under DETAILED ROUTE, are routed again besides the changed ones.
set access_nets [dict create]
set access_file $reports/eco_access_nets.txt
if {[file exists $access_file]} {
    set handle [open $access_file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    foreach name $names {
        dict set access_nets $name 1
    }
    puts "eco: [llength $names] nets from earlier attempts routed again"
}

# The signal nets on the detailed route's last markers are routed again as well.
set handle [open $reports/route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set access_nets $name 1
    }
}
close $handle

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]
        && ![dict exists $access_nets $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# The router can stop with DRT-1231, a pin without an access point, on a net whose wires were
# kept. The pin's net is then listed, and the next attempt takes its wires up as well. The
# router names the pin as the database does, brackets escaped.
set route_log $reports/eco_route.log
utl::teeFileBegin $route_log
set failed [catch {route_detailed $reports/eco_drc.rpt} violations]
utl::teeFileEnd
if {$failed} {
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set listed [open $access_file a]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts $listed [$net getName]
        puts "eco: [$net getName] listed for the next attempt, from $pin"
    }
    close $listed
    error $violations
}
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
