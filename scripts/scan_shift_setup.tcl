# ============================================================================
# scan_shift_setup.tcl : chain lengths for the shift testbench
# ============================================================================

# Arguments: chain summary of the chain check and include file to write,
# then for a bad case a second include and the chain to cut.
lassign $argv summary include broken_include broken

proc fail {message} {
    puts stderr "scan_shift_setup: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Traced chains
# ----------------------------------------------------------------------------

# The summary names the chain definitions that the check held to the
# netlist, and gives each chain as the check traced it.
if {![file readable $summary]} { fail "cannot read $summary; run the chain check first" }
set file [open $summary]
set traced [dict create]
set definitions ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^# definitions (.+)$} $line -> definitions]} continue
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5} { fail "$summary cannot be read: $line" }
    dict set traced [lindex $line 0] $line
}
close $file
if {![dict size $traced]} { fail "$summary lists no chain" }
if {$definitions eq ""} { fail "$summary names no chain definitions; run the chain check again" }

# ----------------------------------------------------------------------------
# Defined chains
# ----------------------------------------------------------------------------

# Segments belong to the chain that indexes their input pin.
if {![file readable $definitions]} { fail "cannot read the chain definitions $definitions" }
set file [open $definitions]
set header 0
set flops [dict create]
set inversions [dict create]
set first [dict create]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    if {!$header && [regexp {^#\s*scan_in scan_out flops inversions lockup_latch shift_clock } $line]} {
        set header 1
        continue
    }
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {!$header} { fail "$definitions line $number comes before a header with a shift clock field" }
    set fields [regexp -all -inline {\S+} [string map {\\ {}} $line]]
    lassign $fields from to count turns
    if {![regexp {\[([0-9]+)\]$} $from -> chain] || ![string is integer -strict $count]
        || ![string is integer -strict $turns] || [llength $fields] != 6 + $count} {
        fail "$definitions line $number cannot be read: $line"
    }
    dict incr flops $chain $count
    dict incr inversions $chain $turns
    if {$from eq "scan_in\[$chain\]"} { dict set first $chain [lindex $fields 6] }
}
close $file

# The testbench takes the defined figures, which must be the traced ones.
if {[lsort -integer [dict keys $flops]] ne [lsort -integer [dict keys $traced]]} {
    fail "$definitions defines chains [lsort -integer [dict keys $flops]], the trace [lsort -integer [dict keys $traced]]"
}
set chains {}
foreach chain [lsort -integer [dict keys $traced]] {
    lassign [dict get $traced $chain] - traced_flops traced_inversions traced_first
    if {![dict exists $first $chain]} { fail "$definitions has no segment from scan_in\[$chain\]" }
    set defined [list [dict get $flops $chain] [dict get $inversions $chain] [dict get $first $chain]]
    if {$defined ne [list $traced_flops $traced_inversions $traced_first]} {
        fail "chain $chain is defined as [join $defined {, }] (flops, inversions, first flop),\
              but traced as $traced_flops, $traced_inversions, $traced_first"
    }
    lappend chains [list $chain {*}$defined]
}

# ----------------------------------------------------------------------------
# Includes
# ----------------------------------------------------------------------------

set lengths    [lmap chain $chains { lindex $chain 1 }]
set turns      [lmap chain $chains { lindex $chain 2 }]

set out [open $include w]
puts $out "localparam int CHAIN_FLOPS      \[[llength $chains]\] = '{[join $lengths {, }]};"
puts $out "localparam int CHAIN_INVERSIONS \[[llength $chains]\] = '{[join $turns {, }]};"
puts $out "localparam int CHAIN_LONGEST    = [tcl::mathfunc::max {*}$lengths];"
close $out

# The bad case holds the scan input of the chain's first flop low.
if {$broken_include ne ""} {
    set out [open $broken_include w]
    puts $out "`define SCAN_SHIFT_BROKEN scan_shift_tb.dut.\\[lindex $chains $broken 3] .SI"
    close $out
}
