# ============================================================================
# floorplan.tcl : tile keep-out for the droop monitor
# ============================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set unit   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Keep-out box at the northeast corner
# ----------------------------------------------------------------------------

set size   [expr {round($::env(KEEPOUT_SIZE) * $unit)}]
set east   [$die xMax]
set north  [$die yMax]
set west   [expr {$east - $size}]
set south  [expr {$north - $size}]

odb::dbBlockage_create $block $west $south $east $north

# Routing blockage on every signal and supply layer of the tile
foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] $west $south $east $north
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows that reach into the keep-out are cut back to its west side, so that
# neither taps nor the M1 and M2 rails enter it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $south || [$box xMax] <= $west} continue

    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set pitch  [$row getSpacing]
    set sites  [expr {($west - [lindex $origin 0]) / $pitch}]

    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
    }
}
