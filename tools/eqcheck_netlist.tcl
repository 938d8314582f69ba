# Netlist of a layout database for the equivalence check, without fill and taps
read_db $::env(EQCHECK_DB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(EQCHECK_NETLIST)
