# ============================================================================
# flat_timing.tcl : column timed flat through its tiles, one corner and mode
# ============================================================================

set skew_limit_ps    20.0
set offset_limit_ps  20.0
set offset_target_ps 10.0

# Setup margin between registers at SS in func, by grade
set setup_target_ps [dict create 1g0 100.0 1g2 20.0]

# FLAT_VIEW model times the column with the tile's timing model in place of
# its netlist, as the column's sign-off does, and only writes the tables.
if {![info exists ::env(FLAT_VIEW)] || $::env(FLAT_VIEW) eq ""} { set ::env(FLAT_VIEW) flat }
set required {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_COLUMN_NETLIST FLAT_COLUMN_SPEF FLAT_SDC FLAT_REPORT FLAT_PINS}
if {$::env(FLAT_VIEW) eq "flat"} {
    lappend required FLAT_TILE_NETLIST FLAT_TILE_SPEF
} elseif {$::env(FLAT_VIEW) eq "model"} {
    lappend required FLAT_TILE_LIB
} else {
    puts "ERROR FLAT_VIEW must be flat or model, not $::env(FLAT_VIEW)"
    puts "flat_timing: FAIL, the check could not run"
    exit 1
}
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) eq "shift"} { lappend required FLAT_CHAINS }
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "flat_timing: FAIL, the check could not run"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set view   $::env(FLAT_VIEW)

# func1g2 is func at the 1.2 GHz grade; every other mode runs at 1.0 GHz.
if {$mode ni {func func1g2 shift capture}} {
    puts "ERROR FLAT_MODE must be func, func1g2, shift or capture, not $mode"
    puts "flat_timing: FAIL, the check could not run"
    exit 1
}
set grade       [expr {$mode eq "func1g2" ? "1g2" : "1g0"}]
set design_mode [expr {$mode eq "func1g2" ? "func" : $mode}]

proc need {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

proc ps {value} { format %.1f $value }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_design {view} {
    foreach lib $::env(FLAT_LIBS) { read_liberty [need $lib] }
    if {$view eq "flat"} {
        read_verilog [need $::env(FLAT_TILE_NETLIST)]
    } else {
        read_liberty [need $::env(FLAT_TILE_LIB)]
    }
    read_verilog [need $::env(FLAT_COLUMN_NETLIST)]
    link_design icu_column

    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == icu_tile" *] { get_full_name $cell }]]
    if {[llength $tiles] != 8} { error "the column links [llength $tiles] tiles, not 8" }

    # Each tile's parasitics go under its instance.
    read_spef [need $::env(FLAT_COLUMN_SPEF)]
    if {$view eq "flat"} {
        foreach tile $tiles {
            read_spef -path $tile [need $::env(FLAT_TILE_SPEF)]
        }
    }

    # The column's sign-off sees the tiles as cells, so its port budgets
    # count from the mean clock arrival of the base's registers alone. The
    # tiles' clocks are cut while the constraints are read, so that both
    # views take that reference, and restored after. The model's clock pin
    # still takes its arrival over the wire when the pin itself is cut, so
    # the model's clock is cut at its driver, which must drive it alone.
    set cut {}
    foreach tile $tiles {
        set pin [get_pins $tile/clk]
        if {$view eq "flat"} {
            lappend cut {*}[far_side $pin]
            continue
        }
        set net [get_nets -of_objects $pin]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] != 1 || [llength $driver] != 1} {
            error "the clock of $tile is not driven by a cell of its own"
        }
        lappend cut $driver
    }
    set_disable_timing $cut

    # The constraints give propagated clocks once the tree is built.
    set ::clock_tree_built 1
    set ::env(ICU_MODE)  $::design_mode
    set ::env(ICU_GRADE) $::grade
    read_sdc [need $::env(FLAT_SDC)]
    set_propagated_clock [all_clocks]

    # Reference register of each clock, none where no base register takes it
    set pins [dict create]
    if {[info commands at_mean_arrival] ne ""} {
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set words [at_mean_arrival $clock]
            set at [lsearch -exact $words -reference_pin]
            dict set pins $clock [expr {$at < 0 ? "" : [lindex $words $at+1]}]
        }
    }
    unset_disable_timing $cut

    set ::references {}
    dict for {clock pin} $pins {
        if {$pin eq ""} {
            lappend ::references [list $clock none -]
        } else {
            lappend ::references [list $clock [get_full_name $pin] [format %.2f [clock_arrival $pin]]]
        }
    }
    return $tiles
}

# ----------------------------------------------------------------------------
# Clock arrival at the tiles' registers
# ----------------------------------------------------------------------------

# The tile that holds a pin, or base
proc owner_of {name tiles} {
    set slash [string first / $name]
    set owner [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : ""}]
    expr {$owner in $tiles ? $owner : "base"}
}

# Mean of the early and late arrival at a register's clock pin, empty where
# no clock reaches it
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Arrival at each register, then the mean over the registers of each tile,
# as the budgets count it
proc tile_arrivals {tiles} {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        dict lappend arrivals [owner_of [get_full_name $pin] $tiles] $arrival
    }
    return $arrivals
}

# Clock pins of the base's registers that launch into a tile: the issue
# registers, the reset synchronizer and the chain-end lockup latches. The
# fan-in of tile 0 also reaches tile 1 through the down chain, which is
# left out.
proc launching_registers {tile tiles} {
    set inputs {}
    foreach pin [get_pins $tile/*] {
        if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$tile/clk"} continue
        lappend inputs $pin
    }
    if {![llength $inputs]} { return {} }
    set found {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[is_port $start] || ![get_property $start is_register_clock]} continue
        if {[owner_of [get_full_name $start] $tiles] ne "base"} continue
        lappend found $start
    }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ----------------------------------------------------------------------------
# Tile boundary
# ----------------------------------------------------------------------------

# Leaf pins and ports on the far side of a tile pin from its driver. The
# worst slack there is that of the paths through the tile pin, in either
# view: inside the tile for an input, outside for an output.
proc far_side {pin} {
    set loads {}
    if {[get_property $pin direction] eq "input"} {
        if {![get_property $pin is_hierarchical]} { return [list $pin] }
        set net [get_nets -quiet [get_full_name $pin]]
        if {$net eq ""} { error "no net inside [get_full_name $pin]" }
        foreach load [get_pins -quiet -of_objects $net] {
            if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                lappend loads $load
            }
        }
        return $loads
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {} }
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "input"} continue
        if {[get_property $load is_hierarchical]} {
            lappend loads {*}[far_side $load]
        } else {
            lappend loads $load
        }
    }
    lappend loads {*}[get_ports -quiet -of_objects $net]
    return $loads
}

proc worst_of {objects property} {
    set worst INF
    foreach object $objects {
        set slack [get_property $object $property]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Whether a pin or port object is a port of the column
proc is_port {object} {
    expr {[sta::object_type $object] eq "Port" || [get_property $object is_port]}
}

# Whether the loads reach an output port of the column, directly or through
# at most depth buffers and inverters
proc reaches_port {loads depth} {
    foreach load $loads {
        if {[is_port $load]} {
            if {[get_property $load direction] eq "output"} { return 1 }
            continue
        }
        if {$depth == 0 || [get_property $load is_hierarchical]} continue
        set cell    [get_cells -of_objects $load]
        set inputs  [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
        set net [get_nets -quiet -of_objects $outputs]
        if {$net eq ""} continue
        set next [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
        if {[reaches_port $next [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

# Setup and hold slack through every tile pin but the clock, one a line,
# and whether the paths end at a port of the column or at a register
proc boundary_table {tiles path} {
    set table [open $path w]
    puts $table "# pin setup_ps hold_ps end"
    foreach reference $::references { puts $table "# reference [join $reference]" }
    set count 0
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            if {[get_property $pin direction] ni {input output}} continue
            set name [get_full_name $pin]
            if {$name eq "$tile/clk"} continue
            set loads [far_side $pin]
            set end register
            if {[get_property $pin direction] eq "output" && [reaches_port $loads 4]} { set end port }
            puts $table "$name [worst_of $loads slack_max] [worst_of $loads slack_min] $end"
            incr count
        }
    }
    if {!$count} { error "no tile pin was found" }

    # Data ports of the column, at the port itself
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [get_ports *] {
        if {[get_full_name $port] in $clock_ports || [get_property $port direction] ni {input output}} continue
        puts $table "[get_full_name $port] [worst_of [list $port] slack_max] [worst_of [list $port] slack_min] port"
    }
    close $table
    return $count
}

# ----------------------------------------------------------------------------
# Scan crossings
# ----------------------------------------------------------------------------

# Chains from the chain definitions: a list of segments, each a dict of its
# ends, owner, shift clock and first and last cells.
proc read_chains {path} {
    set file [open [need $path]]
    set columns {}
    set chains [dict create]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        if {[string index $line 0] eq "#"} {
            if {![llength $columns]} { set columns [lrange $line 1 end] }
            continue
        }
        foreach field {scan_in scan_out shift_clock lockup_latch} {
            if {[lsearch -exact $columns $field] < 0} { error "$path gives no column $field" }
        }
        set fields $line
        set first [llength [lrange $columns 0 end-1]]
        if {[llength $fields] <= $first} { error "$path line $number: no cells" }
        set segment [dict create]
        foreach field {scan_in scan_out shift_clock lockup_latch} {
            dict set segment $field [lindex $fields [lsearch -exact $columns $field]]
        }
        set cells [lrange $fields $first end]
        dict set segment first [lindex $cells 0]
        dict set segment last [expr {[dict get $segment lockup_latch] ne "-" ? [dict get $segment lockup_latch] : [lindex $cells end]}]
        set in  [dict get $segment scan_in]
        set out [dict get $segment scan_out]
        if {[regexp {^(gen_tile\[\d+\]\.u_tile)/} $in -> tile_in] && [regexp {^(gen_tile\[\d+\]\.u_tile)/} $out -> tile_out]
            && $tile_in eq $tile_out} {
            dict set segment owner $tile_in
        } else {
            dict set segment owner base
        }
        if {[regexp {^scan_in\[(\d+)\]$} $in -> chain]} {
            if {[dict exists $chains $chain]} { error "$path line $number: chain $chain starts twice" }
            dict set chains $chain [list $segment]
        } elseif {[info exists chain] && [dict exists $chains $chain]} {
            dict lappend chains $chain $segment
        } else {
            error "$path line $number: a segment before any chain's scan-in"
        }
    }
    close $file
    if {![dict size $chains]} { error "$path holds no chain" }
    return $chains
}

# The clocks that reach a register, or a tile's clock pin
proc clock_of {owner cell} {
    if {$owner ne "base"} {
        set pins [far_side [get_pins $owner/clk]]
    } else {
        set pins {}
        foreach pin [get_pins -quiet $cell/*] {
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    set names {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    }
    return [lsort -unique $names]
}

# Rise of a clock within its period, in ps
proc rise_of {name} {
    expr {[lindex [[get_clocks $name] waveform] 0] * 1e12}
}

# The register that launches onto a net, through buffers and inverters and
# across tile pins. Empty where a port, a tile's timing model or a cell of
# more than one input drives it.
proc source_of_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin is_hierarchical]} {
            return [source_of_net [get_nets -quiet [get_full_name $pin]]]
        }
        set cell [get_cells -of_objects $pin]
        if {[dict exists $::registers [get_full_name $cell]]} { return [get_full_name $cell] }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { return "" }
        return [source_of_net [get_nets -quiet -of_objects [lindex $inputs 0]]]
    }
    return ""
}

# Each hop between segments of different owners, or out of a tile and back,
# is timed at its capture side. Where the capture clock rises later in the
# cycle than the launch clock, the hop must start at a lockup latch, which
# the flat view can see.
proc time_crossings {chains path view} {
    set ::registers [dict create]
    foreach cell [all_registers -cells -edge_triggered] { dict set ::registers [get_full_name $cell] flop }
    foreach cell [all_registers -cells -level_sensitive] { dict set ::registers [get_full_name $cell] latch }

    set table [open $path w]
    puts $table "# chain launch capture launch_clock capture_clock setup_ps hold_ps"
    set result [dict create hops 0 timed 0 stagger 0 stagger_timed 0 worst_setup INF worst_hold INF setup_hop "" hold_hop ""]
    dict for {chain segments} $chains {
        for {set index 1} {$index < [llength $segments]} {incr index} {
            set launch  [lindex $segments [expr {$index - 1}]]
            set capture [lindex $segments $index]
            set from [dict get $launch owner]
            set to   [dict get $capture owner]
            if {$from eq "base" && $to eq "base"} continue
            dict incr result hops
            set stagger [expr {[dict get $launch shift_clock] ne [dict get $capture shift_clock]}]
            if {$stagger} { dict incr result stagger }

            set pin [expr {$to ne "base" ? [dict get $capture scan_in] : [dict get $launch scan_out]}]
            set loads [far_side [get_pins $pin]]
            set setup [worst_of $loads slack_max]
            set hold  [worst_of $loads slack_min]
            set launch_clock  [clock_of $from [dict get $launch last]]
            set capture_clock [clock_of $to [dict get $capture first]]
            set hop "chain $chain, $from into $to at $pin"
            puts $table "$chain $from $to [join $launch_clock ,] [join $capture_clock ,] $setup $hold"

            if {$launch_clock ne [dict get $launch shift_clock] || $capture_clock ne [dict get $capture shift_clock]} {
                puts "MISS  $hop: the chain definitions give [dict get $launch shift_clock] into [dict get $capture shift_clock], timing gives [join $launch_clock ,] into [join $capture_clock ,]"
                continue
            }
            if {$view eq "flat"} {
                set source [source_of_net [get_nets -of_objects [get_pins $pin]]]
                set lockup [dict get $launch lockup_latch]
                if {$source eq ""} {
                    puts "MISS  $hop: no register launches it"
                    continue
                }
                if {[rise_of $capture_clock] > [rise_of $launch_clock] && [dict get $::registers $source] ne "latch"} {
                    puts "MISS  $hop: $capture_clock rises after $launch_clock, but $source launches it and not a lockup latch"
                    continue
                }
                if {$lockup ne "-" && $source ne $lockup} {
                    puts "MISS  $hop: the chain definitions give the lockup latch $lockup, timing finds $source"
                    continue
                }
            }
            if {$setup eq "INF" || $hold eq "INF"} continue
            dict incr result timed
            if {$stagger} { dict incr result stagger_timed }
            foreach {kind slack} [list setup $setup hold $hold] {
                set worst [dict get $result worst_$kind]
                if {$worst eq "INF" || $slack < $worst} {
                    dict set result worst_$kind $slack
                    dict set result ${kind}_hop $hop
                }
            }
        }
    }
    close $table
    return $result
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Worst slack of all paths, then of the paths between registers alone,
# taken from the worst paths of each group without cutting the ports, since
# a cut made late in a session can leave stale slacks behind.

proc worst_path_slack {delay registers_only} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        if {$registers_only && ([is_port [get_property $path_end startpoint]] || [is_port [get_property $path_end endpoint]])} continue
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc worst_slacks {} {
    list [worst_path_slack max 0] [worst_path_slack min 0] [worst_path_slack max 1] [worst_path_slack min 1]
}

if {[catch {
    set tiles [read_design $view]
    set pins [boundary_table $tiles $::env(FLAT_PINS)]
    puts "INFO  $corner $mode $view: setup and hold slack of $pins tile pins written to $::env(FLAT_PINS)"
    foreach reference $::references {
        lassign $reference clock pin arrival
        if {$pin eq "none"} {
            puts "INFO  $corner $mode $view: port budgets on $clock count from the clock edge"
        } else {
            puts "INFO  $corner $mode $view: port budgets on $clock count from $pin (clock arrival $arrival ps)"
        }
    }
    if {$mode eq "shift"} {
        set crossings [time_crossings [read_chains $::env(FLAT_CHAINS)] $::env(FLAT_REPORT).crossings $view]
    }
    if {$view eq "flat"} {
        set arrivals [tile_arrivals $tiles]
        set launching [launching_registers [lindex $tiles 0] $tiles]
        lassign [worst_slacks] all_setup all_hold setup hold
    }
} message]} {
    puts "ERROR $message"
    puts $::errorInfo
    puts "flat_timing: FAIL, the check could not run"
    exit 1
}

set misses 0

# The shift constraints cut the paths into the tiles' functional inputs
# in the column's sign-off, where the tile's timing model reads them as
# func. The flat run times them with the tile netlist, and each must be
# timed and met.
if {$mode eq "shift" && $view eq "flat"} {
    set inputs 0
    set untimed {}
    set worst [dict create setup {INF ""} hold {INF ""}]
    set table [open $::env(FLAT_PINS)]
    while {[gets $table line] >= 0} {
        if {[string index $line 0] eq "#"} continue
        lassign $line pin pin_setup pin_hold
        if {![regexp {/(in_valid|in_word)\[\d+\]$|/rst_in$} $pin]} continue
        incr inputs
        if {$pin_setup eq "INF" || $pin_hold eq "INF"} { lappend untimed $pin; continue }
        foreach kind {setup hold} slack [list $pin_setup $pin_hold] {
            lassign [dict get $worst $kind] value
            if {$value eq "INF" || $slack < $value} { dict set worst $kind [list $slack $pin] }
        }
    }
    close $table
    if {!$inputs} {
        puts "ERROR no functional tile input was found"
        puts "flat_timing: FAIL, the check could not run"
        exit 1
    }
    if {[llength $untimed]} {
        puts "MISS  $corner $mode: [llength $untimed] of $inputs functional tile inputs are not timed flat (first: [lindex $untimed 0])"
        incr misses
    }
    foreach kind {setup hold} {
        lassign [dict get $worst $kind] slack pin
        if {$slack eq "INF"} continue
        set text "$corner $mode worst $kind slack into the tiles' functional inputs [ps $slack] ps, at $pin"
        if {$slack < 0} {
            puts "MISS  $text"
            incr misses
        } else {
            puts "PASS  $text"
        }
    }
}

# Scan crossings, judged in both views
if {$mode eq "shift"} {
    set text "$corner $mode $view: [dict get $crossings timed] of [dict get $crossings hops] scan crossings timed,\
              [dict get $crossings stagger_timed] of [dict get $crossings stagger] across the stagger"
    if {![dict get $crossings hops] || [dict get $crossings timed] < [dict get $crossings hops]
        || [dict get $crossings stagger_timed] < [dict get $crossings stagger]} {
        puts "MISS  $text"
        incr misses
    } else {
        puts "PASS  $text"
    }
    foreach kind {setup hold} {
        set slack [dict get $crossings worst_$kind]
        if {$slack eq "INF"} continue
        set text "$corner $mode $view worst $kind slack of the scan crossings [ps $slack] ps, [dict get $crossings ${kind}_hop]"
        if {$slack < 0} {
            puts "MISS  $text"
            incr misses
        } else {
            puts "PASS  $text"
        }
    }
}

if {$view eq "model"} {
    if {$misses} {
        puts "flat_timing: FAIL, $misses misses"
        exit 1
    }
    puts "flat_timing: PASS"
    exit 0
}

set report [open $::env(FLAT_REPORT) w]
puts $report "# flat timing, $corner corner, $mode mode"

# Slack
foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack eq "" || ![string is double -strict $slack]} {
        puts "ERROR no $kind slack was timed"
        puts "flat_timing: FAIL, the check could not run"
        exit 1
    }
    set text "$corner $mode worst $kind slack between registers [ps $slack] ps"
    puts $report "${kind}_slack_ps $slack"
    set floor 0.0
    if {$kind eq "setup" && $corner eq "slow" && $design_mode eq "func"} {
        set floor [dict get $setup_target_ps $grade]
        append text ", target +[ps $floor] ps"
    }
    if {$slack < $floor} {
        puts "MISS  $text"
        incr misses
    } else {
        puts "PASS  $text"
    }
}

# Paths from and to the ports are shown but judged by each level's
# sign-off.
foreach {kind slack} [list setup $all_setup hold $all_hold] {
    if {[string is double -strict $slack]} { puts "INFO  $corner $mode worst $kind slack with the ports [ps $slack] ps" }
}

# Skew between tiles
set means {}
foreach tile $tiles {
    if {![dict exists $arrivals $tile]} {
        puts "ERROR no clock reaches the registers of $tile"
        puts "flat_timing: FAIL, the check could not run"
        exit 1
    }
    set values [dict get $arrivals $tile]
    set value  [mean $values]
    lappend means $value
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts "INFO  $tile: [llength $values] registers, mean clock arrival [ps $value] ps, spread [ps $spread] ps"
    puts $report "arrival $tile [format %.2f $value]"
}
if {[dict exists $arrivals base]} {
    set base [mean [dict get $arrivals base]]
    puts "INFO  $corner $mode base: [llength [dict get $arrivals base]] registers, mean clock arrival [ps $base] ps"
}

# In shift the tile pairs take staggered clocks, so the skew limit holds in
# func and capture alone.
if {$mode ne "shift"} {
    set adjacent 0.0
    for {set index 1} {$index < [llength $means]} {incr index} {
        set step [expr {abs([lindex $means $index] - [lindex $means [expr {$index - 1}]])}]
        set adjacent [expr {max($adjacent, $step)}]
    }
    set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    puts $report "inter_tile_skew_ps $skew"

    set text "$corner $mode inter-tile clock skew [ps $skew] ps (adjacent tiles [ps $adjacent] ps)"
    if {$skew > $skew_limit_ps} {
        puts "MISS  $text, over $skew_limit_ps ps"
        incr misses
    } else {
        puts "PASS  $text, at most $skew_limit_ps ps"
    }
}

# Offset from the base
#
# The base's registers launch into tile 0 as one tile does into the next,
# so tile 0's clock may differ from theirs by the inter-tile skew at most.
# The fast corner in func and capture is held to the tighter target. In
# shift tile 1 shifts with tile 0 and the base on the same test clock, and
# is judged alike.
set launch_arrivals {}
foreach pin $launching {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend launch_arrivals $arrival }
}
if {![llength $launch_arrivals]} {
    puts "ERROR no clocked register of the base launches into [lindex $tiles 0]"
    puts "flat_timing: FAIL, the check could not run"
    exit 1
}
set launch [mean $launch_arrivals]
puts "INFO  $corner $mode base: [llength $launch_arrivals] registers launch into [lindex $tiles 0], mean clock arrival [ps $launch] ps"
puts $report "arrival launching [format %.2f $launch]"

set limit $offset_limit_ps
if {$corner eq "fast" && $design_mode in {func capture}} { set limit $offset_target_ps }
foreach tile [lrange $tiles 0 [expr {$mode eq "shift" ? 1 : 0}]] {
    set arrival [mean [dict get $arrivals $tile]]
    set offset [expr {$arrival - $launch}]
    puts $report "offset_ps $tile [format %.2f $offset]"

    set text [format "%s %s clock offset of %s from the base's launching registers %+.1f ps (%.1f against %.1f ps)" \
                  $corner $mode $tile $offset $arrival $launch]
    if {abs($offset) > $limit} {
        puts "MISS  $text, over $limit ps"
        incr misses
    } else {
        puts "PASS  $text, at most $limit ps"
    }
}
close $report

# The worst path of each kind between registers, for the record
foreach delay {max min} {
    report_checks -path_delay $delay -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
}

if {$misses} {
    puts "flat_timing: FAIL, $misses misses"
    exit 1
}
puts "flat_timing: PASS"
exit 0
