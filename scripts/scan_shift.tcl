read_db $::env(DATABASE)

# Fillers have no model, and they hold no logic.
set fillers {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match FILLER* [$cell getName]] || [string match DECAP* [$cell getName]]} {
            lappend fillers [$cell getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(NETLIST)
puts "scan-shift: wrote $::env(NETLIST) from $::env(DATABASE)"
