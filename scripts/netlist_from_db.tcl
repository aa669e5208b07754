# Verilog netlist of a saved layout database

read_db $::env(JADE_DB)
write_verilog $::env(JADE_NETLIST)
