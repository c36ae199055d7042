source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl

# PLACED DATABASE
read_libraries slow
read_db build/$level/4_place.odb

# NETLIST AND ESTIMATED PARASITICS
# They go where a sign-off run puts its netlist and its extracted parasitics. Placement has
# no wires, so each net gets the Steiner estimate from the flow's layer RC, which is the
# same at every corner.
set out $::env(PLACED_OUT)/$level
file mkdir $out/layout $out/parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
foreach corner {TT FF} {
    file delete $out/parasitics/$corner.spef
    file link -symbolic $out/parasitics/$corner.spef SS.spef
}
write_verilog -remove_cells [concat $fill_cells TAPCELL*] $out/layout/final.v
