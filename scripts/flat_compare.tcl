# ============================================================================
# flat_compare.tcl : tile timing model against the flat column
# ============================================================================

if {[llength $argv] ni {4 5 6}} {
    puts "usage: flat_compare.tcl CORNER MODE FLAT_PINS MODEL_PINS ?CUT_PATTERN? ?HELD_PATTERN?"
    exit 2
}
lassign $argv corner mode flat_path model_path cut_pattern held_pattern

proc fail {message} {
    puts "ERROR $message"
    puts "flat_compare: FAIL, the check could not run"
    exit 1
}

proc read_table {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set file [open $path]
    set table [dict create]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
        if {[llength $line] != 4} { fail "$path line $number: not a pin, two slacks and an end" }
        lassign $line pin setup hold end
        foreach value [list $setup $hold] {
            if {$value ne "INF" && ![string is double -strict $value]} { fail "$path line $number: bad slack $value" }
        }
        if {$end ni {register port}} { fail "$path line $number: bad end $end" }
        dict set table $pin [list $setup $hold $end]
    }
    close $file
    if {![dict size $table]} { fail "$path holds no pin" }
    return $table
}

set flat  [read_table $flat_path]
set model [read_table $model_path]

# ----------------------------------------------------------------------------
# Pins of one view only
# ----------------------------------------------------------------------------

set misses 0
set missing {}
foreach pin [dict keys $flat] { if {![dict exists $model $pin]} { lappend missing $pin } }
set extra {}
foreach pin [dict keys $model] { if {![dict exists $flat $pin]} { lappend extra $pin } }
if {[llength $missing] || [llength $extra]} {
    puts "MISS  $corner $mode: [llength $missing] tile pins of the flat view missing from the model's table,\
          [llength $extra] of the model's missing from the flat one (first: [lindex [concat $missing $extra] 0])"
    incr misses
}

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------

# A path that the flat view times and the model does not is a hole in the
# model, unless the model's constraints cut its hold on purpose at the
# pins that the pattern names. Paths to the column's ports are set apart, since their
# budgets count from the mean clock arrival of all registers that a view
# sees, so the two views differ there by construction.
set compared 0
set hidden {}
set model_only 0
set cut 0
set cut_bad {}
set held 0
foreach end {register port} {
    foreach kind {setup hold} {
        set worst($end,$kind) {0.0 "" 0 0}
        set optimistic($end,$kind) {0.0 "" 0 0}
    }
}
dict for {pin slacks} $flat {
    if {![dict exists $model $pin]} continue
    lassign $slacks flat_setup flat_hold end
    lassign [dict get $model $pin] model_setup model_hold
    set kinds {setup hold}

    # Static test controls that the model's constraints hold by case
    # analysis at the tile pin, and the flat run inside the tile
    if {$held_pattern ne "" && [regexp -- $held_pattern $pin]} {
        incr held
        continue
    }
    if {$cut_pattern ne "" && [regexp -- $cut_pattern $pin]} {
        incr cut
        if {$model_hold ne "INF" || ($flat_hold eq "INF" && $flat_setup ne "INF")} { lappend cut_bad $pin }
        set kinds setup
    }
    foreach kind $kinds {
        if {$kind eq "setup"} {
            set flat_slack $flat_setup
            set model_slack $model_setup
        } else {
            set flat_slack $flat_hold
            set model_slack $model_hold
        }
        if {$flat_slack eq "INF" && $model_slack eq "INF"} continue
        if {$model_slack eq "INF"} { lappend hidden "$pin $kind"; continue }
        if {$flat_slack eq "INF"} { incr model_only; continue }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs([lindex $worst($end,$kind) 0])} {
            set worst($end,$kind) [list $difference $pin $flat_slack $model_slack]
        }
        if {$difference > [lindex $optimistic($end,$kind) 0]} {
            set optimistic($end,$kind) [list $difference $pin $flat_slack $model_slack]
        }
    }
}

if {!$compared} { fail "no tile pin is timed in both views" }
if {[llength $hidden]} {
    puts "MISS  $corner $mode: [llength $hidden] slacks timed flat are not timed with the model (first: [lindex $hidden 0])"
    incr misses
}
if {[llength $cut_bad]} {
    puts "MISS  $corner $mode: [llength $cut_bad] of $cut pins with hold cut in the model are held there or untimed flat (first: [lindex $cut_bad 0])"
    incr misses
} elseif {$cut} {
    puts "INFO  $corner $mode: hold cut at $cut pins in the model's constraints, each timed flat where it has a path"
}
if {$held} { puts "INFO  $corner $mode: $held test control pins held constant in the model's constraints, not compared" }
puts "INFO  $corner $mode: $compared slacks compared at [dict size $flat] tile pins, $model_only timed with the model alone"
foreach end {register port} {
    foreach kind {setup hold} {
        lassign $worst($end,$kind) difference pin flat_slack model_slack
        if {$pin eq ""} continue
        puts [format "INFO  %s %s paths to a %s: largest %s difference %+.1f ps (model %.1f, flat %.1f) at %s" \
                  $corner $mode $end $kind $difference $model_slack $flat_slack $pin]
        lassign $optimistic($end,$kind) difference pin flat_slack model_slack
        if {$pin ne ""} {
            puts [format "INFO  %s %s paths to a %s: model most optimistic in %s by %.1f ps (model %.1f, flat %.1f) at %s" \
                      $corner $mode $end $kind $difference $model_slack $flat_slack $pin]
        }
    }
}

if {$misses} {
    puts "flat_compare: FAIL, $misses misses"
    exit 1
}
puts "flat_compare: PASS"
exit 0
