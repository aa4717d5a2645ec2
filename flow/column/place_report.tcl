# ============================================================================
# place_report.tcl : column cell counts by region, area and slack
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]
column::plan_design

set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]
set area_unit [expr {double($unit) * $unit}]

set strip    [expr {round($column::strip_sites * $column::site_width * $unit)}]
set base_top [expr {round($column::base_rows * $column::row_height * $unit)}]

# Tile outlines, for the strips beside them
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getBBox] }
}

# Region of a point: base, strip or channel (the top margin counts as one)
proc region {x y} {
    upvar die die strip strip base_top base_top tiles tiles
    if {$y < $base_top} { return base }
    foreach box $tiles {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return [expr {$x < $strip || $x >= [$die xMax] - $strip ? "strip" : "tile"}]
        }
    }
    return channel
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

foreach name {base strip channel tile} {
    set count($name) 0
    set area($name)  0.0
}
foreach name {tap port scan slvt all} { set count($name) 0 }
set area(tap) 0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr count(tap)
        set area(tap) [expr {$area(tap) + $size}]
        continue
    }
    incr count(all)
    if {[string match SDFH* [$master getName]]} { incr count(scan) }
    if {[string match *_SL [$master getName]]} { incr count(slvt) }

    set box  [$inst getBBox]
    set name [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$name eq "base" && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        incr count(port)
        continue
    }
    incr count($name)
    set area($name) [expr {$area($name) + $size}]
}

# ----------------------------------------------------------------------------
# Region areas
# ----------------------------------------------------------------------------

# Row area of each region, which leaves out the tiles and their halos
foreach name {base strip channel tile} { set rows($name) 0.0 }
foreach row [$block getRows] {
    set box  [$row getBBox]
    set name [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set rows($name) [expr {$rows($name) + double([$box dx]) * [$box dy] / $area_unit}]
}
set rows_total [expr {$rows(base) + $rows(strip) + $rows(channel)}]
set cells_total [expr {$area(base) + $area(strip) + $area(channel) + $area(tap)}]
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        set master [$inst getMaster]
        set cells_total [expr {$cells_total + [$master getWidth] * [$master getHeight] / $area_unit}]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/place_summary.rpt w]
puts $report [format "%-32s %10d" "base instances"             $count(base)]
puts $report [format "%-32s %10d" "base port buffers"          $count(port)]
puts $report [format "%-32s %10d" "strip instances"            $count(strip)]
puts $report [format "%-32s %10d" "channel instances"          $count(channel)]
puts $report [format "%-32s %10d" "instances over tiles"       $count(tile)]
puts $report [format "%-32s %10d" "taps"                       $count(tap)]
puts $report [format "%-32s %10d" "scan flip-flops"            $count(scan)]
puts $report [format "%-32s %10.1f" "SLVT share (%)"           [expr {100.0 * $count(slvt) / $count(all)}]]
puts $report [format "%-32s %10.1f" "base cell area (um2)"     $area(base)]
puts $report [format "%-32s %10.1f" "base row area (um2)"      $rows(base)]
puts $report [format "%-32s %10.1f" "base utilization (%)"     [expr {100.0 * $area(base) / $rows(base)}]]
puts $report [format "%-32s %10.1f" "strip utilization (%)"    [expr {100.0 * $area(strip) / $rows(strip)}]]
puts $report [format "%-32s %10.1f" "channel utilization (%)"  [expr {100.0 * $area(channel) / $rows(channel)}]]
puts $report [format "%-32s %10.1f" "row utilization (%)"      [expr {100.0 * $cells_total / $rows_total}]]
foreach corner {slow fast} {
    puts $report [format "%-32s %10.1f" "setup WNS $corner (ps)" [worst_slack -max -corner $corner]]
    puts $report [format "%-32s %10.1f" "setup TNS $corner (ps)" [total_negative_slack -max -corner $corner]]
    puts $report [format "%-32s %10.1f" "hold WNS $corner (ps)"  [worst_slack -min -corner $corner]]
}
close $report
