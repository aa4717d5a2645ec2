# ============================================================================
# pdn.tcl : column supply grid and bump pads
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]
column::plan_design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die xMax]) / $unit}]
set die_height [expr {double([$die yMax]) / $unit}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Upright strap pitch
# ----------------------------------------------------------------------------

# Upright straps come in VDD and VSS pairs. The first pair is centred in the
# free part of the west strip and the pitch is stretched to a whole number of
# tracks that puts a pair in the east strip too, since the strips are the only
# place beside the tiles where rails can climb.
set strip_free [expr {($column::strip_sites - $column::halo_sites) * $column::site_width}]
set strip_span [expr {$die_width - $strip_free}]

proc upright_straps {layer width spacing target} {
    upvar strip_free strip_free strip_span strip_span
    set track [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set steps [expr {max(1, round($strip_span / $target))}]
    set pitch [expr {round($strip_span / $steps / $track) * $track}]
    set pair  [expr {2 * $width + $spacing}]
    set offset [expr {($strip_free - $pair) / 2}]
    set east [expr {$offset + $steps * $pitch}]
    if {$east < $strip_span || $east + $pair > $strip_span + $strip_free} {
        error "pdn: $layer straps miss the east strip"
    }
    return [list -layer $layer -width $width -spacing $spacing \
        -pitch [format %.3f $pitch] -offset [format %.3f $offset]]
}

# ----------------------------------------------------------------------------
# M6 strap rows
# ----------------------------------------------------------------------------

# The column's M6 straps continue the tiles' own M6 supply pins beside each
# tile, so that a side pin clear of the tile's straps is clear of the
# column's too. That holds for every tile where the stack pitch is a whole
# number of strap pitches, and else for tile 0 alone.
set tile_master [[ord::get_db] findMaster icu_tile]
set centres {}
foreach mpin [[$tile_master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$tile_master getWidth] / 2} continue
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set centres [lsort -integer -unique $centres]
set m6_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set origins {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} { lappend origins [lindex [$inst getOrigin] 1] }
}
set origins [lsort -integer $origins]
set offsets [lsort -unique [lmap y $origins { expr {($y + [lindex $centres 0]) % $m6_pitch} }]]
if {[llength $offsets] > 1} {
    puts "pdn: the M6 straps beside tiles 1 to [expr {[llength $origins] - 1}] do not continue the tiles' own"
}
set m6_offset [expr {double(([lindex $origins 0] + [lindex $centres 0]) % $m6_pitch) / $unit}]
set m6_pitch  [expr {double($m6_pitch) / $unit}]

# ----------------------------------------------------------------------------
# Column grid
# ----------------------------------------------------------------------------

# Rails, M5 and M6 straps in the base, channels and strips as in the tile, M7
# straps over the whole column, M8 straps under the bump pads. The M7 pairs
# stand about 5.4 um apart, because they carry each tile's current down to
# its M6 straps, and at 11.5 um the drop over the tiles reached 1.97%.
define_pdn_grid -name column -voltage_domains CORE

add_pdn_stripe -grid column -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

#                                                   width  spacing  target pitch
add_pdn_stripe -grid column {*}[upright_straps M5   0.120  0.072     5.4]
add_pdn_stripe -grid column -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid column {*}[upright_straps M7   0.544  0.544     5.4]
# M8 is as dense as its spacing for wide metal (1 um) lets it be, since the
# base's far corners draw their current from pads up to 60 um away.
add_pdn_stripe -grid column -layer M8 -width 1.600 -spacing 1.000 -pitch 5.20 -offset 2.000

# Vias above M6 keep the cut spacing of the rules: pdngen's own pitch puts
# V6 cuts 34 nm apart against 45 nm allowed.
add_pdn_connect -grid column -layers {M1 M2}
add_pdn_connect -grid column -layers {M2 M5}
add_pdn_connect -grid column -layers {M5 M6}
add_pdn_connect -grid column -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M7 M8} -cut_pitch 0.080

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tiles' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells icu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------

# Pads of 16 um on a 50 um grid centred on the die, VDD and VSS alternating
# in both directions, over the M8 straps. M9 may be 2 um wide at most, so
# each pad is five upright fingers of 1.6 um, 1 um apart, the spacing that
# wide M9 asks.
set pad_size  16.0
set pad_pitch 50.0
#               width  pitch  count
set fingers [list 1.6   2.6    5]
set columns   [expr {int(($die_width - $pad_size) / $pad_pitch) + 1}]
set rows      [expr {int(($die_height - $pad_size) / $pad_pitch) + 1}]
set first_x   [expr {($die_width - ($columns - 1) * $pad_pitch) / 2}]
set first_y   [expr {($die_height - ($rows - 1) * $pad_pitch) / 2}]
set m9        [$tech findLayer M9]

foreach net_name {VDD VSS} {
    set pads($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set boxes($net_name) {}
}
for {set column_index 0} {$column_index < $columns} {incr column_index} {
    for {set row_index 0} {$row_index < $rows} {incr row_index} {
        set net_name [expr {($column_index + $row_index) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column_index * $pad_pitch}]
        set y [expr {$first_y + $row_index * $pad_pitch}]
        lassign $fingers finger_width finger_pitch finger_count
        for {set finger 0} {$finger < $finger_count} {incr finger} {
            set centre [expr {$x + ($finger - ($finger_count - 1) / 2.0) * $finger_pitch}]
            set box [lmap value [list [expr {$centre - $finger_width / 2}] [expr {$y - $pad_size / 2}] \
                                      [expr {$centre + $finger_width / 2}] [expr {$y + $pad_size / 2}]] \
                         { expr {round($value * $unit)} }]
            odb::dbSBox_create $pads($net_name) $m9 {*}$box STRIPE
            lappend boxes($net_name) $box
        }
    }
}

# The pads join the M8 straps through a grid of the wires now in place.
pdngen -reset
define_pdn_grid -name bumps -existing
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
pdngen

# The pads alone are the supply pins. The grid of existing wires makes pins
# wherever a strap meets the die edge, and those are removed.
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    foreach box $boxes($net_name) {
        odb::dbBox_create $pin $m9 {*}$box
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Signals stay off M7 over each tile's droop monitor, while the supply straps
# cross it to feed the monitor. The blockages come after the grid, which
# would otherwise cut its straps around them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icu_tile"} continue
    set box   [$inst getBBox]
    set east  [expr {double([$box xMax]) / $unit}]
    set north [expr {double([$box yMax]) / $unit}]
    create_obstruction -layer M7 -except_pg \
        -region [list [expr {$east - $column::keepout_size}] [expr {$north - $column::keepout_size}] $east $north]
}
