# ============================================================================
# check_floorplan.tcl : tile floorplan targets on a placed or final DEF
# ============================================================================

set targets [dict create \
    utilization     58.0 \
    tolerance       1.0 \
    keepout         10.0 \
    aspect          2.0 \
    top_layer       M6 \
]

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# Edge and pin layers of every port, by port or bus name
set edges {
    south  {M3 M5}  {clk rst_in in_valid in_word scan_en_in test_mode_in scan_up_in scan_down_out}
    north  {M3 M5}  {rst_out out_valid out_word scan_en_out test_mode_out scan_up_out scan_down_in}
    west   {M4 M6}  {ctrl_west}
    east   {M4 M6}  {ctrl_east}
}

# Misses are counted by kind, and the first few of each kind are printed.
set misses [dict create]

proc miss {kind message} {
    global misses
    dict incr misses $kind
    if {[dict get $misses $kind] <= 5} { puts "MISS  $message" }
}

proc summarize_misses {} {
    global misses
    set total 0
    dict for {kind count} $misses {
        if {$count > 5} { puts "MISS  [expr {$count - 5}] more of kind $kind" }
        incr total $count
    }
    return $total
}

proc pass {message} {
    puts "PASS  $message"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name} {
    global config
    if {![dict exists $config $name]} { error "$::env(FLOORPLAN_CONFIG) sets no $name" }
    return [dict get $config $name]
}

proc read_inputs {} {
    global config
    foreach name {FLOORPLAN_DEF FLOORPLAN_CONFIG FLOORPLAN_STAGE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    if {$::env(FLOORPLAN_STAGE) ni {place final}} {
        error "FLOORPLAN_STAGE must be place or final, not $::env(FLOORPLAN_STAGE)"
    }

    # Plain 'export NAME = value' lines of the flow's settings
    set config [dict create]
    set file [open $::env(FLOORPLAN_CONFIG)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set config $name $value
        }
    }
    close $file

    set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }

    if {![file readable $::env(FLOORPLAN_DEF)]} { error "cannot read $::env(FLOORPLAN_DEF)" }
    read_def $::env(FLOORPLAN_DEF)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getDieArea] eq "NULL"} { error "$::env(FLOORPLAN_DEF) holds no design" }
    if {[llength [$block getBTerms]] == 0} { error "$::env(FLOORPLAN_DEF) holds no pins" }
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Centre lines of a routed wire as {layer x1 y1 x2 y2}; a via is a point on
# its top layer. Branches start from the point that their junction names.
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set previous {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            set previous $points([$decoder getJunctionValue])
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            set points([$decoder getJunctionId]) $point
            if {[llength $previous]} {
                lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$point]
            } else {
                lappend segments [list [[$decoder getLayer] getName] {*}$point {*}$point]
            }
            set previous $point
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            if {[llength $previous]} {
                lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$previous]
            }
        }
    }
    rename $decoder ""
    return $segments
}

proc layer_rank {name} {
    global layers
    return [lsearch -exact $layers $name]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc check_settings {} {
    global targets
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    set width  [setting TILE_WIDTH]
    set height [setting TILE_HEIGHT]
    set ratio  [expr {double($width) / $height}]
    if {abs($ratio - [dict get $targets aspect]) > 0.01} {
        miss outline "outline $width x $height um is $ratio:1, not 2:1"
    } else {
        pass "outline $width x $height um, 2:1"
    }

    if {abs([$die dx] - $width * $unit) > 1 || abs([$die dy] - $height * $unit) > 1} {
        miss outline "die [expr {[$die dx] / double($unit)}] x [expr {[$die dy] / double($unit)}] um differs from the settings"
    }

    set keepout [setting KEEPOUT_SIZE]
    if {$keepout != [dict get $targets keepout]} {
        miss settings "keep-out setting is $keepout um, not [dict get $targets keepout]"
    }

    set top [setting MAX_ROUTING_LAYER]
    set bottom [setting MIN_ROUTING_LAYER]
    if {[layer_rank $top] < 0 || [layer_rank $top] > [layer_rank [dict get $targets top_layer]]} {
        miss settings "routing goes up to $top, above [dict get $targets top_layer]"
    } elseif {[layer_rank $bottom] < 0 || [layer_rank $bottom] > [layer_rank $top]} {
        miss settings "routing layers $bottom to $top are not a range"
    } else {
        pass "routing layers $bottom to $top"
    }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

proc check_keepout {} {
    global targets
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set unit  [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set size  [expr {round([dict get $targets keepout] * $unit)}]
    set x2 [$die xMax]
    set y2 [$die yMax]
    set x1 [expr {$x2 - $size}]
    set y1 [expr {$y2 - $size}]

    # Blockages must cover the whole box
    set placement 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { set placement 1 }
    }
    if {!$placement} { miss keepout "no placement blockage covers the keep-out" }

    set routing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            lappend routing [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
        if {$layer ni $routing} { miss keepout "no $layer routing blockage covers the keep-out" }
    }

    # Nothing placed in it
    set inside 0
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
            incr inside
            miss keepout_cell "cell [$inst getName] lies in the keep-out"
        }
    }

    # No wire of any net in it, supply included, and none above the top layer
    set wires 0
    set high  0
    set top   [layer_rank [dict get $targets top_layer]]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {[layer_rank $layer] > $top} {
                    incr high
                    miss top_layer "[$net getName] has a supply shape on $layer"
                }
                if {[layer_rank $layer] <= $top && [overlaps $box $x1 $y1 $x2 $y2]} {
                    incr wires
                    miss keepout_wire "[$net getName] has a $layer shape in the keep-out"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set above  {}
        set across {}
        foreach segment [wire_segments $wire] {
            lassign $segment layer sx1 sy1 sx2 sy2
            if {[layer_rank $layer] > $top && $layer ni $above} { lappend above $layer }
            if {min($sx1, $sx2) < $x2 && max($sx1, $sx2) > $x1 && min($sy1, $sy2) < $y2 && max($sy1, $sy2) > $y1
                && $layer ni $across} { lappend across $layer }
        }
        foreach layer $above {
            incr high
            miss top_layer "[$net getName] is routed on $layer"
        }
        foreach layer $across {
            incr wires
            miss keepout_wire "[$net getName] has a $layer shape in the keep-out"
        }
    }

    if {$placement && [llength $routing] >= 6 && !$inside && !$wires} {
        pass "keep-out [dict get $targets keepout] x [dict get $targets keepout] um: blocked, no cell, no wire"
    }
    if {!$high} { pass "no shape above [dict get $targets top_layer]" }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc planned_edge {port} {
    global edges
    regsub {\[[0-9]+\]$} $port "" name
    foreach {edge layers names} $edges {
        if {$name in $names} { return [list $edge $layers] }
    }
    return {}
}

proc check_pins {} {
    global targets
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set size  [expr {round([dict get $targets keepout] * $unit)}]

    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set plan [planned_edge $port]
        if {![llength $plan]} {
            incr wrong
            miss pin_name "port $port has no planned edge"
            continue
        }
        lassign $plan edge allowed

        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            incr wrong
            miss pin_placed "port $port has no placed pin"
            continue
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set side  {}
                if {[$box yMin] <= [$die yMin]} { lappend side south }
                if {[$box yMax] >= [$die yMax]} { lappend side north }
                if {[$box xMin] <= [$die xMin]} { lappend side west }
                if {[$box xMax] >= [$die xMax]} { lappend side east }
                if {$side ne $edge} {
                    incr wrong
                    miss pin_edge "port $port is on [expr {[llength $side] ? $side : "no edge"}], planned $edge"
                } elseif {$layer ni $allowed} {
                    incr wrong
                    miss pin_layer "port $port is on $layer, planned [join $allowed { or }]"
                } elseif {$edge eq "east" && [$box yMax] > [$die yMax] - $size} {
                    incr wrong
                    miss pin_keepout "port $port reaches into the keep-out's side of the east edge"
                } elseif {$edge eq "north" && [$box xMax] > [$die xMax] - $size} {
                    incr wrong
                    miss pin_keepout "port $port reaches into the keep-out's side of the north edge"
                }
                set centre($port) [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }

    # Each word bit crosses the channel straight up
    set pairs 0
    foreach port [array names centre in_*] {
        set twin [string map {in_ out_} $port]
        if {![info exists centre($twin)]} continue
        incr pairs
        if {$centre($port) != $centre($twin)} {
            incr wrong
            miss pin_pair "$port and $twin are [expr {abs($centre($port) - $centre($twin)) / double($unit)}] um apart in x"
        }
    }
    if {!$wrong} { pass "$count pins on their planned edges and layers, $pairs in/out pairs aligned" }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

proc check_utilization {} {
    global targets
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set square [expr {double($unit) * $unit}]
    set core  [$block getCoreArea]

    # Cells and taps count; fill and decap cells do not.
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $square}]
    }

    set size [expr {[dict get $targets keepout] * $unit}]
    set dx [expr {min([$core xMax], [[$block getDieArea] xMax]) - max([$core xMin], [[$block getDieArea] xMax] - $size)}]
    set dy [expr {min([$core yMax], [[$block getDieArea] yMax]) - max([$core yMin], [[$block getDieArea] yMax] - $size)}]
    set keepout [expr {$dx > 0 && $dy > 0 ? $dx * $dy / $square : 0.0}]
    set free [expr {double([$core dx]) * [$core dy] / $square - $keepout}]
    set utilization [expr {100.0 * $cells / $free}]

    set target [dict get $targets utilization]
    set tolerance [dict get $targets tolerance]
    set figure [format "utilization %.1f%% (%.1f of %.1f um2)" $utilization $cells $free]
    if {$::env(FLOORPLAN_STAGE) eq "place"} {
        if {$utilization >= $target + $tolerance} {
            miss utilization "$figure at placement, not below [expr {$target + $tolerance}]%"
        } else {
            pass "$figure at placement, below [expr {$target + $tolerance}]%"
        }
    } elseif {abs($utilization - $target) > $tolerance} {
        miss utilization "$figure, not within $tolerance of $target%"
    } else {
        pass "$figure, within $tolerance of $target%"
    }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    read_inputs
    check_settings
    check_keepout
    check_pins
    check_utilization
} message]} {
    puts "ERROR $message"
    puts "check_floorplan: FAIL, the check could not run"
    exit 1
}

set total [summarize_misses]
if {$total} {
    puts "check_floorplan: FAIL, $total misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
