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
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access

# A few overflowing cells are left to the detailed router, which has cleared them so far.
# The overflow is reported in every case, and detailed route must end with no violation.
utl::teeStringBegin
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
set global_route_log [utl::teeStringEnd]
puts $global_route_log
set overflow ""
foreach line [split $global_route_log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "route: no overflow figure in the global router's report"
}
puts "route: global route overflow $overflow"

# REPAIR AT GLOBAL ROUTE
# Timing is repaired once more on global-route parasitics, and the cells that move
# are routed again incrementally.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/route_setup_global.rpt
puts "route: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps, hold WNS [format %.1f [sta::worst_slack -min -scene fast]] ps at global route"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
puts "route: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps, hold WNS [format %.1f [sta::worst_slack -min -scene fast]] ps after repair"

# ANTENNAS
# The ASAP7 technology LEF states no antenna rule, so there is nothing to repair.
check_antennas -report_file $reports/route_antennas.rpt

# DETAILED ROUTE
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set handle [open $reports/route_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $handle
}
puts "route: $violations violations after detailed route"
check_antennas -report_file $reports/route_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
write_stage_summary route $started $overflow $violations

write_db $out/6_route.odb
