read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
puts "scan-shift: wrote $::env(NETLIST) from $::env(DATABASE)"
