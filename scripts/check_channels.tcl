# ============================================================================
# check_channels.tcl : channel widths and side strips of the column
# ============================================================================

set limits [dict create \
    channel_um  10.0 \
    strip_um     5.0 \
    tiles        8 \
]

foreach name {CHANNELS_DEF CHANNELS_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "check_channels: FAIL, the check could not run"
        exit 1
    }
}

set misses 0

proc miss {message} {
    global misses
    incr misses
    puts "MISS  $message"
}

proc um {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc read_inputs {} {
    foreach lef $::env(CHANNELS_LEFS) {
        if {![file readable $lef]} { error "cannot read $lef" }
        read_lef $lef
    }
    if {![file readable $::env(CHANNELS_DEF)]} { error "cannot read $::env(CHANNELS_DEF)" }
    read_def $::env(CHANNELS_DEF)
    if {[ord::get_db_block] eq "NULL"} { error "$::env(CHANNELS_DEF) holds no design" }
}

# Tile outlines from south to north, as {name x1 y1 x2 y2}
proc tiles {} {
    global limits
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "icu_tile"} continue
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            error "tile [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $tiles] != [dict get $limits tiles]} {
        error "the column holds [llength $tiles] tiles, not [dict get $limits tiles]"
    }
    return [lsort -integer -index 2 $tiles]
}

proc soft_blockages {} {
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc within {x1 y1 x2 y2 box} {
    lassign $box bx1 by1 bx2 by2
    expr {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2}
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The base has no outline of its own. Its top is the top of the highest
# standard cell below tile 0 that stands outside the soft blockages, which
# mark the channels and strips, so that channel cells do not shorten the
# channel.
proc base_top {tile_bottom} {
    set blockages [soft_blockages]
    set top ""
    set counted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match BLOCK* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        if {[$box yMax] > $tile_bottom} continue
        set blocked 0
        foreach blockage $blockages {
            if {[within [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blockage]} { set blocked 1; break }
        }
        if {$blocked} continue
        incr counted
        if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
    }
    if {$top eq ""} { error "no base cell lies below tile 0" }
    puts "INFO  base top at [um $top] um, from $counted cells, [llength $blockages] soft blockages"
    return $top
}

proc check_channels {tiles} {
    global limits
    set limit [dict get $limits channel_um]
    set unit  [[ord::get_db_block] getDbUnitsPerMicron]

    set below [base_top [lindex $tiles 0 2]]
    set lower base
    set widest 0.0
    foreach tile $tiles {
        lassign $tile name x1 y1 x2 y2
        set width [expr {double($y1 - $below) / $unit}]
        set widest [expr {max($widest, $width)}]
        set text "channel from $lower to $name [format %.3f $width] um"
        if {$width > $limit} {
            miss "$text, over $limit um"
        } elseif {$width <= 0} {
            miss "$text, the two overlap"
        } else {
            puts "INFO  $text"
        }
        set below $y2
        set lower $name
    }
    return $widest
}

# ----------------------------------------------------------------------------
# Side strips
# ----------------------------------------------------------------------------

proc check_strips {tiles} {
    global limits
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set limit [dict get $limits strip_um]

    # Width and rows beside every tile
    set narrowest ""
    foreach tile $tiles {
        lassign $tile name x1 y1 x2 y2
        foreach side {west east} {
            if {$side eq "west"} {
                set sx1 [$die xMin]; set sx2 $x1
            } else {
                set sx1 $x2; set sx2 [$die xMax]
            }
            set width [expr {double($sx2 - $sx1) / $unit}]
            if {$narrowest eq "" || $width < $narrowest} { set narrowest $width }
            if {$width < $limit} { miss "$side strip beside $name is [format %.3f $width] um, under $limit um" }

            set rows 0
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[$box xMin] >= $sx1 && [$box xMax] <= $sx2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} { incr rows }
            }
            if {!$rows} { miss "$side strip beside $name holds no row" }
            set strip($name,$side) [list $sx1 $sx2 $y1 $y2 $rows]
        }
    }

    # One buffer per control port, in the strip on its side
    set ports 0
    set outside 0
    set beside 0
    set bits [dict create west 0 east 0]
    foreach bterm [$block getBTerms] {
        if {![regexp {^ctrl_(west|east)\[([0-9]+)\]$} [$bterm getName] -> side bit]} continue
        dict set bits $side [expr {max([dict get $bits $side], $bit + 1)}]
    }
    foreach side {west east} {
        if {[dict get $bits $side] == 0} { error "the column has no ctrl_$side port" }
    }
    foreach bterm [$block getBTerms] {
        if {![regexp {^ctrl_(west|east)\[([0-9]+)\]$} [$bterm getName] -> side bit]} continue
        incr ports
        set driver ""
        if {[$bterm getNet] ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
        }
        if {$driver eq "" || [string match BLOCK* [[$driver getMaster] getType]]} {
            incr outside
            miss "port [$bterm getName] has no buffer of its own"
            continue
        }
        set box [$driver getBBox]
        set tile [lindex $tiles [expr {$bit / ([dict get $bits $side] / [llength $tiles])}] 0]
        lassign $strip($tile,$side) sx1 sx2 y1 y2
        if {[$box xMin] < $sx1 || [$box xMax] > $sx2} {
            incr outside
            miss "buffer [$driver getName] of [$bterm getName] is not in the $side strip"
        } elseif {[$box yMin] >= $y1 && [$box yMax] <= $y2} {
            incr beside
        }
    }
    puts "INFO  $ports control ports, $beside buffers beside their own tile, $outside outside their strip"
    return $narrowest
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    read_inputs
    set tiles [tiles]
    set widest [check_channels $tiles]
    set narrowest [check_strips $tiles]
} message]} {
    puts "ERROR $message"
    puts "check_channels: FAIL, the check could not run"
    exit 1
}

set channel_limit [dict get $limits channel_um]
set strip_limit   [dict get $limits strip_um]
if {$widest <= $channel_limit} {
    puts "PASS  widest channel [format %.3f $widest] um, at most $channel_limit um"
}
if {$narrowest >= $strip_limit && !$misses} {
    puts "PASS  side strips at least [format %.3f $narrowest] um wide, with rows, holding every control buffer"
}
if {$misses} {
    puts "check_channels: FAIL, $misses misses"
    exit 1
}
puts "check_channels: PASS"
exit 0
