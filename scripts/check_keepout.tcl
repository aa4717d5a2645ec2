# ============================================================================
# check_keepout.tcl : droop monitor keep-out at the tile and column
# ============================================================================

set keepout_um 10.0
set tile_layers {M1 M2 M3 M4 M5 M6}

foreach name {KEEPOUT_DEF KEEPOUT_LEFS KEEPOUT_LEVEL KEEPOUT_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "check_keepout: FAIL, the check could not run"
        exit 1
    }
}

# Misses are counted by kind, and the first few of each kind are printed.
set misses [dict create]

proc miss {kind message} {
    global misses
    dict incr misses $kind
    if {[dict get $misses $kind] <= 5} { puts "MISS  $message" }
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc um {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
    lassign $box x1 y1 x2 y2
    return "([um $x1] [um $y1]) to ([um $x2] [um $y2])"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc read_inputs {} {
    if {$::env(KEEPOUT_LEVEL) ni {tile column}} { error "KEEPOUT_LEVEL must be tile or column" }
    if {$::env(KEEPOUT_STAGE) ni {place final}} { error "KEEPOUT_STAGE must be place or final" }
    foreach lef $::env(KEEPOUT_LEFS) {
        if {![file readable $lef]} { error "cannot read $lef" }
        read_lef $lef
    }
    if {![file readable $::env(KEEPOUT_DEF)]} { error "cannot read $::env(KEEPOUT_DEF)" }
    read_def $::env(KEEPOUT_DEF)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "$::env(KEEPOUT_DEF) holds no cells" }
}

# The northeast corner of a tile's outline, in the coordinates of the DEF
proc keepout_box {x1 y1 x2 y2 orient} {
    global keepout_um
    set size [expr {round($keepout_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    switch -- $orient {
        R0      { return [list [expr {$x2 - $size}] [expr {$y2 - $size}] $x2 $y2] }
        MX      { return [list [expr {$x2 - $size}] $y1 $x2 [expr {$y1 + $size}]] }
        MY      { return [list $x1 [expr {$y2 - $size}] [expr {$x1 + $size}] $y2] }
        R180    { return [list $x1 $y1 [expr {$x1 + $size}] [expr {$y1 + $size}]] }
        default { error "tile orientation $orient is not handled" }
    }
}

# Boxes of a level: one keep-out for the tile, one per tile instance for the column
proc keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    if {$::env(KEEPOUT_LEVEL) eq "tile"} {
        set die [$block getDieArea]
        lappend boxes tile [keepout_box [$die xMin] [$die yMin] [$die xMax] [$die yMax] R0]
        return $boxes
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "icu_tile"} continue
        set box [$inst getBBox]
        lappend boxes [$inst getName] \
            [keepout_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
    if {[llength $boxes] != 16} { error "the column holds [expr {[llength $boxes] / 2}] tiles, not 8" }
    return $boxes
}

# Rectangles of a routed net as {layer x1 y1 x2 y2}; a via gives its cut
# and both metal layers.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::new_dbWirePathItr]
    set path     [odb::new_dbWirePath]
    set item     [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend shapes [list [$layer getName] {*}$box]
                }
            } else {
                lappend shapes [list [[$item cget -layer] getName] {*}$box]
            }
        }
    }
    odb::delete_dbWirePathShape $item
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
    return $shapes
}

proc inside {shape box} {
    lassign $shape layer sx1 sy1 sx2 sy2
    lassign $box x1 y1 x2 y2
    expr {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1}
}

# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------

proc check_cells {boxes} {
    global tile_layers
    set block [ord::get_db_block]
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "icu_tile"} continue
        set bbox [$inst getBBox]
        foreach {tile box} $boxes {
            if {[overlaps $bbox {*}$box]} {
                incr found
                miss cell "cell [$inst getName] lies in the keep-out of $tile"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                # The column's bump pads are supply above M6, allowed as the straps are.
                if {$::env(KEEPOUT_LEVEL) eq "column" && $supply
                    && [[$pin_box getTechLayer] getName] ni $tile_layers} continue
                foreach {tile box} $boxes {
                    if {[overlaps $pin_box {*}$box]} {
                        incr found
                        miss pin "pin [$bterm getName] lies in the keep-out of $tile"
                    }
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Supply shapes
# ----------------------------------------------------------------------------

# Inside the tile no supply shape may enter the keep-out. Over the column,
# straps on M7 and above may cross it, since the monitor takes its supply
# from them, and are only counted.
proc check_supply {boxes} {
    global tile_layers
    set block [ord::get_db_block]
    set found 0
    set crossing [dict create]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                foreach {tile box} $boxes {
                    if {![overlaps $shape {*}$box]} continue
                    if {$::env(KEEPOUT_LEVEL) eq "column" && $layer ni $tile_layers} {
                        dict incr crossing $layer
                    } else {
                        incr found
                        miss supply "[$net getName] has a $layer shape in the keep-out of $tile"
                    }
                }
            }
        }
    }
    if {[dict size $crossing]} {
        set text {}
        dict for {layer count} $crossing { lappend text "$count on $layer" }
        puts "INFO  supply shapes over the keep-outs, allowed: [join $text {, }]"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

proc check_signals {boxes} {
    set block [ord::get_db_block]
    set found  0
    set routed 0
    set nets   0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        incr nets
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set seen {}
        foreach shape [wire_shapes $wire] {
            foreach {tile box} $boxes {
                set key "$tile [lindex $shape 0]"
                if {[inside $shape $box] && $key ni $seen} {
                    lappend seen $key
                    incr found
                    miss signal "[$net getName] has a [lindex $shape 0] wire in the keep-out of $tile"
                }
            }
        }
    }
    puts "INFO  $routed of $nets signal nets routed"
    if {$::env(KEEPOUT_STAGE) eq "final" && $routed == 0} {
        error "the final DEF holds no signal routing"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Column blockages
# ----------------------------------------------------------------------------

# The column keeps its own signals off M7 by a blockage that lets supply through.
proc check_column_blockages {boxes} {
    set block [ord::get_db_block]
    set found 0
    foreach {tile box} $boxes {
        lassign $box x1 y1 x2 y2
        set covered 0
        foreach obstruction [$block getObstructions] {
            set obox [$obstruction getBBox]
            if {[[$obox getTechLayer] getName] ne "M7"} continue
            if {[$obox xMin] <= $x1 && [$obox yMin] <= $y1 && [$obox xMax] >= $x2 && [$obox yMax] >= $y2} {
                set covered 1
            }
        }
        if {!$covered} {
            incr found
            miss blockage "no M7 signal blockage covers the keep-out of $tile"
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    read_inputs
    set boxes [keepouts]
    foreach {tile box} $boxes { puts "INFO  keep-out of $tile: [box_text $box]" }
    set cells   [check_cells $boxes]
    set supply  [check_supply $boxes]
    set signals [check_signals $boxes]
    set blocked [expr {$::env(KEEPOUT_LEVEL) eq "column" ? [check_column_blockages $boxes] : 0}]
} message]} {
    puts "ERROR $message"
    puts "check_keepout: FAIL, the check could not run"
    exit 1
}

set count [expr {[llength $boxes] / 2}]
if {!$cells}   { puts "PASS  no cell or pin in the $count keep-outs" }
if {!$signals} { puts "PASS  no signal wire in the $count keep-outs, on any layer" }
if {!$supply} { puts "PASS  no supply shape on M1 to M6 in the $count keep-outs" }
if {$::env(KEEPOUT_LEVEL) eq "column" && !$blocked} { puts "PASS  M7 signal blockage over each of the $count keep-outs" }

set total 0
dict for {kind number} $misses {
    if {$number > 5} { puts "MISS  [expr {$number - 5}] more of kind $kind" }
    incr total $number
}
if {$total} {
    puts "check_keepout: FAIL, $total misses"
    exit 1
}
puts "check_keepout: PASS"
exit 0
