# ============================================================================
# place_report.tcl : cell, area and slack figures of a placed level
# ============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set area_unit [expr {double($unit) * $unit}]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set count(all)  0
set count(tap)  0
set count(hold) 0
set count(port) 0
set count(scan) 0
set count(slvt) 0
set area(cells) 0.0
set area(taps)  0.0
set area(hold)  0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr count(tap)
        set area(taps) [expr {$area(taps) + $size}]
        continue
    }
    incr count(all)
    set area(cells) [expr {$area(cells) + $size}]
    if {[string match hold* [$inst getName]]} {
        incr count(hold)
        set area(hold) [expr {$area(hold) + $size}]
    }
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { incr count(port) }
    if {[string match SDFH* $name]} { incr count(scan) }
    if {[string match *_SL $name]} { incr count(slvt) }
}

# ----------------------------------------------------------------------------
# Area the keep-out leaves
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $area_unit}]
set blocked 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} { set blocked [expr {$blocked + double($dx) * $dy / $area_unit}] }
}
set free [expr {$core_area - $blocked}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Later stages set summary_stage before they source this file
set stage  [expr {[info exists ::summary_stage] ? $::summary_stage : "place"}]
set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
puts $report [format "%-28s %10d" "instances"           $count(all)]
puts $report [format "%-28s %10d" "taps"                $count(tap)]
puts $report [format "%-28s %10d" "scan flip-flops"     $count(scan)]
puts $report [format "%-28s %10d" "port buffers"        $count(port)]
puts $report [format "%-28s %10d" "hold buffers"        $count(hold)]
puts $report [format "%-28s %10.1f" "SLVT share (%)"    [expr {100.0 * $count(slvt) / $count(all)}]]
puts $report [format "%-28s %10.1f" "cell area (um2)"   $area(cells)]
puts $report [format "%-28s %10.1f" "tap area (um2)"    $area(taps)]
puts $report [format "%-28s %10.1f" "hold share (%)"    [expr {100.0 * $area(hold) / $area(cells)}]]
puts $report [format "%-28s %10.1f" "core area (um2)"   $core_area]
puts $report [format "%-28s %10.1f" "keep-out (um2)"    $blocked]
puts $report [format "%-28s %10.1f" "utilization (%)"   [expr {100.0 * ($area(cells) + $area(taps)) / $free}]]
foreach corner {slow fast} {
    puts $report [format "%-28s %10.1f" "setup WNS $corner (ps)" [worst_slack -max -corner $corner]]
    puts $report [format "%-28s %10.1f" "setup TNS $corner (ps)" [total_negative_slack -max -corner $corner]]
    puts $report [format "%-28s %10.1f" "hold WNS $corner (ps)"  [worst_slack -min -corner $corner]]
}
close $report

# ============================================================================
# Checks
# ============================================================================

# The flow stops here on an unconstrained endpoint, a port without a delay,
# an unclocked register, a loop, an illegal placement or an instance whose
# supply pins are open.
set failures {}

# Scan inputs stay open until the chains are stitched after global
# placement, and are the only gaps allowed until then.
with_output_to_variable gaps { check_setup -verbose }
set warning ""
set open_scan 0
foreach line [split $gaps "\n"] {
    if {[string match "Warning:*" $line]} {
        set warning $line
    } elseif {[regexp {^\s+(\S+)/SI$} $line -> scan_flop]
              && [[[$block findInst $scan_flop] findITerm SI] getNet] eq "NULL"} {
        incr open_scan
    } elseif {[string trim $line] ne ""} {
        puts "$warning\n$line"
        lappend failures "the constraints leave gaps ($warning)"
    }
}
puts "place checks: $open_scan scan inputs wait for stitching"

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
}
if {$open_supply} { lappend failures "$open_supply supply pins are open" }

if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }

if {[llength $failures]} {
    error "place checks: [join [lsort -unique $failures] {; }]"
}
puts "place checks: constraints, supply pins and placement are clean"
