# Netlist of a saved design

read_db $::env(ODB)
write_verilog $::env(NETLIST)
