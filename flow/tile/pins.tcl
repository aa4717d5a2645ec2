# ============================================================================
# pins.tcl : tile pins by edge, in bit order, clear of the straps
# ============================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set unit   [$block getDbUnitsPerMicron]
set keep   [expr {round($::env(KEEPOUT_SIZE) * $unit)}]
set corner [expr {round(0.54 * $unit)}]

# ----------------------------------------------------------------------------
# Pin sites
# ----------------------------------------------------------------------------

# Sites on one layer between lo and hi: every step-th track, skipping tracks
# within a pitch and a width of a supply strap on that layer. The width is
# needed on M6, whose straps are wide metal and want 72 nm of spacing.
proc pin_sites {layer_name step lo hi} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set pitch [$layer getPitch]
    set upright [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$upright ? [$grid getGridX] : [$grid getGridY]}]

    set clear [expr {$pitch + [$layer getWidth]}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$upright} {
                    lappend straps [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
                } else {
                    lappend straps [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
                }
            }
        }
    }

    set sites {}
    set last  -1000000000
    foreach track $tracks {
        if {$track < $lo || $track > $hi || $track - $last < $step * $pitch} continue
        set free 1
        foreach strap $straps {
            if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} { set free 0; break }
        }
        if {!$free} continue
        lappend sites [list $track $layer_name]
        set last $track
    }
    return $sites
}

# Sites of several {layer step} pairs, in order along the edge
proc edge_sites {layers lo hi} {
    set sites {}
    foreach pair $layers { lappend sites {*}[pin_sites {*}$pair $lo $hi] }
    return [lsort -integer -index 0 $sites]
}

# Bits of a bus, lowest first, or the scalar port itself
proc bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} { return [list $port] }
        if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
            lappend found [list $index $port]
        }
    }
    if {![llength $found]} { error "pins: no port $name" }
    return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# A pin of the layer's least width and three pitches deep, which meets the
# least area of M3 to M6, on the edge at the given track. The shape is drawn
# directly, because place_pin moves pins off tracks next to straps that reach
# the edge, which would part an in/out pair.
proc make_pin {port side layer_name track} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [$layer getWidth]
    set half  [expr {$width / 2}]
    set depth [expr {3 * [$layer getPitch]}]

    switch $side {
        south { set box [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [expr {[$die yMin] + $depth}]] }
        north { set box [list [expr {$track - $half}] [expr {[$die yMax] - $depth}] [expr {$track + $half}] [$die yMax]] }
        west  { set box [list [$die xMin] [expr {$track - $half}] [expr {[$die xMin] + $depth}] [expr {$track + $half}]] }
        east  { set box [list [expr {[$die xMax] - $depth}] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]] }
    }

    set bterm [$block findBTerm $port]
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}

# Spreads the slots evenly over the sites and places each slot's ports
proc place_slots {edge slots sites} {
    set count [llength $sites]
    set need  [llength $slots]
    puts "pins: $edge edge holds $need slots on $count sites"
    if {$need > $count} { error "pins: $edge edge needs $need sites and has $count" }

    for {set slot 0} {$slot < $need} {incr slot} {
        lassign [lindex $sites [expr {($slot * $count) / $need + ($count / $need) / 2}]] track layer
        foreach {side port} [lindex $slots $slot] {
            if {$port ne ""} { make_pin $port $side $layer $track }
        }
    }
}

# ----------------------------------------------------------------------------
# North and south
# ----------------------------------------------------------------------------

# Each slot is one x for a south port and the north port above it. Channels
# run west to east in order, with the clock, reset, test and chain ports in
# the middle, between the west-bound and east-bound channels.
set valid_in  [bits in_valid]
set valid_out [bits out_valid]
set word_in   [bits in_word]
set word_out  [bits out_word]
set channels  [llength $valid_in]
set width     [expr {[llength $word_in] / $channels}]

proc channel_slots {first last valid_in valid_out word_in word_out width} {
    set slots {}
    for {set channel $first} {$channel <= $last} {incr channel} {
        lappend slots [list south [lindex $valid_in $channel] north [lindex $valid_out $channel]]
        for {set bit [expr {$channel * $width}]} {$bit < ($channel + 1) * $width} {incr bit} {
            lappend slots [list south [lindex $word_in $bit] north [lindex $word_out $bit]]
        }
    }
    return $slots
}

set middle [list \
    [list south clk          north ""] \
    [list south rst_in       north rst_out] \
    [list south scan_en_in   north scan_en_out] \
    [list south test_mode_in north test_mode_out]]
foreach up_in [bits scan_up_in] up_out [bits scan_up_out] {
    lappend middle [list south $up_in north $up_out]
}
foreach down_out [bits scan_down_out] down_in [bits scan_down_in] {
    lappend middle [list south $down_out north $down_in]
}

set buses  [list $valid_in $valid_out $word_in $word_out $width]
set slots  [concat \
    [channel_slots 0 [expr {$channels / 2 - 1}] {*}$buses] \
    $middle \
    [channel_slots [expr {$channels / 2}] [expr {$channels - 1}] {*}$buses]]

# North pins stay west of the keep-out, and south pins share their x.
set sites [edge_sites {{M3 2} {M5 2}} [expr {[$die xMin] + $corner}] [expr {[$die xMax] - $keep - $corner}]]
place_slots north-south $slots $sites

# ----------------------------------------------------------------------------
# West and east
# ----------------------------------------------------------------------------

# A side edge of the outline that the utilization sets holds 24N pins only
# with a pin on every M4 track, so M4 pins take one track and M6 pins, which
# lie between the straps, two.
set west_slots [lmap port [bits ctrl_west] { list west $port }]
set east_slots [lmap port [bits ctrl_east] { list east $port }]

set sites [edge_sites {{M4 1} {M6 2}} [expr {[$die yMin] + $corner}] [expr {[$die yMax] - $corner}]]
place_slots west $west_slots $sites

# East pins stay below the keep-out.
set sites [edge_sites {{M4 1} {M6 2}} [expr {[$die yMin] + $corner}] [expr {[$die yMax] - $keep - $corner}]]
place_slots east $east_slots $sites
