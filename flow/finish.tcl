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
read_db $out/6_eco.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# FILL
# Every gap in every row gets a filler, so each n-well reaches a tap. The fillers come in
# each Vt, since a gap takes the implant of the cells beside it.
filler_placement $fill_cells
check_placement
global_connect

# PORT NET NAMES
# The netlist joins a net to the port of the same name. After port buffering, scan stitching
# or the tie step, a net can keep a port's name without driving that port, and the port then
# has two drivers. Such a net takes another name before the netlist is written.
set renamed 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$port getNet]} continue
    $net rename "[string map {[ _ ] {}} $name]_inner"
    incr renamed
}
puts "finish: $renamed nets named after a port they do not drive renamed"

# DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL*] $out/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# The SDC picks the register that its port budgets count from as it is read, so it is read
# once the wires are, and the wires again for the port loads that it sets.
foreach scene {slow fast} {
    read_spef -corner $scene $out/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
    read_spef -corner $scene $out/final.spef
}

# REPORTS
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
write_stage_summary final $started
