# ============================================================================
# legal.tcl : fixed cells on free sites, placed by script
# ============================================================================

# Site spans taken by fixed cells, by the lower edge of their row
proc fixed_spans {} {
    set spans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# The row piece that holds the point, or NULL
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

# Fixes the cell in the given row on the free sites nearest x (all in
# database units) and records it in the spans. Returns 0 if the row is full.
proc place_fixed {inst row x spans_name} {
    upvar $spans_name spans
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set taken [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]

    set first [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set last  [expr {[$box xMax] - $width}]
    for {set step 0} {$step <= ([$box xMax] - [$box xMin]) / $site} {incr step} {
        foreach left [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
            if {$left < [$box xMin] || $left > $last} continue
            set free 1
            foreach span $taken {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
            }
            if {!$free} continue

            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            dict lappend spans [$box yMin] [list $left [expr {$left + $width}]]
            return 1
        }
    }
    return 0
}
