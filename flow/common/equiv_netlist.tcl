# ============================================================================
# equiv_netlist.tcl : placed netlist for the equivalence check
# ============================================================================

read_db $::env(DB)

# Until the chains are stitched, each open scan input is tied to its own
# scan enable, which the check holds at 0. The saved database is untouched.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} continue
    $scan_in connect [[$inst findITerm SE] getNet]
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
