# ============================================================================
# outline.tcl : column regions in rows and sites
# ============================================================================

# Sizes and rules derived in the column floorplan document. Every tile origin
# must fall on the column's M3 to M6 tracks and on an even row, so that the
# tile's pins sit on the column's tracks and its rows match the column's
# orientation. Across, a strip of 96 sites does that. Up the stack, 32 rows
# (8.64 um) is the least height that is a whole number of rows and of M4 and
# M6 pitches, so tile origins are 32 rows apart, or 8 where no channel of 6 to
# 10 um fits, leaving M6 side pins off the column's tracks. Off their tracks
# the router could not reach those pins, so the channel may shrink to 22 rows
# (5.94 um) to keep the longer step.
namespace eval column {
    variable site_width     0.054
    variable row_height     0.27
    variable tile_count     8
    variable base_area      6300.0
    variable channel_least  22
    variable channel_most   37
    variable stack_rows     {32 8}
    variable top_rows       10
    variable strip_sites    96
    variable halo_sites     9
    variable halo_rows      1
    variable keepout_size   10.0
}

# ----------------------------------------------------------------------------
# Tile outline
# ----------------------------------------------------------------------------

proc column::tile_outline {lef} {
    set file [open $lef]
    set text [read $file]
    close $file
    set start [string first "MACRO icu_tile" $text]
    if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "outline: no icu_tile size in $lef"
    }
    return [list $width $height]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Sets tile_rows, channel_rows, base_rows, stack_step, die_width and
# die_height for a tile of the given size in microns, and returns the die.
proc column::plan {tile_width tile_height} {
    foreach name {site_width row_height tile_count base_area channel_least channel_most
                  stack_rows top_rows strip_sites tile_rows channel_rows base_rows
                  stack_step die_width die_height} {
        variable $name
    }

    set tile_sites [expr {round($tile_width / $site_width)}]
    set tile_rows  [expr {round($tile_height / $row_height)}]
    if {abs($tile_sites * $site_width - $tile_width) > 1e-6 || abs($tile_rows * $row_height - $tile_height) > 1e-6} {
        error "outline: tile $tile_width x $tile_height is not whole sites and rows"
    }
    set die_width [expr {($tile_sites + 2 * $strip_sites) * $site_width}]

    # Narrowest channel whose tile pitch is a whole number of stack steps
    set channel_rows 0
    foreach step $stack_rows {
        for {set rows $channel_least} {$rows <= $channel_most} {incr rows} {
            if {($tile_rows + $rows) % $step == 0} { set channel_rows $rows; break }
        }
        if {$channel_rows} break
    }
    if {!$channel_rows} { error "outline: no channel fits a tile of $tile_rows rows" }
    set stack_step $step
    if {$step != [lindex $stack_rows 0]} {
        puts stderr "outline: tiles stacked on $step rows, side pins on M6 are off the column's tracks"
    }

    # Least base that holds its area and puts tile 0 on a stack step
    set base_rows [expr {int(ceil($base_area / $die_width / $row_height))}]
    while {($base_rows + $channel_rows) % $step} { incr base_rows }

    set rows [expr {$base_rows + $tile_count * ($channel_rows + $tile_rows) + $top_rows}]
    set die_height [expr {$rows * $row_height}]
    return [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
}

# The plan for the tile master in the open database
proc column::plan_design {} {
    set master [[ord::get_db] findMaster icu_tile]
    if {$master eq "NULL"} { error "outline: no icu_tile master" }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [column::plan [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]]
}
