# ============================================================================
# class_paths.tcl : worst setup path of each closure class, one level, mode,
#                   corner and grade
# ============================================================================
#
# A class is a level, a name, start patterns and end patterns (ports, pins
# or instances, matched flat), one a line of PATHS_CLASSES_FILE with the
# four fields apart by '|'; '*' leaves an end free, and '#' starts a
# comment. The report gives the worst setup path of each class of
# PATHS_LEVEL with the figures of worst_paths.tcl, and fails if the file
# holds no class of the level, a line is not understood, a pattern matches
# nothing or a class times no path.

set ::paths_procedures_only 1
source [file join [file dirname [info script]] worst_paths.tcl]

foreach name {PATHS_CLASSES_FILE ICU_GRADE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "class_paths: FAIL, the report could not be made"
        exit 1
    }
}

# Ports, pins and instances that a list of patterns names
proc objects {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [concat [get_ports -quiet $pattern] [get_pins -quiet -hierarchical $pattern] \
                         [get_cells -quiet -hierarchical $pattern]]
        if {![llength $matched]} { error "no port, pin or instance matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

proc class_worst {from to} {
    set command [list report_checks -path_delay max -format json -group_path_count 1 -endpoint_path_count 1]
    if {$from ne "*"} { lappend command -from [objects $from] }
    if {$to ne "*"}   { lappend command -to [objects $to] }
    with_output_to_variable text $command
    if {[catch { json::json2dict $text } report] || ![dict exists $report checks]
        || ![llength [dict get $report checks]]} {
        error "no setup path was timed from $from to $to"
    }
    return [lindex [dict get $report checks] 0]
}

proc fail {message} {
    puts "ERROR $message"
    puts "class_paths: FAIL, the report could not be made"
    exit 1
}

set classes {}
if {[catch { open [need $::env(PATHS_CLASSES_FILE)] } file]} { fail $file }
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [lmap field [split $line |] { string trim $field }]
    if {[llength $fields] != 4 || "" in $fields} {
        fail "a class needs a level, a name, starts and ends apart by '|': $line"
    }
    lassign $fields class_level name from to
    if {$class_level ni {tile column}} { fail "unknown level $class_level: $line" }
    if {$class_level eq $level} { lappend classes [list $name $from $to] }
}
close $file
if {![llength $classes]} { fail "$::env(PATHS_CLASSES_FILE) holds no class of the $level" }

set label "$level $mode $corner at grade $::env(ICU_GRADE)"
if {[catch {
    read_design
    set budgets    [port_budgets]
    set references [reference_pins]
    set rows {}
    foreach class $classes {
        lassign $class name from to
        set row [figures [class_worst $from $to] max $budgets $references]
        dict set row class $name
        lappend rows $row
    }
} message]} {
    puts "ERROR $message"
    puts "class_paths: FAIL, the report could not be made"
    exit 1
}

set report [open $::env(PATHS_REPORT) w]
puts $report "$label ([dict get $kit_corners $corner] libraries alone)"
puts $report "  netlist     $::env(PATHS_NETLIST)"
puts $report "  parasitics  $::env(PATHS_SPEF)"
puts $report "  period      [format %.1f [get_property [get_clocks clk] period]] ps (clk)"
puts $report ""
foreach row $rows {
    puts $report "  [dict get $row class]: [signed [dict get $row slack]] ps"
    puts $report "    [dict get $row start] to [dict get $row end]"
    puts $report [format "    %d stages, cell %.1f ps, wire %.1f ps, %s" [dict get $row stages] \
        [dict get $row cell] [dict get $row wire] [dict get $row limit]]
    if {[dict get $row holds]} {
        puts $report [format "    %d hold cells, %.1f ps" [dict get $row holds] [dict get $row hold_delay]]
    }
    puts "CLASS $label [dict get $row class] [signed [dict get $row slack]] ps"
}
close $report
puts "class_paths: $label written to $::env(PATHS_REPORT)"
exit 0
