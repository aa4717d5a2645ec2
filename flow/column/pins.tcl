# ============================================================================
# pins.tcl : column pins beside the tile pins they feed
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]
column::plan_design

set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]
set edge_margin [expr {round(0.54 * $unit)}]

# ----------------------------------------------------------------------------
# Pin sites
# ----------------------------------------------------------------------------

# Tracks of one layer between lo and hi that keep two pitches clear of every
# supply shape on that layer near the edge (from near to far along the
# track), as {track layer} pairs. The straps are wide metal, which asks 72 nm
# of a pin beside it, and one pitch left M5 pins 36 nm from them.
proc free_tracks {layer_name lo hi near far} {
    set block   [ord::get_db_block]
    set layer   [[ord::get_db_tech] findLayer $layer_name]
    set grid    [$block findTrackGrid $layer]
    set margin  [expr {2 * [$layer getPitch]}]
    set upright [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks  [expr {$upright ? [$grid getGridX] : [$grid getGridY]}]

    set taken {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$upright} {
                    if {[$box yMax] < $near || [$box yMin] > $far} continue
                    lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
                } else {
                    if {[$box xMax] < $near || [$box xMin] > $far} continue
                    lappend taken [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < $lo || $track > $hi} continue
        set clear 1
        foreach span $taken {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set clear 0; break }
        }
        if {$clear} { lappend free [list $track $layer_name] }
    }
    return $free
}

# Free tracks of both layers along one edge, within a micron of it
proc edge_tracks {side layers lo hi} {
    set die  [[ord::get_db_block] getDieArea]
    set band [[ord::get_db_block] getDbUnitsPerMicron]
    switch $side {
        south { set near [$die yMin]; set far [expr {[$die yMin] + $band}] }
        west  { set near [$die xMin]; set far [expr {[$die xMin] + $band}] }
        east  { set near [expr {[$die xMax] - $band}]; set far [$die xMax] }
    }
    set sites {}
    foreach layer $layers { lappend sites {*}[free_tracks $layer $lo $hi $near $far] }
    return [lsort -integer -index 0 $sites]
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# A pin of the layer's least width, three pitches deep, drawn directly on its
# track so that it stays in line with the tile pin it feeds.
proc make_pin {port side layer_name track} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half  [expr {[$layer getWidth] / 2}]
    set depth [expr {3 * [$layer getPitch]}]

    switch $side {
        south { set box [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [expr {[$die yMin] + $depth}]] }
        west  { set box [list [$die xMin] [expr {$track - $half}] [expr {[$die xMin] + $depth}] [expr {$track + $half}]] }
        east  { set box [list [expr {[$die xMax] - $depth}] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]] }
    }

    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "pins: no port $port" }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}

# Places ports in the given order, each on the free site nearest its target.
# Sites are taken in rising order, and two pins on one layer keep the given
# number of tracks apart. A target of "" lies just past the previous pin.
proc place_in_order {side ports targets sites steps} {
    set count [llength $sites]
    set need  [llength $ports]
    if {$need > $count} { error "pins: $side edge needs $need sites and has $count" }

    foreach {layer step} $steps {
        set spacing($layer) [expr {$step * [[[ord::get_db_tech] findLayer $layer] getPitch]}]
    }

    set next 0
    array set last {}
    set moved 0
    foreach port $ports target $targets {
        set best -1
        for {set index $next} {$index < $count - ($need - 1)} {incr index} {
            lassign [lindex $sites $index] track layer
            if {[info exists last($layer)] && $track - $last($layer) < $spacing($layer)} continue
            if {$target eq ""} { set best $index; break }
            if {$best < 0 || abs($track - $target) < abs([lindex $sites $best 0] - $target)} {
                set best $index
            } elseif {$track > $target} {
                break
            }
        }
        if {$best < 0} { error "pins: no site left for $port on the $side edge" }

        lassign [lindex $sites $best] track layer
        make_pin $port $side $layer $track
        if {$target ne ""} { set moved [expr {max($moved, abs($track - $target))}] }
        set last($layer) $track
        set next [expr {$best + 1}]
        incr need -1
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "pins: %d ports on the %s edge, at most %.3f um from their targets" \
        [llength $ports] $side [expr {double($moved) / $unit}]]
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

# Position of a tile pin: x for a south pin, y for a side pin
proc tile_pin {tile pin} {
    set iterm [$tile findITerm $pin]
    if {$iterm eq "NULL"} { error "pins: [$tile getName] has no pin $pin" }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icu_tile"} continue
    regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend tiles [list $index $inst]
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]
set bottom_tile [lindex $tiles 0]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Fetch bit i of channel c lies under tile 0's input bit i of channel c, so
# that the intake and issue registers of a channel share one column of the
# base. Each credit follows its channel's word, the clock and reset sit at the
# west end near the root mux and reset synchronizer, and the sync pins sit
# under the tile's own clock pin, between the west and east channels.
set valid    [bits fetch_valid]
set word     [bits fetch_word]
set credit   [bits fetch_credit]
set channels [llength $valid]
set width    [expr {[llength $word] / $channels}]

proc channel_ports {first last} {
    upvar valid valid word word credit credit width width bottom_tile tile
    set result {}
    for {set channel $first} {$channel <= $last} {incr channel} {
        lappend result [lindex $valid $channel] [lindex [tile_pin $tile in_valid\[$channel\]] 0]
        for {set bit [expr {$channel * $width}]} {$bit < ($channel + 1) * $width} {incr bit} {
            lappend result [lindex $word $bit] [lindex [tile_pin $tile in_word\[$bit\]] 0]
        }
        lappend result [lindex $credit $channel] ""
    }
    return $result
}

set middle [lindex [tile_pin $bottom_tile clk] 0]
set order [concat \
    [list clk [$die xMin] rst_n ""] \
    [channel_ports 0 [expr {$channels / 2 - 1}]] \
    [list sync_notify $middle sync_ready ""] \
    [channel_ports [expr {$channels / 2}] [expr {$channels - 1}]]]

set sites [edge_tracks south {M3 M5} [expr {[$die xMin] + $edge_margin}] [expr {[$die xMax] - $edge_margin}]]
place_in_order south [dict keys $order] [dict values $order] $sites {M3 2 M5 2}

# ----------------------------------------------------------------------------
# West edge of the base
# ----------------------------------------------------------------------------

# APB ports from the south, then test and scan ports toward the first channel,
# where the pair muxes take their test clocks. They are spread evenly.
set base_top [expr {round($column::base_rows * $column::row_height * $unit)}]
set ports [concat pclk presetn psel penable pwrite [bits paddr] [bits pwdata] [bits prdata] \
    pready pslverr test_mode scan_en test_clk0 test_clk1 test_clk2 test_clk3 \
    [bits scan_in] [bits scan_out]]
set sites [edge_tracks west {M4 M6} [expr {[$die yMin] + $edge_margin}] [expr {$base_top - $edge_margin}]]
set step  [expr {([lindex $sites end 0] - [lindex $sites 0 0]) / [llength $ports]}]
set targets {}
for {set index 0} {$index < [llength $ports]} {incr index} {
    lappend targets [expr {[lindex $sites 0 0] + ($index + 0.5) * $step}]
}
place_in_order west $ports $targets $sites {M4 2 M6 2}

# ----------------------------------------------------------------------------
# Slice controls beside their tiles
# ----------------------------------------------------------------------------

# Control bit j of tile k leaves the column level with the tile's own pin, so
# that the strip buffer between them sits in one row. As at the tile, M4 pins
# may take every track and M6 pins every second one.
set west_bits [bits ctrl_west]
set east_bits [bits ctrl_east]
set side_bits [expr {[llength $west_bits] / [llength $tiles]}]

foreach tile $tiles {
    set index [lsearch -exact $tiles $tile]
    set box   [$tile getBBox]
    foreach side {west east} bus [list $west_bits $east_bits] {
        set ports {}
        set targets {}
        for {set bit 0} {$bit < $side_bits} {incr bit} {
            lappend ports [lindex $bus [expr {$index * $side_bits + $bit}]]
            lappend targets [lindex [tile_pin $tile ctrl_${side}\[$bit\]] 1]
        }
        set order [lsort -integer -index 1 [lmap port $ports target $targets { list $port $target }]]
        set sites [edge_tracks $side {M4 M6} [$box yMin] [$box yMax]]
        place_in_order $side [lmap item $order { lindex $item 0 }] [lmap item $order { lindex $item 1 }] \
            $sites {M4 1 M6 2}
    }
}
