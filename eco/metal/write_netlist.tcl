# Netlist of a layout database, for the scan shift simulation
read_db $::env(LAYOUT_ODB)
write_verilog $::env(OUTPUT_NETLIST)
