# -----------------------------------------------------------------------------
# eqcheck_netlist.tcl  Netlist of a flow stage for eqcheck
# -----------------------------------------------------------------------------

set dir $::env(EQCHECK_DIR)
file mkdir $dir/in

read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]

# The scan outputs leave, as they do from the reference. The flow keeps a
# partition's port nets from repair, which this copy of the database need not.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells [list {TAPCELL*}] $dir/in/$::env(EQCHECK_NETLIST)
