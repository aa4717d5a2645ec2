# ============================================================================
# column_model_compare.tcl : column model against its netlist, by port
# ============================================================================

if {[llength $argv] != 4} {
    puts "usage: column_model_compare.tcl CORNER MODEL_PORTS NETLIST_PORTS LIMIT_PS"
    exit 2
}
lassign $argv corner model_path netlist_path limit

proc fail {message} {
    puts "ERROR $message"
    puts "column_model_compare: FAIL, the check could not run"
    exit 1
}

if {![string is double -strict $limit]} { fail "bad limit $limit" }

proc read_table {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set file [open $path]
    set table [dict create]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
        if {[llength $line] != 5} { fail "$path line $number: not a port, a direction, a role and two slacks" }
        lassign $line port direction role setup hold
        if {$direction ni {input output} || $role ni {data clock held}} { fail "$path line $number: bad direction or role" }
        foreach value [list $setup $hold] {
            if {$value ne "INF" && ![string is double -strict $value]} { fail "$path line $number: bad slack $value" }
        }
        dict set table $port [list $direction $role $setup $hold]
    }
    close $file
    if {![dict size $table]} { fail "$path holds no port" }
    return $table
}

set model   [read_table $model_path]
set netlist [read_table $netlist_path]

# Credits first, since fetch_credit would also match the fetch group
proc group_of {port} {
    switch -regexp -- $port {
        {credit}     { return credit }
        {^fetch_}    { return fetch }
        {^sync_}     { return sync }
        {^ctrl_}     { return control }
        {^p[a-z]+}   { return apb }
        default      { return other }
    }
}
set groups {fetch sync credit control apb other}
set rows {}
foreach group $groups {
    lappend rows "$group in" "$group out"
}

# ----------------------------------------------------------------------------
# Ports of one session only
# ----------------------------------------------------------------------------

set misses 0
foreach {one other name} [list $model $netlist "model" $netlist $model "netlist"] {
    set alone {}
    foreach port [dict keys $one] {
        if {![dict exists $other $port]} { lappend alone $port }
    }
    if {[llength $alone]} {
        puts "MISS  $corner: [llength $alone] ports only in the $name session (first: [lindex $alone 0])"
        incr misses
    }
}

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------

# Difference is model slack less netlist slack, so a positive one is an
# optimistic model.
foreach row $rows {
    set ports($row) 0
    set over($row) 0
    foreach kind {setup hold} {
        set high($row,$kind) {}
        set low($row,$kind) {}
    }
}
set one_sided {}
set untimed {}
set compared 0
dict for {port entry} $netlist {
    if {![dict exists $model $port]} continue
    lassign $entry direction role netlist_setup netlist_hold
    lassign [dict get $model $port] model_direction model_role model_setup model_hold
    if {$direction ne $model_direction || $role ne $model_role} {
        lappend one_sided "$port ($model_direction $model_role in the model)"
        continue
    }
    if {$role ne "data"} continue

    set group [group_of $port]
    set row "$group [string range $direction 0 end-3]"
    set timed 0
    set beyond 0
    foreach kind {setup hold} model_slack [list $model_setup $model_hold] netlist_slack [list $netlist_setup $netlist_hold] {
        if {$model_slack eq "INF" && $netlist_slack eq "INF"} continue
        if {$model_slack eq "INF" || $netlist_slack eq "INF"} {
            lappend one_sided "$port $kind (model $model_slack, netlist $netlist_slack)"
            continue
        }
        incr timed
        set difference [expr {$model_slack - $netlist_slack}]
        set record [list $difference $port $model_slack $netlist_slack]
        if {$high($row,$kind) eq "" || $difference > [lindex $high($row,$kind) 0]} { set high($row,$kind) $record }
        if {$low($row,$kind) eq ""  || $difference < [lindex $low($row,$kind) 0]}  { set low($row,$kind) $record }
        if {$difference > $limit} { set beyond 1 }
    }
    if {$timed} {
        incr ports($row)
        incr compared
        incr over($row) $beyond
    } else {
        lappend untimed $port
    }
}

if {!$compared} { fail "no port is timed in both sessions" }
foreach group {fetch sync credit control apb} {
    if {!($ports($group in) + $ports($group out))} { fail "no $group port is timed in both sessions" }
}
if {[llength $one_sided]} {
    puts "MISS  $corner: [llength $one_sided] slacks timed in one session only (first: [lindex $one_sided 0])"
    incr misses
}
if {[llength $untimed]} {
    puts "INFO  $corner: [llength $untimed] data ports timed in neither session: [join [lrange $untimed 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Table by group and direction
# ----------------------------------------------------------------------------

puts [format "INFO  %-5s %-12s %5s  %-30s %-30s %s" $corner group ports "setup, most optimistic (ps)" "hold, most optimistic (ps)" "least (setup, hold)"]
foreach row $rows {
    if {!$ports($row)} continue
    set cells {}
    foreach kind {setup hold} {
        if {$high($row,$kind) eq ""} {
            lappend cells "untimed" "none"
            continue
        }
        lassign $high($row,$kind) difference port
        lappend cells [format "%+.1f %s" $difference $port] [format "%+.1f" [lindex $low($row,$kind) 0]]
    }
    lassign $cells setup_high setup_low hold_high hold_low
    puts [format "INFO  %-5s %-12s %5d  %-30s %-30s %s, %s" $corner $row $ports($row) $setup_high $hold_high $setup_low $hold_low]
}

foreach row $rows {
    foreach kind {setup hold} {
        if {$high($row,$kind) eq ""} continue
        lassign $high($row,$kind) difference port model_slack netlist_slack
        if {$difference <= $limit} continue
        puts [format "MISS  %s %s: model optimistic in %s by %.1f ps at %s (model %.2f, netlist %.2f)" \
                  $corner $row $kind $difference $port $model_slack $netlist_slack]
        incr misses
    }
    if {$over($row)} { puts "INFO  $corner $row: $over($row) of $ports($row) ports with the model optimistic by more than $limit ps" }
}

if {$misses} {
    puts "column_model_compare: FAIL, $misses misses"
    exit 1
}
puts "column_model_compare: PASS"
exit 0
