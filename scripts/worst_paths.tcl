# ============================================================================
# worst_paths.tcl : worst setup and hold paths, one level, mode and corner
# ============================================================================

package require json

foreach name {PATHS_LEVEL PATHS_MODE PATHS_CORNER PATHS_LIBS PATHS_NETLIST PATHS_SPEF
              PATHS_SDC PATHS_SIGNOFF PATHS_HOLD_NAME PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "worst_paths: FAIL, the report could not be made"
        exit 1
    }
}
set level  $::env(PATHS_LEVEL)
set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set count  [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]

set kit_corners [dict create slow SS fast FF]
set tops        [dict create tile icu_tile column icu_column]

# Port groups of each constraint file and the budget that each one takes
set port_groups [dict create \
    tile   {word_inputs word_in  word_outputs word_out  chain_inputs chain_in
            chain_outputs chain_out  controls control  test_inputs test_in
            test_outputs test_out} \
    column {fetch_inputs fetch_in  sync_input sync_in  credit_outputs credit_out
            controls control  apb_inputs apb_in  apb_outputs apb_out
            scan_inputs scan_in  scan_outputs scan_out  test_inputs test_in
            core_reset core_reset  apb_reset apb_reset} \
]

proc need {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

proc ps {seconds} { expr {$seconds * 1e12} }

proc signed {value} { format %+.1f $value }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_design {} {
    global level mode tops
    if {![dict exists $tops $level]} { error "PATHS_LEVEL must be tile or column, not $level" }
    foreach lib $::env(PATHS_LIBS) { read_liberty [need $lib] }
    read_verilog [need $::env(PATHS_NETLIST)]
    link_design [dict get $tops $level]
    read_spef [need $::env(PATHS_SPEF)]

    set ::clock_tree_built 1
    set ::env(ICU_MODE) $mode
    read_sdc [need $::env(PATHS_SDC)]
    set_propagated_clock [all_clocks]

    # The budgets ask for clock arrivals, after which the timer keeps each
    # net's reduced model and misses the loads set with them. The
    # parasitics are read once more, as the sign-off does.
    read_spef $::env(PATHS_SPEF)
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

# Port name to {budget max min}, from the groups that the constraints made
proc port_budgets {} {
    global level port_groups
    foreach name {budgets budget_mode} {
        if {![info exists ::$name]} { error "the constraints left no $name to read the port budgets from" }
    }
    set budgets [dict create]
    foreach {group key} [dict get $port_groups $level] {
        if {![info exists ::$group]} { error "the constraints left no port group $group" }
        set limits [lrange [dict get $::budgets $key $::budget_mode] end-1 end]
        foreach port [set ::$group] { dict set budgets [get_full_name $port] [list $key {*}$limits] }
    }
    return $budgets
}

# Clock name to the register pin that the budgets count from
proc reference_pins {} {
    set pins [dict create]
    foreach key [array names ::clock_arrival::chosen] {
        dict set pins [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc worst_checks {delay} {
    global count
    with_output_to_variable text [list report_checks -path_delay $delay -format json \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[catch { json::json2dict $text } report] || ![dict exists $report checks]} {
        error "the $delay path report could not be read"
    }
    set checks [lsort -real -command {apply {{a b} {
        expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
    }}} [dict get $report checks]]
    if {![llength $checks]} { error "no $delay path was timed" }
    return [lrange $checks 0 [expr {$count - 1}]]
}

proc latency {points} {
    if {[llength $points] < 2} { return "" }
    ps [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]
}

# Stages, cell and wire delay, hold buffers, budget and clock arrivals of
# one path, in ps
proc figures {check delay budgets references} {
    set source [dict get $check source_path]
    set cell 0.0
    set wire 0.0
    set stages 0
    set holds 0
    set hold_delay 0.0

    # Clock to output of the launching register
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
        set clock_pin [lindex [dict get $check source_clock_path] end]
        set cell [ps [expr {[dict get [lindex $source 0] arrival] - [dict get $clock_pin arrival]}]]
    }

    # An arc within one instance is a cell, any other a wire. The hop from
    # an input port holds the neighbour's driving cell and counts as a cell.
    # Hold cells are the repair's buffers and every HB delay cell, port
    # buffers that repair resized among them.
    for {set index 1} {$index < [llength $source]} {incr index} {
        set from [lindex $source [expr {$index - 1}]]
        set to   [lindex $source $index]
        set step [ps [expr {[dict get $to arrival] - [dict get $from arrival]}]]
        set from_instance [dict get $from instance]
        if {$from_instance ne "" && $from_instance eq [dict get $to instance]} {
            set cell [expr {$cell + $step}]
            incr stages
            if {[regexp $::env(PATHS_HOLD_NAME) $from_instance] || [string match HB* [dict get $from cell]]} {
                incr holds
                set hold_delay [expr {$hold_delay + $step}]
            }
        } elseif {$index == 1 && $from_instance eq ""} {
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
    }

    # Budgets of the ports at either end
    set side [expr {$delay eq "max" ? 1 : 2}]
    set budget {}
    set start [dict get $check startpoint]
    set end   [dict get $check endpoint]
    foreach port [list $start $end] {
        if {[dict exists $budgets $port]} {
            set entry [dict get $budgets $port]
            lappend budget "[lindex $entry 0] [lindex $entry $side]"
        }
    }

    # Clock arrivals. A port launches at the arrival of the register that its
    # budget counts from.
    set launch ""
    if {[dict exists $check source_clock_path]} {
        set launch [latency [dict get $check source_clock_path]]
    }
    if {$launch eq "" && [dict exists $budgets $start] && [dict exists $check source_clock]
        && [dict exists $references [dict get $check source_clock]]} {
        set pin [dict get $references [dict get $check source_clock]]
        set launch [get_property $pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
    set capture ""
    if {[dict exists $check target_clock_path]} {
        set capture [latency [dict get $check target_clock_path]]
    }
    set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]

    # Pessimism removed on the common clock path, which counts for the path
    # as a gain in setup and a loss in hold
    set crpr [expr {[dict exists $check crpr] ? abs([ps [dict get $check crpr]]) : 0.0}]
    set credited [expr {$skew eq "" ? "" : ($delay eq "max" ? $skew + $crpr : $skew - $crpr)}]

    set slack [ps [dict get $check slack]]
    set limit [limit $delay $budget $stages $cell $wire $holds $credited]
    return [dict create start $start end $end slack $slack stages $stages cell $cell wire $wire \
                holds $holds hold_delay $hold_delay budget [join $budget ", "] \
                launch $launch capture $capture skew $skew crpr $crpr limit $limit]
}

# What bounds a path, in order: a port budget, a clock arrival difference
# of more than 10 ps against the check after the pessimism removed, wire,
# logic depth or a short path
proc limit {delay budget stages cell wire holds skew} {
    if {[llength $budget]} {
        set text "budget [lindex $budget 0 0]"
    } elseif {$skew ne "" && (($delay eq "max" && $skew < -10) || ($delay eq "min" && $skew > 10))} {
        set text "clock arrival"
    } elseif {$delay eq "max"} {
        set text [expr {$wire > $cell ? "wire" : "depth $stages"}]
    } else {
        set text "short path"
    }
    if {$holds} { append text ", $holds hold cells" }
    return $text
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

# Worst slack of this mode and corner in ps, and the endpoint of the
# sign-off's first path
proc signoff_worst {kind} {
    global mode corner kit_corners
    set run $::env(PATHS_SIGNOFF)
    set file [open [need $run/report.json]]
    set report [json::json2dict [read $file]]
    close $file
    set name ${kind}_slack_${mode}_[dict get $kit_corners $corner]_ns
    if {![dict exists $report figures $name]} { error "$run/report.json holds no $name" }
    set slack [expr {[dict get $report figures $name] * 1000.0}]

    # The sign-off lists its paths group by group, so the endpoint is that
    # of the least slack among them.
    set endpoint ""
    set paths $run/timing/$mode/[dict get $kit_corners $corner]/$kind.rpt
    if {[file readable $paths]} {
        set file [open $paths]
        set text [read $file]
        close $file
        set least ""
        foreach block [lrange [split [string map {"\nStartpoint: " "\x01"} "\n$text"] \x01] 1 end] {
            if {[regexp -line {^Endpoint: (\S+)} $block -> name] && [regexp {([-0-9.]+)\s+slack} $block -> value]
                && ($least eq "" || $value < $least)} {
                set least $value
                set endpoint $name
            }
        }
    }
    return [list $slack $endpoint]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc table {rows} {
    set header {rank slack start end stages cell wire holds budget launch capture skew crpr limit}
    set titles {# "slack ps" startpoint endpoint stages "cell ps" "wire ps" "hold cells" budget
                "launch ps" "capture ps" "diff ps" "crpr ps" limit}
    set lines [list $titles]
    set rank 0
    foreach row $rows {
        set line [list [incr rank]]
        foreach key [lrange $header 1 end] {
            set value [dict get $row $key]
            switch -- $key {
                slack - skew { set value [expr {$value eq "" ? "-" : [signed $value]}] }
                cell - wire - launch - capture - crpr { set value [expr {$value eq "" ? "-" : [format %.1f $value]}] }
                holds { set value [expr {$value ? "$value, [format %.1f [dict get $row hold_delay]] ps" : "-"}] }
                budget { if {$value eq ""} { set value "-" } }
            }
            lappend line $value
        }
        lappend lines $line
    }
    set widths {}
    foreach column [lindex $lines 0] { lappend widths 0 }
    foreach line $lines {
        set index 0
        foreach value $line {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set text ""
    foreach line $lines {
        set cells {}
        foreach value $line width $widths { lappend cells [format %-*s $width $value] }
        append text "  [string trimright [join $cells {  }]]\n"
    }
    return $text
}

# A script that only needs the procedures above sources this file with
# ::paths_procedures_only set.
if {[info exists ::paths_procedures_only]} { return }

if {[catch {
    read_design
    set budgets    [port_budgets]
    set references [reference_pins]
    set setup [lmap check [worst_checks max] { figures $check max $budgets $references }]
    set hold  [lmap check [worst_checks min] { figures $check min $budgets $references }]
} message]} {
    puts "ERROR $message"
    puts "worst_paths: FAIL, the report could not be made"
    exit 1
}

set label "$level $mode $corner"
set report [open $::env(PATHS_REPORT) w]
puts $report "$label ([dict get $kit_corners $corner] libraries alone)"
puts $report "  netlist     $::env(PATHS_NETLIST)"
puts $report "  parasitics  $::env(PATHS_SPEF)"
puts $report "  reference   [join [lmap {clock pin} $references { format "%s %s" $clock [get_full_name $pin] }] {, }]"
puts $report ""
puts $report "  Stages count the cells between start and end. Cell delay holds the clock to output of"
puts $report "  the launching register and the driver of an input port, wire delay the rest. Hold cells"
puts $report "  are the repair's buffers and every HB delay cell on the path. Launch and capture are"
puts $report "  clock arrivals at the registers (a port's at the register its budget counts from, a"
puts $report "  tile's at its clock pin), late for the launch of a setup path, early for its capture,"
puts $report "  and the other way round for hold; diff is capture less launch, and crpr the pessimism"
puts $report "  that the common clock path removes from it."
puts $report ""

# Worst slack of each kind against the sign-off run's figure
set differences 0
set failed ""
foreach kind {setup hold} rows [list $setup $hold] {
    puts $report "$label, $count worst $kind paths"
    puts -nonewline $report [table $rows]
    set worst [dict get [lindex $rows 0] slack]
    if {[catch { signoff_worst $kind } signoff]} {
        set failed $signoff
        puts $report "  no sign-off figure: $signoff"
        puts $report ""
        continue
    }
    lassign $signoff signoff_slack signoff_end
    set difference [expr {$worst - $signoff_slack}]
    set text [format "%s worst %s %s ps at %s; sign-off %s ps at %s; difference %s ps" \
        $label $kind [signed $worst] [dict get [lindex $rows 0] end] \
        [signed $signoff_slack] [expr {$signoff_end eq "" ? "?" : $signoff_end}] [signed $difference]]
    puts $report "  $text"
    puts $report ""
    if {abs($difference) >= 0.05} {
        puts "DIFF  $text"
        incr differences
    } else {
        puts "SAME  $text"
    }
}
close $report

if {$failed ne ""} {
    puts "ERROR $failed"
    puts "worst_paths: FAIL, $label written to $::env(PATHS_REPORT) without the sign-off's figures"
    exit 1
}
puts "worst_paths: $label written to $::env(PATHS_REPORT), $differences of 2 worst slacks differ from the sign-off"
exit 0
