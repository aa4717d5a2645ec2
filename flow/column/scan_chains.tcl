# ============================================================================
# scan_chains.tcl : column chain definitions across base and tiles
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tile segments
# ----------------------------------------------------------------------------

# The tile's chain file has one line per segment: input port, output port,
# flop count, inversions, lockup latch or "-", then the flops in shift order.
set tile_segments [dict create]
set tile_chains $::env(TILE_CHAINS)
if {[file exists $tile_chains]} {
    set file [open $tile_chains]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || ![llength $line]} continue
        dict set tile_segments [lindex $line 0] $line
    }
    close $file
} else {
    puts "scan_chains: no tile chain file $tile_chains, tile segments are named only"
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# The next scan element on a net, through buffers and inverters:
# {kind object inversions}, where kind is flop, tile or port. Functional
# loads are left behind.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out\\\[*" [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {$master eq "icu_tile" && [regexp {^scan_(up|down)_in\[} $pin]} {
            lappend found [list tile $iterm $inversions]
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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is written in shift order, one line a segment, in the form of
# the tile's chain file: input, output, flop count, inversions, lockup
# latch or "-", then the flops. Tile segments are named by instance and
# pin, and their flops carry the instance's name.
proc plain {name} { string map {\\ {}} $name }

set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} { lappend inputs [list $chain $bterm] }
}
set inputs [lsort -integer -index 0 $inputs]
if {![llength $inputs]} { error "scan_chains: no scan inputs" }

set text {}
set lengths {}
foreach input $inputs {
    lassign $input chain bterm
    set lines {}
    set total 0
    set total_inversions 0
    set known 1

    # Base segment from a net to a tile pin or scan_out
    set from [$bterm getName]
    set net [$bterm getNet]
    while 1 {
        set flops {}
        set inversions 0
        lassign [next_step $net 0 $from] kind object inversions
        while {$kind eq "flop"} {
            lappend flops [plain [$object getName]]
            incr inversions
            lassign [next_step [[$object findITerm QN] getNet] $inversions [$object getName]] kind object inversions
        }
        set to [expr {$kind eq "port" ? [$object getName] : "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"}]
        if {[llength $flops]} {
            lappend lines [list $from $to [llength $flops] $inversions - {*}$flops]
        } elseif {$from ne $to && [string match scan_in* $from]} {
            error "scan_chains: chain $chain has no flop between $from and $to"
        }
        incr total [llength $flops]
        incr total_inversions $inversions
        if {$kind eq "port"} break

        # Through the tile, by its own chain file
        set tile [plain [[$object getInst] getName]]
        set in_pin [[$object getMTerm] getName]
        set out_pin [string map {_in\[ _out\[} $in_pin]
        if {[dict exists $tile_segments $in_pin]} {
            set segment [dict get $tile_segments $in_pin]
            lassign $segment - out count turns lockup
            if {$out ne $out_pin} { error "scan_chains: tile segment $in_pin ends at $out" }
            set lockup [expr {$lockup eq "-" ? "-" : "$tile/$lockup"}]
            lappend lines [list $tile/$in_pin $tile/$out_pin $count $turns $lockup \
                {*}[lmap name [lrange $segment 5 end] { string cat $tile/ $name }]]
            incr total $count
            incr total_inversions $turns
        } else {
            set known 0
        }
        set from $tile/$out_pin
        set net [[[$object getInst] findITerm $out_pin] getNet]
        if {$net eq "NULL"} { error "scan_chains: chain $chain stops at $from" }
    }
    if {[$object getName] ne "scan_out\[$chain\]"} { error "scan_chains: chain $chain ends at [$object getName]" }

    lappend text "# chain $chain: [expr {$known ? "$total flops, $total_inversions inversions" : "tile contents not given"}]"
    lappend text {*}[lmap line $lines { join $line " " }]
    lappend lengths $total
}

set file [open $::env(CHAINS_FILE) w]
puts $file "# scan_in scan_out flops inversions lockup_latch flops_in_shift_order"
puts $file [join $text "\n"]
close $file

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan_chains: %d chains of %d to %d flops, %.2f%% apart" [llength $lengths] $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]
