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
read_db $out/5_cts.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access

# A few overflowing cells are left to the detailed router, which has cleared them so far.
# The overflow is reported in every case, and detailed route must end with no violation.
proc route_globally {report} {
    utl::teeStringBegin
    global_route -congestion_report_file $report -congestion_iterations 30 -allow_congestion -verbose
    set global_route_log [utl::teeStringEnd]
    puts $global_route_log
    set overflow ""
    foreach line [split $global_route_log \n] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "global route: no overflow figure in the global router's report"
    }
    return $overflow
}
set overflow [route_globally $reports/route_congestion.rpt]
puts "global route: overflow $overflow"

# REPAIR AT GLOBAL ROUTE
# Timing is repaired once more on global-route parasitics, and the cells that move
# are routed again incrementally.
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read, so it is read once the wires are estimated. Read before, it picked a register
# that sign-off, with the routed wires, found 22 ps later at SS. Its port loads are timed
# wrongly until the wires are estimated again.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/global_route_setup_unrepaired.rpt
puts "global route: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps, hold WNS [format %.1f [sta::worst_slack -min -scene fast]] ps at global route"
# Each call of global_route sets its own congestion rule, and an incremental one without
# -allow_congestion stops the repair with GRT-0232 wherever the first route left overflow, as
# at the sequencer's north-west corner (35 cells), so the option is given only there.
# At the top the incremental route stopped three times with GRT-0228, an edge usage gone below
# zero, with and without that option. A level that sets route_incremental to 0 repairs on
# placement estimates and then routes every net again.
set incremental [expr {![info exists route_incremental] || $route_incremental}]
set congestion_options {}
if {$overflow > 0} {
    set congestion_options -allow_congestion
}
if {$incremental} {
    global_route -start_incremental {*}$congestion_options
} else {
    estimate_parasitics -placement
}
repair_design
set setup_options {}
if {[info exists route_keep_wire_buffers] && $route_keep_wire_buffers} {
    lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_last_gasp {*}$setup_options
# Hold repair on global-route parasitics routes the design again after each batch of buffers.
# At the top, with 2,700 endpoints, that ran over 50 minutes, so a level may set
# route_hold_parasitics to placement and repair hold on placement estimates. The ECO on the
# extracted database catches what remains.
if {[info exists route_hold_parasitics] && $route_hold_parasitics eq "placement"} {
    estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
if {$incremental} {
    global_route -end_incremental {*}$congestion_options -congestion_report_file $reports/route_congestion_repaired.rpt
} else {
    set overflow [route_globally $reports/route_congestion_repaired.rpt]
    puts "global route: overflow $overflow after repair"
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
write_stage_summary grt $started $overflow

write_db $out/5_global_route.odb

