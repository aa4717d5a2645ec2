# ============================================================================
# scan_stitch.tcl : base scan segments and the scan enable tree
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set unit   [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

set tile0 NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "icu_tile" && [regexp {gen_tile\\?\[0\\?\]} [$inst getName]]} {
        set tile0 $inst
    }
}
if {$tile0 eq "NULL"} { error "scan_stitch: no tile 0" }

# ----------------------------------------------------------------------------
# Flops and their clock domains
# ----------------------------------------------------------------------------

# The clock mux at the root of a pin's clock, through gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL"} { return "" }
        set inst   [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} { lappend flops $inst }
}

# A synchronizer's first stage is stitched right before its second, so
# that it feeds nothing but that stage. Synthesis puts an inverter between
# the two, since the flops have only QN.
set follower [dict create]
foreach inst $flops {
    if {![regexp {^(.*)\.stage1(.*)$} [$inst getName] -> prefix suffix]} continue
    set second [$block findInst "$prefix.stage2$suffix"]
    if {$second eq "NULL"} { error "scan_stitch: [$inst getName] has no second stage" }
    set net [[$second findITerm D] getNet]
    while {[set source [driver $net]] ne "NULL" && [regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    if {$source eq "NULL" || [$source getInst] ne $inst} {
        error "scan_stitch: [$inst getName] does not feed [$second getName]"
    }
    dict set follower $second $inst
}

# Units in stitching order: a flop alone, or a synchronizer's two stages
set units {}
set domains [dict create]
foreach inst $flops {
    if {$inst in [dict values $follower]} continue
    set cells [expr {[dict exists $follower $inst] ? [list [dict get $follower $inst] $inst] : [list $inst]}]
    dict lappend domains [clock_root [$inst findITerm CLK]] [list {*}[centre $inst] $cells]
}

# ----------------------------------------------------------------------------
# Shift order
# ----------------------------------------------------------------------------

# Each domain is taken in bands of eight rows from south to north, the bands
# in turn east and west.
set band [expr {8 * $row_height}]
foreach root [dict keys $domains] {
    set keyed {}
    foreach member [dict get $domains $root] {
        lassign $member x y cells
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $cells]
    }
    set runs($root) [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    puts "scan_stitch: [llength $keyed] units clocked from $root"
}

# Both trees carry test_clk0 in shift, so the APB flops are taken as one run,
# which changes tree twice. The run lies inside the first piece, away from
# its ends, because the scan ports are timed against clk in func.
set total [llength $flops]
set segments [expr {2 * $chains}]
set apb_root [lsearch -inline [array names runs] *apb*]
set core_roots [lsearch -all -inline -not [array names runs] *apb*]
set core {}
foreach root [lsort $core_roots] { lappend core {*}$runs($root) }
set apb [expr {$apb_root eq "" ? {} : $runs($apb_root)}]
set apb_flops [llength [concat {*}$apb]]
set lead [expr {max(1, ($total / $segments - $apb_flops) / 2)}]
set order {}
set count 0
foreach cells $core {
    if {$count >= $lead && [llength $apb]} {
        lappend order {*}$apb
        set apb {}
    }
    lappend order $cells
    incr count [llength $cells]
}

# Sixteen pieces of nearly equal flop count along the order
set pieces {}
set piece {}
set count 0
set done 0
foreach cells $order {
    lappend piece $cells
    incr count [llength $cells]
    if {$count >= round(double($total) * ([llength $pieces] + 1) / $segments)} {
        lappend pieces $piece
        set piece {}
    }
}
if {[llength $piece]} { lappend pieces $piece }
if {[llength $pieces] != $segments} { error "scan_stitch: [llength $pieces] pieces for $segments segments" }

# ----------------------------------------------------------------------------
# Ends of the base segments
# ----------------------------------------------------------------------------

# Chain c enters at scan_in[c] and shifts through base piece 2c into tile
# 0's scan_up_in[c]. It comes back from tile 0's scan_down_out[c] through
# piece 2c+1 and leaves at scan_out[c]. The RTL's direct wire from scan_in
# to tile 0 and the ties on scan_out are taken out.
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set up_in [$tile0 findITerm "scan_up_in\[$chain\]"]
    set scan_in_net [$up_in getNet]
    $up_in disconnect
    dict set ends $chain A [list $scan_in_net [port_centre "scan_in\[$chain\]"] $up_in [pin_centre $up_in]]

    set down_out [$tile0 findITerm "scan_down_out\[$chain\]"]
    set down_net [output_net $tile0 "scan_down_out\[$chain\]"]

    # The port buffer of scan_out is kept and takes the chain instead of
    # the tie.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer [[driver $port_net] getInst]
    if {![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] has no buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    if {$tie_net ne "NULL" && $tie_net ni $tie_nets} { lappend tie_nets $tie_net }
    $buffer_input disconnect
    dict set ends $chain B [list $down_net [pin_centre $down_out] $buffer_input [port_centre "scan_out\[$chain\]"]]
}

set removed 0
foreach net $tie_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "scan_stitch: scan_out freed from its ties, $removed tie cells left without a load removed"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each piece is turned so that its ends lie nearest the pins it joins. A
# turned piece keeps each synchronizer's stages in order.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach segment {A B} index [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
        lassign [dict get $ends $chain $segment] head_net head_point tail_iterm tail_point
        set piece [lindex $pieces $index]
        set forward [lmap cells $piece { concat {*}$cells }]
        set forward [concat {*}$forward]
        set reverse [concat {*}[lreverse $piece]]
        set as_is  [expr {[distance $head_point [centre [lindex $forward 0]]] + [distance [centre [lindex $forward end]] $tail_point]}]
        set turned [expr {[distance $head_point [centre [lindex $reverse 0]]] + [distance [centre [lindex $reverse end]] $tail_point]}]
        set cells [expr {$turned < $as_is ? $reverse : $forward}]

        # A second stage shifts from the net on its own D, so that the first
        # stage still feeds that stage alone.
        [[lindex $cells 0] findITerm SI] connect $head_net
        for {set position 1} {$position < [llength $cells]} {incr position} {
            set previous [lindex $cells [expr {$position - 1}]]
            set current  [lindex $cells $position]
            if {[dict exists $follower $current] && [dict get $follower $current] eq $previous} {
                [$current findITerm SI] connect [[$current findITerm D] getNet]
            } else {
                [$current findITerm SI] connect [output_net $previous QN]
            }
        }
        set tail [output_net [lindex $cells end] QN]

        # The piece into tile 0 ends in a latch that is open while its clock
        # is low, as the tiles' up segments do, so that tile 0's up chains
        # see no change before the falling edge and need no hold cells. It
        # stands in the row below the tile's pin and takes the clock of the
        # flop before it.
        if {$segment eq "A"} {
            set last [lindex $cells end]
            set lockup [add_cell DLLx1_ASAP7_75t_R "scan_up_lockup_$chain" \
                [list [lindex $tail_point 0] [expr {[[$tile0 getBBox] yMin] - 2 * $row_height}]]]
            [$lockup findITerm D] connect $tail
            [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
            set tail [odb::dbNet_create $block "scan_up_tail_$chain"]
            [$lockup findITerm Q] connect $tail
        }
        $tail_iterm connect $tail
        lappend lengths [llength $cells]
    }
}

set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $total} { error "scan_stitch: $stitched of $total flops stitched" }
puts "scan_stitch: $total flops in $segments base segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The base's scan enable pins are split over a grid of leaf buffers, the
# leaves over a coarser grid of branch buffers, and the branches hang on one
# root after the port buffer. Tile 0 and the pair mux select stay on the
# port buffer's net.
set enable_net [[[lindex [[[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] getITerms] 0] getInst] findITerm Y]
set enable_net [$enable_net getNet]

set sinks {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && ([string match SDF* $master] || [string match ICG* $master])} {
        lappend sinks [list {*}[pin_centre $iterm] $iterm]
    }
}

proc grid_groups {items size} {
    set groups [dict create]
    foreach item $items {
        lassign $item x y
        dict lappend groups "[expr {$x / $size}],[expr {$y / $size}]" $item
    }
    return [dict values $groups]
}

proc mean_point {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Drives the given pins from a new buffer at their centre
proc hang {master name pins} {
    set point [mean_point $pins]
    set inst [add_cell $master $name $point]
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    [$inst findITerm Y] connect $net
    foreach pin $pins {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
    }
    list {*}$point [$inst findITerm A]
}

#                    cell               grid (um)
set leaf_level   [list BUFx4_ASAP7_75t_R  4.32]
set branch_level [list BUFx8_ASAP7_75t_R 17.28]

set leaves {}
foreach group [grid_groups $sinks [expr {round([lindex $leaf_level 1] * $unit)}]] {
    lappend leaves [hang [lindex $leaf_level 0] "scan_enable_leaf_[llength $leaves]" $group]
}
set branches {}
foreach group [grid_groups $leaves [expr {round([lindex $branch_level 1] * $unit)}]] {
    lappend branches [hang [lindex $branch_level 0] "scan_enable_branch_[llength $branches]" $group]
}
set root [hang BUFx12_ASAP7_75t_R scan_enable_root $branches]
[lindex $root 2] connect $enable_net

puts "scan_stitch: scan enable to [llength $sinks] pins through [llength $branches] branches and [llength $leaves] leaves"
