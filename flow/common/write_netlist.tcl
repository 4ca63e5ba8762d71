# Write a stage's database as a netlist

read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
