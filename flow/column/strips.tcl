# ============================================================================
# strips.tcl : control port buffers in the side strips
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]
column::plan_design
source [file join [file dirname [info script]] legal.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]
set spans [fixed_spans]
set strip [expr {round(($column::strip_sites - $column::halo_sites) * $column::site_width * $unit)}]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Each ctrl_* port has one buffer from port buffering, between the tile pin
# and the column pin at the same height. It is fixed in the strip row of that
# height, or the nearest row with room, as close to the tile as it fits.
set placed 0
set moved  0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^ctrl_(west|east)\[} $port -> side]} continue

    set buffer NULL
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "strips: $port has no port buffer"
    }

    set pin [lindex [$bterm getBPins] 0]
    set y   [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set x   [expr {$side eq "west" ? $strip - 1 : [$die xMax] - $strip}]

    set done 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
        set row [row_at $x [expr {$y + $shift * round($column::row_height * $unit)}]]
        if {$row ne "NULL" && [place_fixed $buffer $row $x spans]} {
            set done 1
            if {$shift} { incr moved }
            break
        }
    }
    if {!$done} { error "strips: no room for the buffer of $port" }
    incr placed
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Repair keeps its hands off every cell fixed by script: the strip buffers
# and the clock muxes and select gates fixed before placement. They are held
# only now, so that port buffering could still reach the test ports that
# drive the muxes.
set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isFixed] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    $inst setDoNotTouch 1
    incr held
}

puts "strips: $placed control buffers fixed, $moved of them off their pin's row, $held cells held"
