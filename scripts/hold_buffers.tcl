# ============================================================================
# hold_buffers.tcl : hold buffers of one level by path group and region
# ============================================================================

# Each mode is timed in a session of its own (step time), because the
# constraints' input delays with a reference pin cannot be read twice in one
# session. Step account classifies the buffers and joins the modes.

package require json

set required [dict create \
    common  {HOLD_STEP HOLD_LEVEL HOLD_LEFS HOLD_DEF HOLD_NAME HOLD_TIMES} \
    time    {HOLD_MODE HOLD_LIBS HOLD_SPEF HOLD_SDC} \
    account {HOLD_CELLS_LOG HOLD_REPORT} \
]

proc fail {message} {
    puts "ERROR $message"
    puts "hold_buffers: FAIL, the account could not be made"
    exit 1
}

if {![info exists ::env(HOLD_STEP)] || $::env(HOLD_STEP) ni {time account}} {
    fail "HOLD_STEP must be time or account"
}
set step $::env(HOLD_STEP)
foreach name [concat [dict get $required common] [dict get $required $step]] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(HOLD_LEVEL)
if {$level ni {tile column}} { fail "HOLD_LEVEL must be tile or column, not $level" }

proc need {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

proc base_name {name} { regsub {\[[0-9]+\]$} $name {} }

# Instance names as the timer gives them, without the DEF's escapes
proc plain {name} { string map {\\ {}} $name }

# ============================================================================
# Database
# ============================================================================

proc read_layout {} {
    foreach lef $::env(HOLD_LEFS) { read_lef [need $lef] }
    read_def [need $::env(HOLD_DEF)]
    set block [ord::get_db_block]
    if {$block eq "NULL" || ![llength [$block getInsts]]} { error "$::env(HOLD_DEF) holds no cells" }
    return $block
}

# Cells counted as check_cells counts them: taps, fill, decap and hardened
# blocks are left out.
proc counted {master} {
    set type [$master getType]
    set name [$master getName]
    expr {!([string match BLOCK* $type] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
            || [string match DECAP* $name] || [string match FILL* $name])}
}

proc area {master} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / (double($unit) * $unit)}
}

proc is_hold {inst} { regexp $::env(HOLD_NAME) [$inst getName] }

# Delay cells under other names, which the cell check counts as hold
# buffers as well
proc is_delay {inst} { expr {![is_hold $inst] && [regexp {^HB[1-4]xp67_ASAP7_75t_} [[$inst getMaster] getName]]} }

# Flip-flops, latches and clock gates of the kit, by name, since the
# account reads no Liberty
proc is_register {master} { regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName] }

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm getIoType] eq $direction} { lappend found $iterm }
    }
    return $found
}

# ============================================================================
# Tracing
# ============================================================================

# An end is a tag and the object it names. Sinks: D, SI, SE and other
# register pins, pin:PORT of a tile, out:PORT of the level. Drivers: reg,
# latch, tile:PORT of a tile, in:PORT of the level, const.
# Combinational cells are passed through in either direction, up to a
# bound, since a repair may buffer in front of a gate.
set trace_bound 400

proc sink_of {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[string match BLOCK* [$master getType]]} { return [list pin:[base_name $pin] "[plain [$inst getName]]/$pin"] }
    if {[is_register $master]} {
        set tag [expr {$pin in {D SI SE} ? $pin : "reg:$pin"}]
        if {$tag eq "D" && [string match DLL* [$master getName]]} { set tag latch }
        return [list $tag "[plain [$inst getName]]/$pin"]
    }
    return {}
}

proc driver_of {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[string match BLOCK* [$master getType]]} { return [list tile:[base_name $pin] "[plain [$inst getName]]/$pin"] }
    if {[is_register $master]} {
        return [list [expr {[string match DLL* [$master getName]] ? "latch" : "reg"}] "[plain [$inst getName]]/$pin"]
    }
    if {[string match TIE* [$master getName]]} { return [list const [$inst getName]] }
    return {}
}

proc sinks {inst} {
    set ends {}
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach output [signal_iterms $current OUTPUT] {
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend ends [list out:[base_name [$bterm getName]] [$bterm getName]] }
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                set end [sink_of $load]
                if {[llength $end]} { lappend ends $end; continue }
                set next [$load getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                if {[dict size $seen] > $::trace_bound} { error "the trace from [$inst getName] passes over $::trace_bound cells" }
                lappend queue $next
            }
        }
    }
    return [lsort -unique $ends]
}

proc drivers {inst} {
    set ends {}
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach input [signal_iterms $current INPUT] {
            set net [$input getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { lappend ends [list in:[base_name [$bterm getName]] [$bterm getName]] }
            }
            foreach source [$net getITerms] {
                if {[$source getIoType] ne "OUTPUT"} continue
                set end [driver_of $source]
                if {[llength $end]} { lappend ends $end; continue }
                set next [$source getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                if {[dict size $seen] > $::trace_bound} { error "the trace to [$inst getName] passes over $::trace_bound cells" }
                lappend queue $next
            }
        }
    }
    return [lsort -unique $ends]
}

# Every hold buffer with its sinks, drivers, master, area and place
proc hold_buffers {block} {
    set buffers [dict create]
    foreach inst [$block getInsts] {
        if {![is_hold $inst] || ![counted [$inst getMaster]]} continue
        set box [$inst getBBox]
        dict set buffers [$inst getName] [dict create \
            master [[$inst getMaster] getName] area [area [$inst getMaster]] \
            x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}] \
            sinks [sinks $inst] drivers [drivers $inst]]
    }
    return $buffers
}

# ============================================================================
# Groups
# ============================================================================

# The first rule that matches names a buffer's group. A rule lists tags of
# sinks and of drivers, each a glob, which matches the end's name as well
# where it holds a space; a buffer matches where one of its ends matches
# one tag of either list.
set rules [dict create \
    tile {
        "scan segments"   {SI latch out:scan_up_out out:scan_down_out}   {in:scan_up_in in:scan_down_in latch}
        "test controls"   {SE out:scan_en_out out:test_mode_out}          {in:scan_en_in in:test_mode_in}
        "word inputs"     {}                                              {in:in_word in:in_valid in:rst_in}
        "word outputs"    {out:out_word out:out_valid out:rst_out}        {}
        "slice controls"  {out:ctrl_west out:ctrl_east}                   {}
        "tile logic"      {D reg:*}                                       {reg const}
    } \
    column {
        "scan segments"   {SI latch pin:scan_up_in pin:scan_down_in out:scan_out}
                          {in:scan_in tile:scan_up_out tile:scan_down_out latch}
        "test controls"   {SE pin:scan_en_in pin:test_mode_in}            {in:test_mode in:scan_en tile:scan_en_out tile:test_mode_out}
        "fetch and sync inputs" {}                                        {in:fetch_valid in:fetch_word in:sync_notify}
        "APB inputs"      {}                                              {in:psel in:penable in:pwrite in:paddr in:pwdata}
        "resets"          {}                                              {in:rst_n in:presetn}
        "word paths between tiles" {pin:in_word pin:in_valid pin:rst_in}  {tile:out_word tile:out_valid tile:rst_out}
        "strips"          {out:ctrl_west out:ctrl_east}                   {tile:ctrl_west tile:ctrl_east}
        "credit and APB outputs" {out:fetch_credit out:sync_ready out:prdata out:pready out:pslverr} {}
        "channels"        {{D u_base.g_channel*}}                         {}
        "base logic"      {D reg:*}                                       {reg const}
    } \
]

proc matches {tags ends} {
    foreach end $ends {
        foreach tag $tags {
            set subject [expr {[string first " " $tag] < 0 ? [lindex $end 0] : [join $end]}]
            if {[string match $tag $subject]} { return 1 }
        }
    }
    return 0
}

proc group_of {buffer} {
    foreach {group sink_tags driver_tags} [dict get $::rules $::level] {
        if {[matches $sink_tags [dict get $buffer sinks]] || [matches $driver_tags [dict get $buffer drivers]]} {
            return $group
        }
    }
    return ""
}

# ============================================================================
# Regions
# ============================================================================

# Tile: four bands of rows, south to north. Column: the base, the channel
# below each tile, the strips beside it and the margin above the top tile,
# found from the tiles' places.
proc region_finder {block} {
    set die [$block getDieArea]
    if {$::level eq "tile"} {
        return [list tile [$die yMin] [$die yMax]]
    }
    set tiles {}
    foreach inst [$block getInsts] {
        if {![string match BLOCK* [[$inst getMaster] getType]]} continue
        set box [$inst getBBox]
        lappend tiles [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
    }
    if {[llength $tiles] != 8} { error "the column holds [llength $tiles] tiles, not 8" }
    return [list column {*}[lsort -integer -index 0 $tiles]]
}

proc region_of {finder x y} {
    set kind [lindex $finder 0]
    if {$kind eq "tile"} {
        lassign $finder kind low high
        set band [expr {min(3, int(4.0 * ($y - $low) / ($high - $low)))}]
        return [lindex {"south quarter" "second quarter" "third quarter" "north quarter"} $band]
    }
    set tiles [lrange $finder 1 end]
    set index 0
    foreach tile $tiles {
        lassign $tile bottom top left right
        if {$y < $bottom} {
            set floor [expr {$index ? [lindex $tiles $index-1 1] : $bottom - ([lindex $tiles 1 0] - [lindex $tiles 0 1])}]
            return [expr {$y >= $floor ? "channel $index" : "base"}]
        }
        if {$y <= $top} {
            if {$x < $left}  { return "strip $index west" }
            if {$x > $right} { return "strip $index east" }
            return "tile $index"
        }
        incr index
    }
    return "top margin"
}

# Region columns of the summary table
proc region_class {region} {
    if {[regexp {^strip} $region]} { return strips }
    if {[regexp {^channel} $region]} { return channels }
    if {[regexp {^tile [0-9]} $region]} { return "over tiles" }
    return $region
}

# ============================================================================
# Step time: worst hold path at each sink in one mode
# ============================================================================

proc time_sinks {buffers} {
    set mode $::env(HOLD_MODE)
    set ::clock_tree_built 1
    set ::env(ICU_MODE) $mode
    read_spef [need $::env(HOLD_SPEF)]
    read_sdc [need $::env(HOLD_SDC)]
    set_propagated_clock [all_clocks]

    # The budgets ask for clock arrivals, after which the timer keeps each
    # net's reduced model and misses the loads set with them, so the
    # parasitics are read once more.
    read_spef $::env(HOLD_SPEF)

    set references [dict create]
    foreach key [array names ::clock_arrival::chosen] {
        dict set references [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
    }

    set names {}
    dict for {name buffer} $buffers {
        foreach end [dict get $buffer sinks] { lappend names [lindex $end 1] }
    }
    set endpoints {}
    foreach name [lsort -unique $names] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "the timer finds no pin $name" }
        lappend endpoints $pin
    }

    # The paths are read whole from the timer's report, which gives the
    # common path pessimism removed as well, before any clock arrival is
    # asked for.
    with_output_to_variable text [list report_checks -path_delay min -to $endpoints -format json \
        -group_path_count [llength $endpoints] -endpoint_path_count 1]
    if {[catch { json::json2dict $text } report] || ![dict exists $report checks]} {
        error "the hold path report could not be read"
    }
    set facts [lmap check [dict get $report checks] { path_facts $check }]
    return [lmap fact $facts { join [path_figures $fact $references] \t }]
}

proc clock_pin {pin} {
    set inst [$pin instance]
    foreach other [get_pins -of_objects $inst] {
        if {[get_property $other is_register_clock]} { return $other }
    }
    return ""
}

# Endpoint, slack, pessimism removed and delay of the hold buffers along
# the path, in ps, and the start and clocks
proc path_facts {check} {
    set chain 0.0
    set previous {}
    foreach point [dict get $check source_path] {
        set owner [dict get $point instance]
        set arrival [dict get $point arrival]
        if {[llength $previous] && $owner ne "" && [regexp $::env(HOLD_NAME) $owner] && [lindex $previous 0] eq $owner} {
            set chain [expr {$chain + ($arrival - [lindex $previous 1]) * 1e12}]
        }
        set previous [list $owner $arrival]
    }
    set facts [dict create endpoint [dict get $check endpoint] start [dict get $check startpoint] \
                   slack [expr {[dict get $check slack] * 1e12}] chain $chain \
                   crpr [expr {[dict exists $check crpr] ? abs([dict get $check crpr]) * 1e12 : 0.0}]]
    foreach {key field} {start_clock source_clock end_clock target_clock} {
        dict set facts $key [expr {[dict exists $check $field] ? [dict get $check $field] : ""}]
    }
    return $facts
}

# A register launches or captures at its own clock pin, a port at the
# register that its budget counts from. Early and late arrivals in ps.
proc clock_arrivals {name clock references} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "the timer finds no pin $name" }
    if {![$pin is_top_level_port]} {
        set clock_pin [clock_pin $pin]
    } elseif {[dict exists $references $clock]} {
        set clock_pin [dict get $references $clock]
    } else {
        return {"" ""}
    }
    if {$clock_pin eq ""} { return {"" ""} }
    list [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]
}

# Sink, slack, delay of the hold buffers on the path, launch and capture
# arrivals (early and late), start, mode and pessimism removed
proc path_figures {facts references} {
    lassign [clock_arrivals [dict get $facts start] [dict get $facts start_clock] $references] launch_early launch_late
    lassign [clock_arrivals [dict get $facts endpoint] [dict get $facts end_clock] $references] capture_early capture_late
    list [dict get $facts endpoint] [format %.2f [dict get $facts slack]] [format %.2f [dict get $facts chain]] \
        $launch_early $launch_late $capture_early $capture_late [dict get $facts start] $::env(HOLD_MODE) \
        [format %.2f [dict get $facts crpr]]
}

# ============================================================================
# Step account
# ============================================================================

# Worst line of every sink over the modes' timings
proc read_times {} {
    set times [dict create]
    foreach path $::env(HOLD_TIMES) {
        set file [open [need $path]]
        set lines [split [string trim [read $file]] \n]
        close $file
        if {![llength $lines]} { error "$path holds no timed sink" }
        foreach line $lines {
            set fields [split $line \t]
            if {[llength $fields] != 10 || ![string is double -strict [lindex $fields 1]]} {
                error "cannot read the line '$line' of $path"
            }
            set sink [lindex $fields 0]
            if {![dict exists $times $sink] || [lindex $fields 1] < [lindex [dict get $times $sink] 1]} {
                dict set times $sink $fields
            }
        }
    }
    return $times
}

# Cell count, cell area and both parts of the hold buffers from the cell
# check
proc cell_totals {} {
    set file [open [need $::env(HOLD_CELLS_LOG)]]
    set text [read $file]
    close $file
    if {![regexp -line {^INFO  \S+: ([0-9]+) cells counted} $text -> cells]
        || ![regexp -line {^INFO  cell area ([0-9.]+) um2} $text -> cell_area]
        || ![regexp -line {^INFO  cells inserted by hold repair: ([0-9]+) cells, ([0-9.]+) um2} $text -> hold hold_area]
        || ![regexp -line {^INFO  delay cells under other names: ([0-9]+) cells, ([0-9.]+) um2} $text -> delay delay_area]
        || ![regexp -line {^(?:PASS|MISS)  hold-buffer share ([0-9.]+)% \(([0-9]+) cells, ([0-9.]+) um2\)} $text -> share]} {
        error "$::env(HOLD_CELLS_LOG) holds no cell totals of the cell check"
    }
    return [dict create cells $cells cell_area $cell_area hold $hold hold_area $hold_area \
                delay $delay delay_area $delay_area share $share]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return "" }
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

# Why a path needed its buffers. A port's budget counts from the reference
# register, so a port path is the budget's. Between registers, the clock's
# where the capture clock's mean arrival lags the launch's by more than
# half of what the buffers add, the derate's where the early and late
# arrivals that no common clock path credits do, and a short path else.
proc cause {timing} {
    lassign $timing endpoint slack chain launch_early launch_late capture_early capture_late start mode crpr
    if {$launch_early eq "" || $capture_late eq ""} { return "unclocked" }
    if {[string first / $start] < 0 || [string first / $endpoint] < 0} { return budget }
    set leaf [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
    set spread [expr {$capture_late - $launch_early - $leaf - $crpr}]
    if {$leaf > $chain / 2.0} { return "clock arrival" }
    if {$spread > $chain / 2.0} { return derate }
    return "short path"
}

proc table {lines} {
    set widths {}
    foreach value [lindex $lines 0] { lappend widths 0 }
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

proc account {block buffers} {
    set totals [cell_totals]
    set times  [read_times]

    # Cell area, counted as the cell check counts it, and the delay cells
    # under other names, by name stem
    set cells 0
    set cell_area 0.0
    set sized [dict create count 0 area 0.0 stems {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} continue
        incr cells
        set cell_area [expr {$cell_area + [area $master]}]
        if {[is_delay $inst]} {
            dict incr sized count
            dict set sized area [expr {[dict get $sized area] + [area $master]}]
            set stems [dict get $sized stems]
            dict incr stems [regsub {_?[0-9]+$} [plain [$inst getName]] {}]
            dict set sized stems $stems
        }
    }

    set problems {}
    set finder [region_finder $block]
    set rows [dict create]
    set regions {}
    dict for {name buffer} $buffers {
        set group [expr {[llength [dict get $buffer sinks]] && [llength [dict get $buffer drivers]] ? [group_of $buffer] : ""}]
        if {$group eq ""} {
            set ends {}
            foreach side {sinks drivers} {
                set tags [lsort -unique [lmap end [dict get $buffer $side] { lindex $end 0 }]]
                lappend ends "$side [expr {[llength $tags] ? [join $tags {, }] : {none}}]"
            }
            lappend problems "hold buffer [plain $name] cannot be classified: [join $ends {; }]"
            continue
        }
        set region [region_of $finder [dict get $buffer x] [dict get $buffer y]]
        lappend regions [region_class $region]
        dict lappend rows $group [list $name $region $buffer]
    }

    set hold_count [dict size $buffers]
    set hold_area  [tcl::mathop::+ 0.0 {*}[lmap {name buffer} $buffers { dict get $buffer area }]]
    set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
    if {$hold_count != [dict get $totals hold]} {
        lappend problems "$hold_count hold buffers here, [dict get $totals hold] in the cell check"
    }
    if {abs($hold_area - [dict get $totals hold_area]) > 0.01} {
        lappend problems "[format %.2f $hold_area] um2 of hold buffers here, [dict get $totals hold_area] um2 in the cell check"
    }
    if {[dict get $sized count] != [dict get $totals delay]} {
        lappend problems "[dict get $sized count] delay cells under other names here, [dict get $totals delay] in the cell check"
    }
    if {abs([dict get $sized area] - [dict get $totals delay_area]) > 0.01} {
        lappend problems "[format %.2f [dict get $sized area]] um2 of delay cells under other names here,\
                          [dict get $totals delay_area] um2 in the cell check"
    }
    if {$cells != [dict get $totals cells]} {
        lappend problems "$cells cells here, [dict get $totals cells] in the cell check"
    }
    if {abs($cell_area - [dict get $totals cell_area]) > 0.01} {
        lappend problems "[format %.2f $cell_area] um2 of cells here, [dict get $totals cell_area] um2 in the cell check"
    }
    if {$hold_count == 0} { lappend problems "no hold buffer matches $::env(HOLD_NAME)" }

    # Groups
    set classes {}
    foreach class {"south quarter" "second quarter" "third quarter" "north quarter" base channels strips "over tiles" "top margin"} {
        if {$class in $regions} { lappend classes $class }
    }
    set group_lines [list [list group count "area um2" "share %" "of hold %" "slack ps" "buffers ps" \
                               "without ps" "fail without" "leaf ps" "OCV ps" "worst mode" cause]]
    set region_lines [list [list group {*}$classes]]
    set example_lines [list {group buffer driver sink}]
    set detail [dict create]
    set untimed 0
    set order [lsort -integer -decreasing -index 1 [lmap {group members} $rows { list $group [llength $members] }]]
    foreach item $order {
        set group [lindex $item 0]
        set members [dict get $rows $group]
        set group_area 0.0
        set slacks {}
        set chains {}
        set withouts {}
        set failing 0
        set leaves {}
        set spreads {}
        set modes [dict create]
        set causes [dict create]
        set by_region [dict create]
        foreach member $members {
            lassign $member name region buffer
            set group_area [expr {$group_area + [dict get $buffer area]}]
            dict incr by_region [region_class $region]
            dict incr detail "$group\t$region"

            # The worst sink of the buffer
            set worst ""
            set worst_tag ""
            foreach end [dict get $buffer sinks] {
                set sink [lindex $end 1]
                if {![dict exists $times $sink]} continue
                set timing [dict get $times $sink]
                if {$worst eq "" || [lindex $timing 1] < [lindex $worst 1]} {
                    set worst $timing
                    set worst_tag [lindex $end 0]
                }
            }
            if {$worst eq ""} { incr untimed; dict incr causes "not timed" ; continue }
            lappend slacks [lindex $worst 1]
            lappend chains [lindex $worst 2]
            lappend withouts [expr {[lindex $worst 1] - [lindex $worst 2]}]
            if {[lindex $withouts end] < 0} { incr failing }
            lassign $worst endpoint slack chain launch_early launch_late capture_early capture_late start mode crpr
            if {$launch_early ne "" && $capture_late ne ""} {
                set leaf [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
                lappend leaves $leaf
                lappend spreads [expr {$capture_late - $launch_early - $leaf - $crpr}]
            }
            dict incr modes [lindex $worst 8]
            dict incr causes [expr {[string match pin:* $worst_tag] ? "tile model" : [cause $worst]}]
        }
        set mode [lindex [lsort -stride 2 -index 1 -integer -decreasing $modes] 0]
        set cause_text [join [lmap {name number} [lsort -stride 2 -index 1 -integer -decreasing $causes] { format "%s %d" $name $number }] ", "]
        set pick {{values} { set value [median $values]; expr {$value eq "" ? "-" : [format %+.1f $value]} }}
        lappend group_lines [list $group [llength $members] [format %.2f $group_area] \
            [format %.2f [expr {100.0 * $group_area / $cell_area}]] [format %.1f [expr {100.0 * $group_area / $hold_area}]] \
            [apply $pick $slacks] [apply $pick $chains] [apply $pick $withouts] $failing [apply $pick $leaves] [apply $pick $spreads] \
            [expr {$mode eq "" ? "-" : $mode}] $cause_text]
        lappend region_lines [list $group {*}[lmap class $classes { expr {[dict exists $by_region $class] ? [dict get $by_region $class] : 0} }]]
        lassign [lindex $members 0] name region buffer
        lappend example_lines [list $group [plain $name] [lindex [dict get $buffer drivers] 0 1] [lindex [dict get $buffer sinks] 0 1]]
    }
    lappend group_lines [list total $hold_count [format %.2f $hold_area] [format %.2f $share] 100.0]

    # Delay cells under other names are not traced, so they stand apart.
    set delay_area [dict get $sized area]
    lappend group_lines [list "delay cells under other names" [dict get $sized count] [format %.2f $delay_area] \
        [format %.2f [expr {100.0 * $delay_area / $cell_area}]] -]
    lappend group_lines [list "total with delay cells" [expr {$hold_count + [dict get $sized count]}] \
        [format %.2f [expr {$hold_area + $delay_area}]] [format %.2f [expr {100.0 * ($hold_area + $delay_area) / $cell_area}]] -]

    return [list $totals $cells $cell_area $hold_count $hold_area $share $group_lines $region_lines $detail \
                 $problems $untimed $sized $example_lines]
}

# ============================================================================
# Run
# ============================================================================

if {[catch {
    if {$step eq "time"} {
        foreach lib $::env(HOLD_LIBS) { read_liberty [need $lib] }
    }
    set block [read_layout]
    set buffers [hold_buffers $block]
    if {$step eq "time"} {
        set lines [time_sinks $buffers]
        if {![llength $lines]} { error "no sink of a hold buffer was timed in $::env(HOLD_MODE)" }
        set file [open $::env(HOLD_TIMES) w]
        puts $file [join $lines \n]
        close $file
        puts "hold_buffers: [llength $lines] sinks timed in $::env(HOLD_MODE), written to $::env(HOLD_TIMES)"
        exit 0
    }
    lassign [account $block $buffers] totals cells cell_area hold_count hold_area share \
        group_lines region_lines detail problems untimed sized example_lines
} message]} {
    fail $message
}

set report [open $::env(HOLD_REPORT) w]
puts $report "hold buffers of the $level ($::env(HOLD_DEF))"
puts $report [format "  %d cells, %.2f um2; %d hold buffers, %.2f um2, %.2f%% of the cell area" \
    $cells $cell_area $hold_count $hold_area $share]
puts $report [format "  cell check: %d cells, %.2f um2; %d hold buffers, %.2f um2; %d delay cells, %.2f um2; %.2f%% in all" \
    [dict get $totals cells] [dict get $totals cell_area] [dict get $totals hold] [dict get $totals hold_area] \
    [dict get $totals delay] [dict get $totals delay_area] [dict get $totals share]]
set stems [lsort -stride 2 -index 1 -integer -decreasing [dict get $sized stems]]
puts $report [format "  delay cells under other names, hold buffers by the cell check but not traced: %d, %.2f um2, %.2f%% (%s)" \
    [dict get $sized count] [dict get $sized area] [expr {100.0 * [dict get $sized area] / $cell_area}] \
    [join [lmap {stem number} [lrange $stems 0 7] { format "%s %d" $stem $number }] {, }]]
puts $report "  timing: [join $::env(HOLD_TIMES) {, }]"
puts $report ""
puts $report "by path group"
puts -nonewline $report [table $group_lines]
puts $report ""
puts $report "  Figures are medians over the group's buffers, in ps at the fast corner, each buffer at its"
puts $report "  worst sink in the worst mode. Buffers is the delay of the hold buffers on that path, and"
puts $report "  without the slack less that delay; fail without counts the buffers whose sink would"
puts $report "  then fail. Leaf is the capture clock's mean arrival less the launch clock's (a port's"
puts $report "  launch is the register its budget counts from), OCV the rest of the late capture"
puts $report "  against the early launch, less the pessimism removed on a common clock path."
puts $report "  Cause: budget for a port path; between registers clock arrival where the leaf, derate"
puts $report "  where the OCV exceeds half the buffers' delay, short path otherwise; not timed where no"
puts $report "  mode times the sink; tile model where the sink is a tile's pin, whose clock arrival"
puts $report "  beyond the clock pin lies inside the tile's timing model."
puts $report ""
puts $report "by region"
puts -nonewline $report [table $region_lines]
puts $report ""
puts $report "one buffer of each group"
puts -nonewline $report [table $example_lines]
puts $report ""
puts $report "by group and region"
set detail_lines [list {group region count}]
foreach key [lsort -dictionary [dict keys $detail]] {
    lappend detail_lines [list {*}[split $key \t] [dict get $detail $key]]
}
puts -nonewline $report [table $detail_lines]
close $report

foreach problem $problems { puts "ERROR $problem" }
if {$untimed} { puts "INFO  $untimed hold buffers have no timed sink" }
puts [format "INFO  %s: %d hold buffers, %.2f um2, %.2f%% of %.2f um2" $level $hold_count $hold_area $share $cell_area]
puts [format "INFO  %s: %d delay cells under other names, %.2f um2, %.2f%%" $level \
    [dict get $sized count] [dict get $sized area] [expr {100.0 * [dict get $sized area] / $cell_area}]]
if {[llength $problems]} {
    puts "hold_buffers: FAIL, [llength $problems] problems"
    exit 1
}
puts "hold_buffers: PASS, report in $::env(HOLD_REPORT)"
exit 0
