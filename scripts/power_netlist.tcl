# -----------------------------------------------------------------------------
# power_netlist.tcl  Netlist of one stage's database for simulation
# -----------------------------------------------------------------------------

read_db $::env(POWER_DB)

# Physical cells have no function and no model
write_verilog -remove_cells [list {TAPCELL*} {FILLER*} {DECAP*}] $::env(POWER_NETLIST)
