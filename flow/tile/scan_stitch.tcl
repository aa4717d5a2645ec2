# ============================================================================
# scan_stitch.tcl : tile scan chains stitched by location
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set unit   [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
foreach master [list $buffer_master $lockup_master] {
    if {$master eq "NULL"} { error "scan_stitch: missing cell $::env(SCAN_BUFFER_CELL) or $::env(SCAN_LOCKUP_CELL)" }
}

set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Feedthroughs on the scan outputs
# ----------------------------------------------------------------------------

# The RTL passes each chain straight from its scan input to its scan output,
# which synthesis leaves as a buffer. The output ports are freed, and each
# buffer that is left without a load is removed with its net.
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port [list "scan_up_out\[$chain\]" "scan_down_out\[$chain\]"] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "scan_stitch: no port $port" }
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            if {$net ni $tie_nets} { lappend tie_nets $net }
            $bterm disconnect
        }
    }
}

set removed 0
foreach net $tie_nets {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "scan_stitch: $removed feedthrough cells removed from the scan outputs"

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}

# Sixteen stripes of equal count from west to east. Chain c shifts up
# through stripe 2c and down through stripe 2c+1.
set segments [expr {2 * $chains}]
set count    [llength $flops]
set flops    [lsort -integer -index 0 $flops]
set first    0
for {set stripe 0} {$stripe < $segments} {incr stripe} {
    set size [expr {$count / $segments + ($stripe < $count % $segments ? 1 : 0)}]
    set members($stripe) [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
}

# Rows are taken from south to north for an up segment and from north to
# south for a down segment, each row in turn east and west.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc shift_order {members row_height upward} {
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set row [expr {$y / $row_height}]
        if {!$upward} { set row [expr {-$row}] }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Centre of a port's pin, where its buffer and the lockup latch are placed
proc pin_point {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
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

set stitched 0
set port_buffers {}
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach direction {up down} stripe [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
        set order [shift_order $members($stripe) $row_height [expr {$direction eq "up"}]]
        set in_port  "scan_${direction}_in\[$chain\]"
        set out_port "scan_${direction}_out\[$chain\]"

        # Scan input through its port buffer to the first flop, because
        # sign-off wants a buffer at every port that switches
        set input [add_cell $buffer_master "scan_${direction}_input_$chain" {*}[pin_point $in_port]]
        [$input findITerm A] connect [[$block findBTerm $in_port] getNet]
        set head [odb::dbNet_create $block "scan_${direction}_head_$chain"]
        [$input findITerm Y] connect $head
        [[lindex $order 0] findITerm SI] connect $head

        # Each flop's QN feeds the next flop's SI
        for {set index 1} {$index < [llength $order]} {incr index} {
            set previous [lindex $order [expr {$index - 1}]]
            [[lindex $order $index] findITerm SI] connect [output_net $previous QN]
        }
        set tail [output_net [lindex $order end] QN]

        # Up segments end in a latch that is open while the clock is low, so
        # that the tile above can shift up to half a period later. It stands
        # at the pin, because its output has only the half period after the
        # falling edge.
        if {$direction eq "up"} {
            set lockup [add_cell $lockup_master "scan_up_lockup_$chain" {*}[pin_point $out_port]]
            [$lockup findITerm D] connect $tail
            [$lockup findITerm CLK] connect $clock_net
            set tail [odb::dbNet_create $block "scan_up_tail_$chain"]
            [$lockup findITerm Q] connect $tail
        }

        set output [add_cell $buffer_master "scan_${direction}_output_$chain" {*}[pin_point $out_port]]
        [$output findITerm A] connect $tail
        set out_net [odb::dbNet_create $block $out_port]
        [$output findITerm Y] connect $out_net
        [$block findBTerm $out_port] connect $out_net
        lappend port_buffers $input $output

        incr stitched [llength $order]
        puts "scan_stitch: $direction segment $chain holds [llength $order] flops"
    }
}

# New cells join the supply nets by the grid's connection rules
global_connect

# Setup repair takes a buffer off a path that has hold to spare, so the scan
# port buffers are kept from it once they are connected.
foreach buffer $port_buffers { $buffer setDoNotTouch 1 }

if {$stitched != $count} { error "scan_stitch: $stitched of $count flops stitched" }

# No feedthrough is left: each scan input drives its port buffer alone.
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach direction {up down} {
        set loads [lmap iterm [[[$block findBTerm "scan_${direction}_in\[$chain\]"] getNet] getITerms] {
            [$iterm getInst] getName
        }]
        if {$loads ne [list "scan_${direction}_input_$chain"]} {
            error "scan_stitch: scan_${direction}_in\[$chain\] drives $loads"
        }
    }
}
puts "scan_stitch: $count flops in $segments segments of $chains chains"
