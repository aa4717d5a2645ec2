# ============================================================================
# scan_shift_setup.tcl : chain lengths for the shift testbench
# ============================================================================

# Arguments: chain summary of the chain check and include file to write,
# then for a bad case a second include and the chain to cut.
lassign $argv summary include broken_include broken

if {![file readable $summary]} {
    puts stderr "scan_shift_setup: cannot read $summary; run the chain check first"
    exit 1
}
set file [open $summary]
set chains {}
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} { lappend chains $line }
}
close $file
if {![llength $chains]} {
    puts stderr "scan_shift_setup: $summary lists no chain"
    exit 1
}

set flops      [lmap chain $chains { lindex $chain 1 }]
set inversions [lmap chain $chains { lindex $chain 2 }]

set out [open $include w]
puts $out "localparam int CHAIN_FLOPS      \[[llength $chains]\] = '{[join $flops {, }]};"
puts $out "localparam int CHAIN_INVERSIONS \[[llength $chains]\] = '{[join $inversions {, }]};"
puts $out "localparam int CHAIN_LONGEST    = [tcl::mathfunc::max {*}$flops];"
close $out

# The bad case holds the scan input of the chain's first flop low.
if {$broken_include ne ""} {
    set out [open $broken_include w]
    puts $out "`define SCAN_SHIFT_BROKEN scan_shift_tb.dut.\\[lindex $chains $broken 3] .SI"
    close $out
}
