# ============================================================================
# scan_chains.tcl : column chain definitions across base and tiles
# ============================================================================

foreach name {DB TILE_CHAINS CHAINS_FILE CHAINS_LIBS CHAINS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "scan_chains: $name is not set" }
}

foreach lib $::env(CHAINS_LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# The shift clock of each segment is read from timing in shift mode
set ::env(ICU_MODE) shift
read_sdc $::env(CHAINS_SDC)

# ----------------------------------------------------------------------------
# Tile segments
# ----------------------------------------------------------------------------

# The tile's chain file has one line per segment: input port, output port,
# flop count, inversions, lockup latch or "-", then the flops in shift order.
# Its header names the clock port that every segment shifts on.
set tile_segments [dict create]
set tile_clock ""
set tile_chains $::env(TILE_CHAINS)
if {[file exists $tile_chains]} {
    set file [open $tile_chains]
    while {[gets $file line] >= 0} {
        if {[regexp {^#.*every segment shifts on (\S+)} $line -> tile_clock]} continue
        if {[string match "#*" $line] || ![llength $line]} continue
        dict set tile_segments [lindex $line 0] $line
    }
    close $file
    if {$tile_clock eq ""} { error "scan_chains: $tile_chains names no shift clock" }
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
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst $inversions]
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

# The one clock that reaches the pins in shift mode
proc shift_clock {pins where} {
    set clocks {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "scan_chains: no pin $name" }
        lappend clocks {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "scan_chains: $where shifts on [llength $clocks] clocks ([join $clocks {, }])"
    }
    return $clocks
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is written in shift order, one line a segment, in the form of
# the tile's chain file with the segment's shift clock before the flops:
# input, output, flop count, inversions, lockup latch or "-", clock, then
# the flops. Tile segments are named by instance and pin, and their flops
# carry the instance's name.
proc plain {name} { string map {\\ {}} $name }

set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} { lappend inputs [list $chain $bterm] }
}
set inputs [lsort -integer -index 0 $inputs]
if {![llength $inputs]} { error "scan_chains: no scan inputs" }

set text {}
set lengths {}
set used_clocks {}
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
        set clock_pins {}
        set inversions 0
        set lockup -
        lassign [next_step $net 0 $from] kind object inversions
        while {$kind eq "flop"} {
            lappend flops [plain [$object getName]]
            lappend clock_pins "[$object getName]/CLK"
            incr inversions
            lassign [next_step [[$object findITerm QN] getNet] $inversions [$object getName]] kind object inversions
        }

        # Lockup latch at the end of the piece into tile 0
        if {$kind eq "latch"} {
            set lockup [plain [$object getName]]
            lappend clock_pins "[$object getName]/CLK"
            lassign [next_step [[$object findITerm Q] getNet] $inversions $lockup] kind object inversions
            if {$kind ni {tile port}} { error "scan_chains: $lockup is not the last cell of its segment" }
        }
        set to [expr {$kind eq "port" ? [$object getName] : "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"}]
        if {[llength $flops]} {
            set clock [shift_clock $clock_pins "the base segment from $from"]
            lappend used_clocks $clock
            lappend lines [list $from $to [llength $flops] $inversions $lockup $clock {*}$flops]
        } elseif {$from ne $to && [string match scan_in* $from]} {
            error "scan_chains: chain $chain has no flop between $from and $to"
        }
        incr total [llength $flops]
        incr total_inversions $inversions
        if {$kind eq "port"} break

        # Through the tile, by its own chain file, on the clock at its pin
        set inst [$object getInst]
        set tile [plain [$inst getName]]
        set in_pin [[$object getMTerm] getName]
        set out_pin [string map {_in\[ _out\[} $in_pin]
        if {[dict exists $tile_segments $in_pin]} {
            set segment [dict get $tile_segments $in_pin]
            lassign $segment - out count turns lockup
            if {$out ne $out_pin} { error "scan_chains: tile segment $in_pin ends at $out" }
            set lockup [expr {$lockup eq "-" ? "-" : "$tile/$lockup"}]
            set clock [shift_clock [list "[$inst getName]/$tile_clock"] "$tile/$in_pin"]
            lappend used_clocks $clock
            lappend lines [list $tile/$in_pin $tile/$out_pin $count $turns $lockup $clock \
                {*}[lmap name [lrange $segment 5 end] { string cat $tile/ $name }]]
            incr total $count
            incr total_inversions $turns
        } else {
            set known 0
        }
        set from $tile/$out_pin
        set net [[$inst findITerm $out_pin] getNet]
        if {$net eq "NULL"} { error "scan_chains: chain $chain stops at $from" }
    }
    if {[$object getName] ne "scan_out\[$chain\]"} { error "scan_chains: chain $chain ends at [$object getName]" }

    lappend text "# chain $chain: [expr {$known ? "$total flops, $total_inversions inversions" : "tile contents not given"}]"
    lappend text {*}[lmap line $lines { join $line " " }]
    lappend lengths $total
}

set file [open $::env(CHAINS_FILE) w]
puts $file "# scan_in scan_out flops inversions lockup_latch shift_clock flops_in_shift_order"
puts $file [join $text "\n"]
close $file

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan_chains: %d chains of %d to %d flops, %.2f%% apart, shifting on %s" [llength $lengths] \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] [join [lsort -unique $used_clocks] {, }]]
