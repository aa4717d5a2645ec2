# ============================================================================
# equiv_netlist.tcl : placed netlist for the equivalence check
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]

# The RTL ties the scan outputs low and the chains drive them, so they are
# taken off this copy as off the reference. The saved database is untouched.
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(up|down)_out\[} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# An open scan input is tied to its own scan enable, which the check holds
# at 0, so that a netlist from before stitching compares too.
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} continue
    $scan_in connect [[$inst findITerm SE] getNet]
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
