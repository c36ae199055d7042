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
read_db $out/5_global_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rule, so there is nothing to repair.
check_antennas -report_file $reports/route_antennas.rpt

# DETAILED ROUTE
set violations [route_detailed $reports/route_drc.rpt]
puts "route: $violations violations after detailed route"
check_antennas -report_file $reports/route_antennas.rpt

# The database is written ahead of the reports, since one session did not end after them.
write_db $out/6_route.odb

# REPORTS
# Extraction comes after the database is written, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_route.spef
foreach scene {slow fast} {
    read_spef -corner $scene $out/6_route.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
write_stage_summary route $started "" $violations
