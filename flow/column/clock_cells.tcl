# ============================================================================
# clock_cells.tcl : placing and wiring the column's own clock cells
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]
column::plan_design
source [file join [file dirname [info script]] legal.tcl]

namespace eval clock_cells {
    variable spans [fixed_spans]
    variable row_height [expr {round($column::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    variable cells {}
    variable nets {}
    variable tiles {}

    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "icu_tile"} continue
        regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
    set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]
}

proc clock_cells::cell {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "clock_cells: no instance $name" }
    return $inst
}

# A new cell of the given master, fixed on free sites nearest the point
proc clock_cells::add {master name x y} {
    variable spans
    variable row_height
    variable cells
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set row [row_at $x [expr {$y + $shift * $row_height}]]
        if {$row ne "NULL" && [place_fixed $inst $row $x spans]} {
            lappend cells $inst
            return $inst
        }
    }
    error "clock_cells: no room for $name"
}

# Moves a pin to a net, or off its net if none is given, also on a cell
# held by the floorplan scripts
proc clock_cells::rewire {iterm {net NULL}} {
    set inst [$iterm getInst]
    set held [list $inst [$inst isDoNotTouch]]
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL"} { lappend held $other [$other isDoNotTouch] }
    }
    foreach {object value} $held { $object setDoNotTouch 0 }
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
    foreach {object value} $held { $object setDoNotTouch $value }
}

# A new clock net from the driver's output to the given input pins
proc clock_cells::drive {driver name loads} {
    variable nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach iterm $loads { rewire $iterm $net }
    lappend nets $net
    return $net
}

# Puts a buffer between a net's driver and the given loads, all of them if
# none are given, and returns it
proc clock_cells::insert {net master name x y {loads {}}} {
    if {![llength $loads]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
    }
    set buffer [add $master $name $x $y]
    drive $buffer ${name}_net $loads
    rewire [$buffer findITerm A] $net
    return $buffer
}

# Middle row of the channel below tile k
proc clock_cells::channel_y {k} {
    variable tiles
    variable row_height
    expr {[[[lindex $tiles $k] getBBox] yMin] - ($column::channel_rows / 2 + 1) * $row_height}
}

# Holds every cell and net made here against the tree builder and repair
proc clock_cells::hold {} {
    variable cells
    variable nets
    foreach inst $cells { $inst setDoNotTouch 1 }
    foreach net $nets { $net setDoNotTouch 1 }
}
