source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set out build/$level
set corner $::env(CORNER)
file mkdir $out/views

# SESSION
# One corner a session, or every view would get the slow corner's clock-to-output.
read_libraries $corner
read_db $out/final.odb
source $platform_dir/setRC.tcl
read_spef $out/final.spef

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
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# The SDC's port loads are timed wrongly until the parasitics are read again.
read_spef $out/final.spef

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
