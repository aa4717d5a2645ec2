# ============================================================================
# channels.tcl : clock muxes and channel cells placed by script
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]
column::plan_design
source [file join [file dirname [info script]] legal.tcl]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set row_height [expr {round($column::row_height * $unit)}]
set spans [fixed_spans]

# Instance by its name in the netlist, whose brackets the database escapes
proc cell {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "channels: no instance $name" }
    return $inst
}

# The cell that drives the net on a pin
proc driver {inst pin} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "channels: [$inst getName]/$pin has no driving cell"
}

# Fixes a group of cells side by side, west from x, in the row at y
proc place_group {cells x y} {
    upvar spans spans
    foreach inst $cells {
        set row [row_at $x $y]
        if {$row eq "NULL" || ![place_fixed $inst $row $x spans]} {
            error "channels: no room for [$inst getName]"
        }
        set x [expr {[[$inst getBBox] xMin] - 1}]
    }
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icu_tile"} continue
    regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend tiles [list $index $inst]
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]

# ----------------------------------------------------------------------------
# Root and APB muxes
# ----------------------------------------------------------------------------

# Both sit on the west side of the base, halfway up, between the clock pins
# on the south and west edges and the spine.
set west  [expr {round($column::strip_sites * $column::site_width * $unit)}]
set middle [expr {($column::base_rows / 2) * $row_height}]
place_group [list [cell u_root_mux.u_mux] [cell u_root_mux.u_select_inv]] $west $middle
place_group [list [cell u_apb_mux.u_mux] [cell u_apb_mux.u_select_inv]] $west [expr {$middle - $row_height}]

# ----------------------------------------------------------------------------
# Pair muxes
# ----------------------------------------------------------------------------

# Pair g sits in the middle row of the channel below tile 2g, under that
# tile's clock pin, with its select inverter and select gate to the west.
for {set pair 0} {2 * $pair < [llength $tiles]} {incr pair} {
    set tile [lindex $tiles [expr {2 * $pair}]]
    set clock [[$tile findITerm clk] getBBox]
    set x [expr {([$clock xMin] + [$clock xMax]) / 2}]
    set y [expr {[[$tile getBBox] yMin] - ($column::channel_rows / 2 + 1) * $row_height}]

    set mux [cell gen_pair\[$pair\].u_pair_mux.u_mux]
    place_group [list $mux [cell gen_pair\[$pair\].u_pair_mux.u_select_inv] [driver $mux A2]] $x $y
}

puts "channels: root, APB and [expr {[llength $tiles] / 2}] pair muxes fixed"
