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

# Rows of pin, setup and hold slack and end, and the reference register of
# each clock and its clock arrival in the lines "# reference CLOCK PIN PS"
proc read_table {path referencesName} {
    upvar $referencesName references
    set references [dict create]
    if {![file readable $path]} { fail "cannot read $path" }
    set file [open $path]
    set table [dict create]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^# reference (\S+) (\S+) (\S+)$} $line -> clock pin arrival]} {
            if {$arrival ne "-" && ![string is double -strict $arrival]} { fail "$path line $number: bad arrival $arrival" }
            dict set references $clock [list $pin $arrival]
            continue
        }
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

set flat  [read_table $flat_path flat_references]
set model [read_table $model_path model_references]

# Group of a row: a tile pin by where its paths end, a port of the column
# by its interface
proc group_of {pin end} {
    if {[string first / $pin] >= 0} { return [expr {$end eq "register" ? "registers" : "tile_to_port"}] }
    foreach {group pattern} {
        fetch  {^fetch_(valid|word)\[}
        sync   {^sync_notify$}
        credit {^(fetch_credit\[|sync_ready$)}
        ctrl   {^ctrl_(west|east)\[}
        apb    {^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)(\[|$)}
        scan   {^scan_(in|out)\[}
    } {
        if {[regexp -- $pattern $pin]} { return $group }
    }
    return static
}
set groups {registers tile_to_port fetch sync credit ctrl apb scan static}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# Each view picks the base register nearest its own mean, so the two may
# name different registers. Port slack moves by the reference's arrival, so
# the two arrivals must agree within the tolerance, which a reference
# inside the tiles misses by 20 ps and more.
set reference_tolerance_ps 1.0
set misses 0
foreach clock [lsort -unique [concat [dict keys $flat_references] [dict keys $model_references]]] {
    lassign {missing - missing -} flat_pin flat_arrival model_pin model_arrival
    if {[dict exists $flat_references $clock]} { lassign [dict get $flat_references $clock] flat_pin flat_arrival }
    if {[dict exists $model_references $clock]} { lassign [dict get $model_references $clock] model_pin model_arrival }
    set text "$corner $mode: port budgets on $clock count from $flat_pin flat ($flat_arrival ps) and $model_pin with the model ($model_arrival ps)"
    if {$flat_arrival eq "-" || $model_arrival eq "-"} {
        if {$flat_pin ne $model_pin} {
            puts "MISS  $text"
            incr misses
        } else {
            puts "INFO  $text"
        }
    } elseif {[regexp {^gen_tile\[} $flat_pin] || [regexp {^gen_tile\[} $model_pin]
              || abs($flat_arrival - $model_arrival) > $reference_tolerance_ps} {
        puts "MISS  $text, not one reference"
        incr misses
    } else {
        puts "INFO  $text"
    }
}

# ----------------------------------------------------------------------------
# Pins of one view only
# ----------------------------------------------------------------------------

set missing {}
foreach pin [dict keys $flat] { if {![dict exists $model $pin]} { lappend missing $pin } }
set extra {}
foreach pin [dict keys $model] { if {![dict exists $flat $pin]} { lappend extra $pin } }
if {[llength $missing] || [llength $extra]} {
    puts "MISS  $corner $mode: [llength $missing] pins of the flat view missing from the model's table,\
          [llength $extra] of the model's missing from the flat one (first: [lindex [concat $missing $extra] 0])"
    incr misses
}

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------

# A path that the flat view times and the model does not is a hole in the
# model, unless the model's constraints cut its hold on purpose at the
# pins that the pattern names. Differences are reported by group, tile pins
# whose paths end at registers or at ports apart from each interface of the
# column.
set compared 0
set hidden {}
set model_only 0
set cut 0
set cut_bad {}
set held 0
foreach group $groups {
    set count($group) 0
    foreach kind {setup hold} {
        set worst($group,$kind) {0.0 "" 0 0}
        set optimistic($group,$kind) {0.0 "" 0 0}
    }
}
dict for {pin slacks} $flat {
    if {![dict exists $model $pin]} continue
    lassign $slacks flat_setup flat_hold end
    lassign [dict get $model $pin] model_setup model_hold
    set group [group_of $pin $end]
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
        incr count($group)
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs([lindex $worst($group,$kind) 0]) || [lindex $worst($group,$kind) 1] eq ""} {
            set worst($group,$kind) [list $difference $pin $flat_slack $model_slack]
        }
        if {$difference > [lindex $optimistic($group,$kind) 0]} {
            set optimistic($group,$kind) [list $difference $pin $flat_slack $model_slack]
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
puts "INFO  $corner $mode: $compared slacks compared at [dict size $flat] pins, $model_only timed with the model alone"
foreach group $groups {
    foreach kind {setup hold} {
        lassign $worst($group,$kind) difference pin flat_slack model_slack
        if {$pin eq ""} continue
        set text [format "INFO  %s %s %s %s: largest difference %+.1f ps (model %.1f, flat %.1f) at %s" \
                      $corner $mode $group $kind $difference $model_slack $flat_slack $pin]
        lassign $optimistic($group,$kind) difference pin flat_slack model_slack
        if {$pin ne ""} {
            append text [format ", model most optimistic by %.1f ps at %s" $difference $pin]
        }
        puts $text
    }
}

if {$misses} {
    puts "flat_compare: FAIL, $misses misses"
    exit 1
}
puts "flat_compare: PASS"
exit 0
