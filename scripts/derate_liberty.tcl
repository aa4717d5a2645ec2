# ============================================================================
# derate_liberty.tcl : OCV derates into a timing model's delay arcs
# ============================================================================

if {[llength $argv] != 4} {
    puts "usage: derate_liberty.tcl LATE EARLY INPUT OUTPUT"
    exit 2
}
lassign $argv late early input output

proc fail {message} {
    puts "ERROR $message"
    puts "derate_liberty: FAIL, nothing written"
    exit 1
}

if {![string is double -strict $late] || $late < 1.0 || $late > 1.5} { fail "bad late factor $late" }
if {![string is double -strict $early] || $early > 1.0 || $early < 0.5} { fail "bad early factor $early" }
if {![file readable $input]} { fail "cannot read $input" }

# The mark is checked on the input, so that no model is derated twice
set mark "Delay arcs derated for OCV"

# Delay arcs, by timing_type. A timing group without timing_type is
# combinational.
set delay_types {
    combinational combinational_rise combinational_fall rising_edge falling_edge preset clear
    three_state_enable three_state_disable three_state_enable_rise three_state_enable_fall
    three_state_disable_rise three_state_disable_fall
}
set check_types {
    setup_rising setup_falling hold_rising hold_falling recovery_rising recovery_falling
    removal_rising removal_falling skew_rising skew_falling min_pulse_width minimum_period
    nochange_high_high nochange_high_low nochange_low_high nochange_low_low
    non_seq_setup_rising non_seq_setup_falling non_seq_hold_rising non_seq_hold_falling
}
set tree_types {max_clock_tree_path min_clock_tree_path}
set delay_tables {cell_rise cell_fall}

set open_pattern      {^([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{$}
set simple_pattern    {^([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*[^ ])\s*;$}
set complex_pattern   {^([A-Za-z_][A-Za-z0-9_]*)\s*\(}
set attribute_pattern {^[A-Za-z_][A-Za-z0-9_]*\s*\((.*)\)\s*;$}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc index_length {text} {
    set values [split [string trim $text " \""] ,]
    foreach value $values {
        if {![string is double -strict [string trim $value]]} { error "bad index value '$value'" }
    }
    llength $values
}

proc scale_number {value factor} {
    set value [string trim $value]
    if {![string is double -strict $value]} { error "bad table value '$value'" }
    set scaled [format %.4f [expr {$value * $factor}]]
    set scaled [string trimright [string trimright $scaled 0] .]
    if {$scaled in {"" "-" "-0"}} { set scaled 0 }
    return $scaled
}

# Scales every number between quotes in the lines of one values attribute
# and returns the lines and the count of values in each quoted row.
proc scale_values {lines factor} {
    set result {}
    set rows {}
    foreach line $lines {
        if {[regexp -all {"} $line] % 2} { error "a quoted row of values spans lines" }
        set done ""
        set rest $line
        while {[regexp -indices {"([^"]*)"} $rest quoted inside]} {
            lassign $quoted start end
            lassign $inside first last
            set numbers [lmap value [split [string range $rest $first $last] ,] { scale_number $value $factor }]
            lappend rows [llength $numbers]
            append done [string range $rest 0 [expr {$start - 1}]] "\"[join $numbers ,]\""
            set rest [string range $rest [expr {$end + 1}] end]
        }
        lappend result "$done$rest"
    }
    list $result $rows
}

# A table's rows must match its template or its own indices
proc check_shape {table rows} {
    set lengths [dict get $table lengths]
    switch [llength $lengths] {
        0 { set expected {1} }
        1 { set expected [list [lindex $lengths 0]] }
        2 { set expected [lrepeat [lindex $lengths 0] [lindex $lengths 1]] }
        default { error "table of more than two dimensions" }
    }
    if {$rows ne $expected} {
        error "[dict get $table name] at line [dict get $table line] has rows of $rows values, its template $expected"
    }
}

# ----------------------------------------------------------------------------
# Timing groups
# ----------------------------------------------------------------------------

# Late delay groups get the late factor and early ones, which carry an
# sdf_cond, the early factor. Clock tree arcs go by their own type. A check
# keeps its tables, and so does every transition table.
proc derate_timing {group stack} {
    global delay_types check_types tree_types late early arcs scaled output_lines
    set attributes [dict get $group attributes]
    set type combinational
    if {[dict exists $attributes timing_type]} { set type [dict get $attributes timing_type] }
    set tables [dict get $group tables]
    set conditional [dict exists $attributes sdf_cond]

    if {$type in $check_types} {
        if {[llength $tables]} { error "$type arc holds [dict get [lindex $tables 0] name]" }
        return check
    }
    if {$type in $tree_types} {
        if {$conditional} { error "$type arc with an sdf_cond" }
        set kind [expr {$type eq "max_clock_tree_path" ? "max_tree" : "min_tree"}]
        set factor [expr {$kind eq "max_tree" ? $late : $early}]
    } elseif {$type in $delay_types} {
        set kind [expr {$conditional ? "early" : "late"}]
        set factor [expr {$conditional ? $early : $late}]
    } else {
        error "unknown timing_type $type"
    }
    if {![llength $tables]} { error "$type arc without cell_rise or cell_fall" }

    # Early and late groups of one arc must pair up
    set pin [join [lmap entry [lrange $stack 1 end] { string cat [dict get $entry name] ( [dict get $entry arguments] ) }] /]
    set key [list $pin $type]
    foreach name {related_pin timing_sense when} {
        if {[dict exists $attributes $name]} { lappend key [dict get $attributes $name] }
    }
    if {$kind in {early late}} { dict lappend arcs $key $kind }

    foreach table $tables {
        lassign [scale_values [dict get $table values] $factor] values rows
        check_shape $table $rows
        set end [dict get $table end]
        set index [expr {$end - [llength $values]}]
        foreach value $values {
            lset output_lines [incr index] $value
        }
        incr scaled($kind)
    }
    return $kind
}

# ----------------------------------------------------------------------------
# Read and scale
# ----------------------------------------------------------------------------

set file [open $input]
set lines [split [read $file] \n]
close $file
if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

set output_lines {}
set stack {}
set templates [dict create scalar {}]
set libraries 0
set arcs [dict create]
foreach kind {late early max_tree min_tree} {
    set scaled($kind) 0
}

set count [llength $lines]
for {set number 1} {$number <= $count} {incr number} {
    set line [lindex $lines $number-1]
    set text [string trim $line]
    set where "$input line $number"
    if {[string first $mark $line] >= 0} { fail "$input is derated already ($where)" }

    # Comments, one line each
    if {$text eq "" || [regexp {^/\*.*\*/$} $text]} {
        lappend output_lines $line
        continue
    }
    if {[string first "/*" $text] >= 0 || [string first "*/" $text] >= 0} { fail "$where: comment not on a line of its own" }
    if {![llength $stack] && $libraries} { fail "$where: text after the library" }
    set group [lindex $stack end]

    # Group opens
    if {[regexp $open_pattern $text unused name arguments]} {
        set arguments [string trim $arguments " \""]
        if {![llength $stack]} {
            if {$name ne "library"} { fail "$where: $name outside a library" }
            incr libraries
            lappend output_lines $line "  /* $mark: late x$late, early x$early on cell_rise, cell_fall and clock tree arcs. */"
            lappend stack [dict create name library arguments $arguments]
            continue
        }
        set entry [dict create name $name arguments $arguments line $number attributes {}]
        if {$name in $delay_tables} {
            if {[dict get $group name] ne "timing"} { fail "$where: $name outside a timing group" }
            if {![dict exists $templates $arguments]} { fail "$where: $name takes an unknown template $arguments" }
            dict set entry lengths [dict get $templates $arguments]
            dict set entry values {}
        }
        if {$name eq "timing"} { dict set entry tables {} }
        lappend stack $entry
        lappend output_lines $line
        continue
    }

    if {![llength $stack]} { fail "$where: cannot parse '$text' outside a library" }

    # Group closes
    if {$text eq "\}"} {
        set stack [lrange $stack 0 end-1]
        set parent [lindex $stack end]
        set name [dict get $group name]
        lappend output_lines $line
        if {$name eq "lu_table_template"} {
            set lengths {}
            foreach index {index_1 index_2 index_3} {
                if {[dict exists $group attributes $index]} {
                    lappend lengths [index_length [dict get $group attributes $index]]
                }
            }
            dict set templates [dict get $group arguments] $lengths
        }
        if {$name in $delay_tables} {
            if {[dict get $group values] eq ""} { fail "$where: $name without values" }
            set tables [dict get $parent tables]
            lappend tables $group
            dict set parent tables $tables
            lset stack end $parent
        }
        if {$name eq "timing"} {
            if {[catch { derate_timing $group $stack } message]} { fail "$where: $message" }
        }
        continue
    }

    # Attributes, simple and complex, a complex one maybe on several lines
    if {[regexp $simple_pattern $text unused name value]} {
        dict set group attributes $name [string trim $value \"]
        lset stack end $group
        lappend output_lines $line
        continue
    }
    if {[regexp $complex_pattern $text unused name]} {
        set attribute [list $line]
        while {[string index $text end] eq "\\"} {
            incr number
            if {$number > $count} { fail "$where: $name does not end" }
            set line [lindex $lines $number-1]
            set text [string trim $line]
            lappend attribute $line
        }
        if {![regexp {\)\s*;$} $text]} { fail "$where: cannot parse $name" }
        set joined [join [lmap part $attribute { string trimright [string trim $part] \\ }] ""]
        if {![regexp $attribute_pattern $joined unused value]} { fail "$where: cannot parse $name" }
        if {[dict get $group name] in $delay_tables && $name eq "values"} {
            dict set group values $attribute
            dict set group end [expr {[llength $output_lines] + [llength $attribute] - 1}]
        } elseif {[dict get $group name] in $delay_tables && $name in {index_1 index_2}} {
            if {[catch { set length [index_length $value] } message]} { fail "$where: $message" }
            set lengths [dict get $group lengths]
            if {[llength $lengths] == 0} { fail "$where: $name in a scalar table" }
            lset lengths [expr {$name eq "index_1" ? 0 : 1}] $length
            dict set group lengths $lengths
        } elseif {[dict get $group name] in $delay_tables} {
            fail "$where: $name in [dict get $group name] is not a table attribute"
        } else {
            dict set group attributes $name $value
        }
        lset stack end $group
        lappend output_lines {*}$attribute
        continue
    }
    fail "$where: cannot parse '$text'"
}
if {[llength $stack]} { fail "$input ends inside [dict get [lindex $stack end] name]" }
if {$libraries != 1} { fail "$input holds $libraries libraries, not one" }

# ----------------------------------------------------------------------------
# Pairs and output
# ----------------------------------------------------------------------------

set unpaired 0
dict for {key kinds} $arcs {
    if {[lsort $kinds] ne {early late}} {
        if {!$unpaired} { puts "ERROR arc [join $key { }] has groups {$kinds}, not one late and one early" }
        incr unpaired
    }
}
if {$unpaired} { fail "$unpaired of [dict size $arcs] delay arcs lack exactly one late and one early group" }
if {!$scaled(late) || !$scaled(early)} { fail "$input holds no pair of late and early delay arcs" }

set temporary $output.derating
set file [open $temporary w]
puts $file [join $output_lines \n]
close $file
file rename -force $temporary $output

puts [format "INFO  %-10s %6d tables, x%s" late $scaled(late) $late]
puts [format "INFO  %-10s %6d tables, x%s" early $scaled(early) $early]
puts [format "INFO  %-10s %6d tables, x%s max, x%s min" "clock tree" [expr {$scaled(max_tree) + $scaled(min_tree)}] $late $early]
puts "INFO  [dict size $arcs] delay arcs, each with a late and an early group"
puts "derate_liberty: [expr {$scaled(late) + $scaled(early) + $scaled(max_tree) + $scaled(min_tree)}] tables scaled, $output written"
exit 0
