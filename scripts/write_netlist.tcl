# Stage database to a Verilog netlist

read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
