# ============================================================================
# floorplan.tcl : tile stack, halos and region blockages
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles in stack order, found by their master and numbered by their instance
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icu_tile"} continue
    if {![regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: tile [$inst getName] has no stack index"
    }
    lappend tiles [list $index $inst]
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]
if {[llength $tiles] != $column::tile_count} {
    error "floorplan: found [llength $tiles] tiles, expected $column::tile_count"
}

if {[list 0 0 [format %.3f [microns [$die xMax]]] [format %.3f [microns [$die yMax]]]] ne [column::plan_design]} {
    error "floorplan: die does not match the tile outline"
}

# Tile k stands on row base + channel + k * (channel + tile), all in R0.
set west [expr {$column::strip_sites * $column::site_width}]
set halo_x [expr {$column::halo_sites * $column::site_width}]
set halo_y [expr {$column::halo_rows * $column::row_height}]

set index 0
foreach inst $tiles {
    set row [expr {$column::base_rows + $column::channel_rows + $index * ($column::channel_rows + $column::tile_rows)}]
    place_macro -macro_name [$inst getName] -location [list $west [expr {$row * $column::row_height}]] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM

    # The halo box holds the margins on the west, south, east and north.
    odb::dbBox_create $inst [expr {round($halo_x * $unit)}] [expr {round($halo_y * $unit)}] \
        [expr {round($halo_x * $unit)}] [expr {round($halo_y * $unit)}]
    incr index
}

# Tile pins must land on the column's tracks: M3 and M5 run upright and M4
# and M6 across, with the same offsets at both levels. M6 is left out where
# the outline could only stack the tiles on the shorter step.
set tech [ord::get_db_tech]
set layers {M3 M4 M5 M6}
if {$column::stack_step != [lindex $column::stack_rows 0]} { set layers {M3 M4 M5} }
foreach inst $tiles {
    lassign [$inst getOrigin] x y
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set along [expr {[$layer getDirection] eq "VERTICAL" ? $x : $y}]
        if {$along % [$layer getPitch]} {
            error "floorplan: [$inst getName] is off the $layer_name tracks"
        }
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The base fills the rows below the first channel. Channels, side strips and
# the top margin get soft blockages, so that the global placer keeps base
# logic out of them while the legalizer and repair can still use them.
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set east_strip [expr {$die_width - $west}]

foreach inst $tiles {
    set box   [$inst getBBox]
    set south [microns [$box yMin]]
    set north [microns [$box yMax]]
    create_blockage -soft -region [list 0 [expr {$south - $column::channel_rows * $column::row_height}] $die_width $south]
    create_blockage -soft -region [list 0 $south $west $north]
    create_blockage -soft -region [list $east_strip $south $die_width $north]
}
create_blockage -soft -region [list 0 [expr {$die_height - $column::top_rows * $column::row_height}] $die_width $die_height]
