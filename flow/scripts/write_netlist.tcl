# Gate-level netlist of a flow database, for simulation
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_VERILOG)
