# ============================================================================
# hold_trim.tcl : removal of hold buffers that routed wires make spare
# ============================================================================

namespace eval hold_trim {
    # Each endpoint keeps this much hold slack above the repair margin. The
    # estimate leaves out the wire that is routed again from the driver and
    # the register's hold time under a faster data edge, and on the routed
    # tile and column it erred by at most 3.2 ps at the slow corner and 1.9 ps
    # at the fast one.
    variable guard       4.0

    # The driver of a removed buffer takes on its loads, which slows the
    # driver's other branches by a few picoseconds.
    variable setup_guard 20.0

    variable before {}
    variable predicted {}
}

# ----------------------------------------------------------------------------
# Slack figures
# ----------------------------------------------------------------------------

proc hold_trim::worst {} {
    set worst {}
    foreach scene [get_scenes] {
        set name [get_name $scene]
        dict set worst $name [list [worst_slack -min -scene $name] [worst_slack -max -scene $name]]
    }
    return $worst
}

# Delay of a buffer in one scene, the larger of its two edges, from the
# earliest paths through it
proc hold_trim::buffer_delay {name scene} {
    set delay 0.0
    foreach through {-rise_through -fall_through} {
        foreach end [find_timing_paths $through [get_pins $name/Y] -scenes $scene \
                         -path_delay min -group_path_count 1] {
            set arrival {}
            foreach point [get_property $end points] {
                dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            if {[dict exists $arrival $name/A] && [dict exists $arrival $name/Y]} {
                set delay [expr {max($delay, [dict get $arrival $name/Y] - [dict get $arrival $name/A])}]
            }
        }
    }
    return $delay
}

# Endpoints grouped by register name without its bit indices, otherwise by
# port or pin bus
proc hold_trim::group_name {end} {
    set inst [file dirname $end]
    if {[string match {*$_*} $inst]} {
        regsub -all {\[[0-9]+\]} $inst {} register
        regsub {\$_.*$} $register {} register
        return $register/[file tail $end]
    }
    regsub {\[[0-9]+\]$} $end {} bus
    return $bus
}

# ----------------------------------------------------------------------------
# Selection and removal
# ----------------------------------------------------------------------------

proc hold_trim::run {margin} {
    variable guard
    variable setup_guard
    variable before
    variable predicted

    set block [ord::get_db_block]
    set before [worst]
    set scenes [dict keys $before]

    # Candidates and the endpoints they feed
    set total 0
    set skipped [dict create]
    set candidates {}
    set ends_of [dict create]
    set all_ends [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        incr total
        set input  [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            dict incr skipped "not a buffer"
            continue
        }
        if {[$inst isDoNotTouch]} {
            dict incr skipped "dont_touch"
            continue
        }

        # Joining the nets would put two ports on one net, an input port
        # straight onto an output.
        if {[llength [[$input getNet] getBTerms]] > 0 && [llength [[$output getNet] getBTerms]] > 0} {
            dict incr skipped "port to port"
            continue
        }

        set driver {}
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        }
        if {$driver ne "" && [string is double [set setup [get_property [get_pins $driver] slack_max]]] \
                && $setup < $setup_guard} {
            dict incr skipped "driver near setup"
            continue
        }

        set ends {}
        foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
            set end [get_full_name $pin]
            lappend ends $end
            dict set all_ends $end $pin
        }
        dict set ends_of $name $ends
        lappend candidates $name
    }

    # Worst hold slack of each endpoint in each scene
    set slack [dict create]
    set end_pins [dict values $all_ends]
    foreach scene $scenes {
        if {[llength $end_pins] == 0} break
        foreach end [find_timing_paths -to $end_pins -scenes $scene -path_delay min \
                         -endpoint_path_count 1 -group_path_count [llength $end_pins]] {
            set key [list [get_full_name [get_property $end endpoint]] $scene]
            set value [get_property $end slack]
            if {![dict exists $slack $key] || $value < [dict get $slack $key]} { dict set slack $key $value }
        }
    }

    # The longest delays go first, so that the budget is spent on few cells.
    set delays [dict create]
    set order {}
    foreach name $candidates {
        set longest 0.0
        foreach scene $scenes {
            set delay [buffer_delay $name $scene]
            dict set delays $name $scene $delay
            set longest [expr {max($longest, $delay)}]
        }
        lappend order [list $name $longest]
    }

    # Greedy removal against each endpoint's remaining slack
    set floor [expr {$margin + $guard}]
    set spent [dict create]
    set chosen {}
    foreach item [lsort -real -decreasing -index 1 $order] {
        set name [lindex $item 0]
        set timed 0
        set fits 1
        foreach end [dict get $ends_of $name] {
            foreach scene $scenes {
                if {![dict exists $slack [list $end $scene]]} continue
                set timed 1
                set left [expr {[dict get $slack [list $end $scene]] - [dict get $delays $name $scene]}]
                if {[dict exists $spent [list $end $scene]]} {
                    set left [expr {$left - [dict get $spent [list $end $scene]]}]
                }
                if {$left < $floor} { set fits 0 }
            }
        }
        if {!$timed} {
            dict incr skipped "no timed endpoint"
            continue
        }
        if {!$fits} {
            dict incr skipped "slack needed"
            continue
        }
        foreach end [dict get $ends_of $name] {
            foreach scene $scenes {
                if {[dict exists $slack [list $end $scene]]} {
                    dict set spent [list $end $scene] [expr {[dict get $delays $name $scene] + \
                        ([dict exists $spent [list $end $scene]] ? [dict get $spent [list $end $scene]] : 0.0)}]
                }
            }
        }
        lappend chosen $name
    }

    # Worst slack expected once the buffers are gone
    set predicted [dict create]
    foreach scene $scenes { dict set predicted $scene [lindex [dict get $before $scene] 0] }
    dict for {key used} $spent {
        lassign $key end scene
        set left [expr {[dict get $slack $key] - $used}]
        if {$left < [dict get $predicted $scene]} { dict set predicted $scene $left }
    }

    # Nets on either side of each chosen cell, one of which takes its loads
    set sides [dict create]
    foreach name $chosen {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [llength [get_cells $name]] != 1} {
            error "hold_trim: $name does not name one cell"
        }
        dict set sides $name [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    }

    # The removal is given names only. An empty or unknown name makes it
    # take out every buffer in the design, the clock tree's too.
    set count_before [llength [$block getInsts]]
    if {[llength $chosen] > 0} {
        remove_buffers {*}$chosen
    }
    # It refuses a buffer that drives a held cell, such as a strip's port
    # buffer, and such a buffer is taken out here: its loads move to its
    # input net, and a held load stays held.
    set gone {}
    set refused 0
    foreach name $chosen {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend gone $name
            continue
        }
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {[llength [$out_net getBTerms]] || [$in_net isDoNotTouch] || [$out_net isDoNotTouch] || [$inst isDoNotTouch]} {
            incr refused
            continue
        }
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        foreach iterm $loads {
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $in_net
            $load setDoNotTouch $held
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        lappend gone $name
    }
    set removed [expr {$count_before - [llength [$block getInsts]]}]
    if {$removed != [llength $gone]} {
        error "hold_trim: [llength $gone] chosen cells gone but $removed cells removed"
    }
    if {$refused > 0} { dict set skipped "refused by the removal" $refused }

    set touched {}
    foreach name $gone {
        foreach net_name [dict get $sides $name] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && $net ni $touched} { lappend touched $net }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }

    # Log
    set groups [dict create]
    foreach name $gone {
        set names {}
        foreach end [dict get $ends_of $name] {
            set group [group_name $end]
            if {$group ni $names} { lappend names $group }
        }
        dict incr groups [join [lsort $names] ,]
    }
    puts "hold_trim: $removed of $total hold buffers removed, [llength $touched] nets to route again"
    foreach {reason count} $skipped {
        puts [format "hold_trim: %6d kept, %s" $count $reason]
    }
    set shown 0
    set others 0
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        if {[incr shown] <= 12} {
            puts [format "hold_trim: %6d removed before %s" $count $group]
        } else {
            incr others $count
        }
    }
    if {$others > 0} {
        puts [format "hold_trim: %6d removed before %d other groups" $others [expr {$shown - 12}]]
    }
    foreach scene $scenes {
        puts [format "hold_trim: %-14s hold before %7.1f expected %7.1f (margin %.1f, guard %.1f)" $scene \
            [lindex [dict get $before $scene] 0] [dict get $predicted $scene] $margin $guard]
    }
    return $touched
}

# ----------------------------------------------------------------------------
# Slack after routing
# ----------------------------------------------------------------------------

proc hold_trim::report {} {
    variable before
    variable predicted
    set after [worst]
    foreach scene [dict keys $after] {
        lassign [dict get $before $scene] hold_before setup_before
        lassign [dict get $after $scene] hold_after setup_after
        puts [format "hold_trim: %-14s hold before %7.1f after %7.1f expected %7.1f  setup before %7.1f after %7.1f" \
            $scene $hold_before $hold_after [dict get $predicted $scene] $setup_before $setup_after]
    }
}
