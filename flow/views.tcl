source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set out build/$level
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
file mkdir $out/views

# SESSION
# One corner a session, or every view would get the slow corner's clock-to-output.
read_libraries $corner
read_db $out/$source.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written with the clock ports undriven and the other ports as the SDC sets them.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set objects [lindex $args end]
    set kept {}
    foreach port [get_ports $objects] {
        if {[get_name $port] ni {clk apb_pclk}} {
            lappend kept $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

# PARASITICS
# A placed database is timed with ideal clocks, and later ones with their tree. The port
# loads of the SDC are timed wrongly until the parasitics are read after it.
if {$source eq "4_place"} {
    read_sdc constraints/${level}_func.sdc
    estimate_parasitics -placement
} elseif {$source eq "final"} {
    set ::clock_tree_built 1
    read_sdc constraints/${level}_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/final.spef
} else {
    set ::clock_tree_built 1
    read_sdc constraints/${level}_func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
puts "views: $level $corner from $source"
