read_db $::env(SCAN_SHIFT_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_SHIFT_NETLIST)
