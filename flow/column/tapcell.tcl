# ============================================================================
# tapcell.tcl : well taps, end caps and rows cut at the tiles
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# Rows stop one halo short of each tile, so that the strips and channels keep
# whole rows. A tap every 20 um keeps each cell within 10 um of one.
tapcell \
    -distance       20 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   [expr {$column::halo_sites * $column::site_width}] \
    -halo_width_y   [expr {$column::halo_rows * $column::row_height}]
