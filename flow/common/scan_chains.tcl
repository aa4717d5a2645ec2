# ============================================================================
# scan_chains.tcl : chain definitions traced from a database
# ============================================================================

foreach name {DB CHAINS_FILE CHAINS_LIBS CHAINS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "scan_chains: $name is not set" }
}

foreach lib $::env(CHAINS_LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# The shift clock is read from timing in shift mode
set ::env(ICU_MODE) shift
read_sdc $::env(CHAINS_SDC)

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# The scan loads reached from a net through buffers and inverters, each as
# {kind object inversions}. Functional loads and ports are left behind.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_(up|down)_out\[} [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next $inversions] }
        } elseif {[string match INV* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next [expr {$inversions + 1}]] }
        }
    }
    return $found
}

proc next_step {net inversions where} {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} { error "scan_chains: [llength $loads] scan loads after $where" }
    return [lindex $loads 0]
}

proc clocks_of {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $pin]} { error "scan_chains: [$inst getName] has no CLK pin" }
    return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(up|down)_in\[([0-9]+)\]$} [$bterm getName] -> direction chain]} {
        lappend inputs [list $direction $chain $bterm]
    }
}
set inputs [lsort -index 0 -decreasing [lsort -integer -index 1 $inputs]]
if {![llength $inputs]} { error "scan_chains: no scan inputs" }

set lines {}
set lengths {}
set clocks {}
foreach input $inputs {
    lassign $input direction chain bterm
    set flops {}
    set lockup "-"
    set inversions 0
    lassign [next_step [$bterm getNet] 0 [$bterm getName]] kind object inversions
    while {$kind ne "port"} {
        lappend clocks {*}[clocks_of $object]
        if {$kind eq "lockup"} {
            set lockup [$object getName]
            set net [[$object findITerm Q] getNet]
        } else {
            lappend flops [$object getName]
            incr inversions
            set net [[$object findITerm QN] getNet]
        }
        lassign [next_step $net $inversions [$object getName]] kind object inversions
    }
    set out [$object getName]
    if {$out ne "scan_${direction}_out\[$chain\]"} { error "scan_chains: [$bterm getName] ends at $out" }
    lappend lengths [llength $flops]
    set fields [concat [list [$bterm getName] $out [llength $flops] $inversions $lockup] $flops]
    lappend lines [string map {\\ {}} [join $fields " "]]
}

# The file has no clock field, so every cell must shift on one clock, and
# the header names the port that it enters by.
set clocks [lsort -unique $clocks]
if {[llength $clocks] != 1} { error "scan_chains: the segments shift on [llength $clocks] clocks ([join $clocks {, }])" }
set sources [get_property [get_clocks $clocks] sources]
if {[llength $sources] != 1} { error "scan_chains: clock $clocks has [llength $sources] sources" }
set clock_port [get_name $sources]

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# Names are written as the netlist spells them, without the database's
# escapes.
set file [open $::env(CHAINS_FILE) w]
puts $file "# scan_in scan_out flops inversions lockup_latch flops_in_shift_order; every segment shifts on $clock_port"
foreach line $lines { puts $file $line }
close $file

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_chains: [llength $lines] segments of $shortest to $longest flops, [tcl::mathop::+ {*}$lengths] in all,\
      shifting on $clock_port"
