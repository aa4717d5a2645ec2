# ============================================================================
# check_chains.tcl : scan chains of a level against their definitions
# ============================================================================

set limits [dict create \
    chains          8 \
    tiles           8 \
    tiles_per_clock 2 \
    balance_pct     5.0 \
]

# A synchronizer's first stage, by the register name of its wrapper
set first_stage {\.stage1($|[^0-9])}

foreach name {CHAINS_LEVEL CHAINS_DEF CHAINS_LEFS CHAINS_FILE CHAINS_TRACE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "check_chains: FAIL, the check could not run"
        exit 1
    }
}

set misses [dict create]

proc miss {kind message} {
    global misses
    dict incr misses $kind
    if {[dict get $misses $kind] <= 5} { puts "MISS  $message" }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc read_inputs {} {
    if {$::env(CHAINS_LEVEL) ni {tile column}} { error "CHAINS_LEVEL must be tile or column" }
    foreach lef $::env(CHAINS_LEFS) {
        if {![file readable $lef]} { error "cannot read $lef" }
        read_lef $lef
    }
    if {![file readable $::env(CHAINS_DEF)]} { error "cannot read $::env(CHAINS_DEF)" }
    read_def $::env(CHAINS_DEF)
    if {[ord::get_db_block] eq "NULL"} { error "$::env(CHAINS_DEF) holds no design" }
}

# Definition lines: from, to, flops, inversions, lockup latch or -, the
# shift clock where the header has that field, then the flops in shift
# order. A file without the field names the clock of every segment in its
# header. Names are compared without escapes.
set formats [list \
    {scan_in scan_out flops inversions lockup_latch flops_in_shift_order} 0 \
    {scan_in scan_out flops inversions lockup_latch shift_clock flops_in_shift_order} 1 \
]

proc read_definitions {path} {
    global formats
    if {![file readable $path]} { error "cannot read the chain definitions $path" }
    set file [open $path]
    set definitions [dict create]
    set header ""
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string index $line 0] eq "#"} {
            if {$header eq "" && [regexp {^#\s*scan_in\s} $line]} {
                lassign [split [string range $line 1 end] ";"] names remark
                set names [regexp -all -inline {\S+} $names]
                if {![dict exists $formats $names]} {
                    close $file
                    error "$path line $number is not a known header: $line"
                }
                set header $names
                set clock_field [dict get $formats $names]
                set header_clock ""
                regexp {every segment shifts on (\S+)} $remark -> header_clock
                if {!$clock_field && $header_clock eq ""} {
                    close $file
                    error "$path line $number names no shift clock"
                }
            }
            continue
        }
        if {$header eq ""} {
            close $file
            error "$path line $number comes before the header"
        }
        set first_flop [expr {5 + $clock_field}]
        set fields [regexp -all -inline {\S+} [string map {\\ {}} $line]]
        if {[llength $fields] < $first_flop || ![string is integer -strict [lindex $fields 2]]
            || ![string is integer -strict [lindex $fields 3]]} {
            close $file
            error "$path line $number cannot be read: $line"
        }
        lassign $fields from to count inversions lockup
        set clock [expr {$clock_field ? [lindex $fields 5] : $header_clock}]
        set flops [lrange $fields $first_flop end]
        if {[llength $flops] != $count} {
            close $file
            error "$path line $number lists [llength $flops] flops but counts $count"
        }
        dict set definitions $from [dict create to $to count $count inversions $inversions lockup $lockup \
                                                clock $clock flops $flops]
    }
    close $file
    if {![dict size $definitions]} { error "$path defines no chain" }
    return $definitions
}

proc plain {name} { string map {\\ {}} $name }

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Next scan loads of a net, through buffers and inverters, as
# {kind object pin inversions}: a scan flop's SI, a latch's D, a scan port
# or a hardened block's scan input. Functional loads are left behind.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
            lappend found [list port $bterm "" $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match BLOCK* [[$inst getMaster] getType]]} {
            if {[string match scan_* $pin]} { lappend found [list block $inst $pin $inversions] }
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $pin $inversions]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst $pin $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next $inversions] }
        } elseif {[string match INV* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next [expr {$inversions + 1}]] }
        }
    }
    return $found
}

proc next_load {net inversions where} {
    if {$net eq "NULL"} { error "the chain stops after $where: no net" }
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} { error "[llength $loads] scan loads after $where" }
    return [lindex $loads 0]
}

# A segment from a net to a port or block pin, as a dict of its cells in
# shift order, its flop count, inversions and end
proc trace_segment {net where} {
    set cells {}
    set flops 0
    set inversions 0
    lassign [next_load $net 0 $where] kind object pin inversions
    while {$kind in {flop latch}} {
        if {$kind eq "flop"} {
            lappend cells [list flop [plain [$object getName]]]
            incr flops
            incr inversions
            set net [[$object findITerm QN] getNet]
        } else {
            lappend cells [list latch [plain [$object getName]]]
            set net [[$object findITerm Q] getNet]
        }
        lassign [next_load $net $inversions [plain [$object getName]]] kind object pin inversions
    }
    set end [expr {$kind eq "port" ? [plain [$object getName]] : "[plain [$object getName]]/$pin"}]
    return [dict create cells $cells flops $flops inversions $inversions end $end endkind $kind \
                        object $object pin $pin]
}

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# Every up and down segment of the tile is traced, held to its definition,
# and written for the column's pass.
proc check_tile {} {
    global limits first_stage
    set block [ord::get_db_block]
    set definitions [read_definitions $::env(CHAINS_FILE)]
    set trace [open $::env(CHAINS_TRACE) w]
    set segments 0
    for {set chain 0} {$chain < [dict get $limits chains]} {incr chain} {
        foreach direction {up down} {
            set from "scan_${direction}_in\[$chain\]"
            set to   "scan_${direction}_out\[$chain\]"
            set bterm [$block findBTerm $from]
            if {$bterm eq "NULL"} { error "the tile has no port $from" }
            set segment [trace_segment [$bterm getNet] $from]
            if {[dict get $segment end] ne $to} {
                miss order "tile segment from $from ends at [dict get $segment end], not $to"
                continue
            }
            incr segments
            set cells [dict get $segment cells]
            set names [lmap cell $cells { if {[lindex $cell 0] ne "flop"} continue; lindex $cell 1 }]

            # Lockup latch last on the way up, none on the way down
            set latches [lmap cell $cells { if {[lindex $cell 0] ne "latch"} continue; lindex $cell 1 }]
            if {$direction eq "up"} {
                if {[lindex $cells end 0] ne "latch"} {
                    miss lockup "up segment $chain of the tile does not end in a lockup latch"
                }
                if {[llength $latches] != 1} {
                    miss lockup "up segment $chain of the tile holds [llength $latches] latches"
                }
            } elseif {[llength $latches]} {
                miss lockup "down segment $chain of the tile holds a latch"
            }
            if {[regexp $first_stage [lindex $names end]]} {
                miss synchronizer "tile segment $from ends on synchronizer stage [lindex $names end]"
            }

            # Definition
            if {![dict exists $definitions $from]} {
                miss definition "no definition of the tile segment $from"
            } else {
                set definition [dict get $definitions $from]
                if {[dict get $definition to] ne $to || [dict get $definition flops] ne $names
                    || [dict get $definition inversions] != [dict get $segment inversions]} {
                    miss definition "the definition of $from differs from the tile's netlist\
                        ([dict get $definition count] flops, [dict get $definition inversions] inversions defined;\
                        [llength $names] and [dict get $segment inversions] traced)"
                }
                if {$direction eq "up" && [dict get $definition lockup] ne [lindex $latches end]} {
                    miss definition "the definition of $from names lockup latch [dict get $definition lockup]"
                }
            }
            puts $trace [list $direction $chain [dict get $segment flops] [dict get $segment inversions] \
                              [lindex $cells end 0] [lindex $names 0] [lindex $names end]]
        }
    }
    close $trace
    puts "INFO  tile: $segments of [expr {2 * [dict get $limits chains]}] segments traced"
}

# ----------------------------------------------------------------------------
# Column
# ----------------------------------------------------------------------------

proc read_tile_trace {} {
    if {![file readable $::env(CHAINS_TRACE)]} { error "cannot read the tile's trace $::env(CHAINS_TRACE)" }
    set file [open $::env(CHAINS_TRACE)]
    set segments [dict create]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] != 7} continue
        lassign $line direction chain flops inversions last
        dict set segments $direction,$chain [dict create flops $flops inversions $inversions last $last]
    }
    close $file
    if {[dict size $segments] != 16} { error "the tile's trace holds [dict size $segments] segments, not 16" }
    return $segments
}

proc tile_number {inst} {
    if {![regexp {\[([0-9]+)\]} [plain [$inst getName]] -> number]} {
        error "tile [$inst getName] has no index in its name"
    }
    return $number
}

# The order of hops that every chain must take
proc planned_hops {chain} {
    global limits
    set hops {}
    for {set tile 0} {$tile < [dict get $limits tiles]} {incr tile} { lappend hops "up $tile $chain" }
    for {set tile [expr {[dict get $limits tiles] - 1}]} {$tile >= 0} {incr tile -1} { lappend hops "down $tile $chain" }
    return $hops
}

# Shift clocks of the definitions by the plan: each pair of tiles on a
# clock of its own, the base with tiles 0 and 1, and one clock throughout
# each tile and throughout the base
proc check_clocks {definitions} {
    global limits misses
    set parts [dict create]
    dict for {from definition} $definitions {
        set clock [dict get $definition clock]
        if {$clock in {"" -}} {
            miss clock "the segment from $from has no shift clock"
            continue
        }
        set part base
        if {[regexp {^(.+)/scan_(up|down)_in\[[0-9]+\]$} $from -> inst]
            && [regexp {^(.+)/scan_(up|down)_out\[[0-9]+\]$} [dict get $definition to] -> out_inst]
            && $inst eq $out_inst} {
            if {![regexp {\[([0-9]+)\]} $inst -> part]} { error "tile $inst has no index in its name" }
        }
        dict lappend parts $part $clock
    }

    set clock_of [dict create]
    dict for {part clocks} $parts {
        set clocks [lsort -unique $clocks]
        set name [expr {$part eq "base" ? "the base" : "tile $part"}]
        if {[llength $clocks] != 1} {
            miss clock "$name shifts on [join $clocks { and }]"
        } else {
            dict set clock_of $part $clocks
        }
    }

    set per_clock [dict get $limits tiles_per_clock]
    set groups [dict create]
    for {set tile 0} {$tile < [dict get $limits tiles]} {incr tile} {
        if {[dict exists $clock_of $tile]} { dict lappend groups [expr {$tile / $per_clock}] [dict get $clock_of $tile] }
    }
    set summary {}
    dict for {group clocks} $groups {
        set members {}
        for {set tile [expr {$group * $per_clock}]} {$tile < ($group + 1) * $per_clock} {incr tile} { lappend members $tile }
        set tiles "tiles [join $members { and }]"
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1} {
            miss clock "$tiles shift on [join $clocks { and }], not on one clock"
            continue
        }
        dict for {other other_clocks} $groups {
            if {$other < $group && $clocks in $other_clocks} {
                miss clock "$tiles shift on $clocks, as tile [expr {$other * $per_clock}] does"
            }
        }
        lappend summary "$tiles on $clocks"
    }
    if {![dict exists $parts base]} {
        miss clock "no base segment has a shift clock"
    } elseif {[dict exists $clock_of base] && [dict exists $groups 0]
              && [dict get $clock_of base] ni [dict get $groups 0]} {
        miss clock "the base shifts on [dict get $clock_of base], not on tile 0's [lindex [dict get $groups 0] 0]"
    }
    if {![dict exists $misses clock]} {
        puts "PASS  shift clocks: the base on [dict get $clock_of base], [join $summary {, }]"
    }
}

proc check_column {} {
    global limits first_stage
    set block    [ord::get_db_block]
    set tile     [read_tile_trace]
    set definitions [read_definitions $::env(CHAINS_FILE)]
    set summary  [open $::env(CHAINS_SUMMARY) w]
    puts $summary "# definitions [file normalize $::env(CHAINS_FILE)]"
    set lengths  {}
    set outs     {}

    # Ports at the base
    foreach kind {in out} {
        set count 0
        foreach bterm [$block getBTerms] {
            if {[regexp "^scan_${kind}\\\[\[0-9\]+\\\]\$" [$bterm getName]]} { incr count }
        }
        if {$count != [dict get $limits chains]} {
            miss ports "the column has $count scan_$kind ports, not [dict get $limits chains]"
        }
    }

    for {set chain 0} {$chain < [dict get $limits chains]} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { miss ports "no port scan_in\[$chain\]"; continue }

        # Base segment, then tile hops, then the second base segment
        set where "scan_in\[$chain\]"
        set net [$port getNet]
        set hops {}
        set base {}
        set base_latches {}
        set flops 0
        set inversions 0
        set latch_missing {}
        set broken ""
        while 1 {
            if {[catch {trace_segment $net $where} segment]} {
                set broken $segment
                break
            }
            set names [lmap cell [dict get $segment cells] { expr {[lindex $cell 0] eq "flop" ? [lindex $cell 1] : [continue]} }]
            set latches [lmap cell [dict get $segment cells] { expr {[lindex $cell 0] eq "latch" ? [lindex $cell 1] : [continue]} }]
            lappend base $names
            lappend base_latches $latches
            if {[llength $base] == 1} { set first_segment $segment }
            incr flops [dict get $segment flops]
            set inversions [expr {$inversions + [dict get $segment inversions]}]
            if {[llength $names] && [regexp $first_stage [lindex $names end]]} {
                miss synchronizer "chain $chain leaves a base segment on synchronizer stage [lindex $names end]"
            }
            if {[dict get $segment endkind] eq "port"} {
                lappend outs [dict get $segment end]
                break
            }

            # Through a tile, by the tile's own trace
            set inst [dict get $segment object]
            set pin  [dict get $segment pin]
            if {![regexp {^scan_(up|down)_in\[([0-9]+)\]$} $pin -> direction segment_chain]} {
                set broken "chain $chain enters [plain [$inst getName]] at $pin"
                break
            }
            set number [tile_number $inst]
            lappend hops "$direction $number $segment_chain"
            set inside [dict get $tile $direction,$segment_chain]
            set key "[plain [$inst getName]]/$pin"
            if {![dict exists $definitions $key]} {
                miss definition "no definition of the tile segment $key"
            } elseif {[dict get $definitions $key count] != [dict get $inside flops]
                      || [dict get $definitions $key inversions] != [dict get $inside inversions]} {
                miss definition "the definition of $key differs from the tile's trace"
            }
            incr flops [dict get $inside flops]
            set inversions [expr {$inversions + [dict get $inside inversions]}]
            if {$direction eq "up" && [dict get $inside last] ne "latch"} { lappend latch_missing $number }

            set out [$inst findITerm "scan_${direction}_out\[$segment_chain\]"]
            set net [$out getNet]
            set where "[plain [$inst getName]]/scan_${direction}_out\[$segment_chain\]"
            if {[llength $hops] > 4 * [dict get $limits tiles]} {
                set broken "chain $chain loops through the tiles"
                break
            }
        }
        if {$broken ne ""} {
            miss broken "chain $chain is broken: $broken"
            continue
        }

        # Order of segments
        set end [lindex $outs end]
        if {$end ne "scan_out\[$chain\]"} { miss order "chain $chain leaves at $end, not scan_out\[$chain\]" }
        if {$hops ne [planned_hops $chain]} {
            miss order "chain $chain passes [join $hops {, }] instead of up and down through every tile"
        }
        if {[llength $base] != 2 * [dict get $limits tiles] + 1} {
            miss order "chain $chain has [llength $base] pieces between its tile hops"
        } else {
            if {![llength [lindex $base 0]]} { miss order "chain $chain has no first base segment" }
            if {![llength [lindex $base end]]} { miss order "chain $chain has no second base segment" }
            set between [lrange $base 1 end-1]
            if {[llength [join $between]]} {
                miss order "chain $chain passes [llength [join $between]] flops between tiles or in the turn"
            }
        }
        if {[llength $latch_missing]} {
            miss lockup "chain $chain has no lockup latch at the end of its up segment in tiles [join $latch_missing {, }]"
        }

        # The piece into tile 0 ends in a lockup latch, the way back has none
        set entry_latches [lindex $base_latches 0]
        if {[llength $entry_latches] != 1 || [lindex [dict get $first_segment cells] end 0] ne "latch"} {
            miss lockup "chain $chain does not enter tile 0 through one lockup latch at the end of its base segment"
        }
        if {[llength [join [lrange $base_latches 1 end]]]} {
            miss lockup "chain $chain holds a latch in a base segment after tile 0"
        }

        # Definition of the base segments
        set first [lindex $base 0]
        set last  [lindex $base end]
        if {![dict exists $definitions "scan_in\[$chain\]"]} {
            miss definition "no definition of the base segment from scan_in\[$chain\]"
        } elseif {[dict get $definitions "scan_in\[$chain\]" flops] ne $first} {
            miss definition "the definition of the base segment from scan_in\[$chain\] differs from the netlist"
        }
        set second_defined 0
        dict for {from definition} $definitions {
            if {[dict get $definition to] eq "scan_out\[$chain\]"} {
                set second_defined 1
                if {[dict get $definition flops] ne $last} {
                    miss definition "the definition of the base segment to scan_out\[$chain\] differs from the netlist"
                }
            }
        }
        if {!$second_defined} { miss definition "no definition of the base segment to scan_out\[$chain\]" }

        lappend lengths $flops
        puts $summary [list $chain $flops $inversions [lindex $first 0] [lindex $last end]]
        puts "INFO  chain $chain: [llength $first] + [expr {$flops - [llength $first] - [llength $last]}]\
              + [llength $last] = $flops flops, $inversions inversions, [expr {[llength $hops] / 2}] tiles up and down"
    }
    close $summary
    check_clocks $definitions

    if {[llength [lsort -unique $outs]] != [llength $outs]} { miss order "two chains share a scan_out port" }
    if {[llength $lengths] != [dict get $limits chains]} {
        miss count "[llength $lengths] of [dict get $limits chains] chains traced"
        return
    }
    puts "PASS  [llength $lengths] chains in at scan_in and out at scan_out of the base"
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    set text "chains of $shortest to $longest flops, [format %.2f $spread]% apart"
    if {$spread > [dict get $limits balance_pct]} {
        miss balance "$text, over [dict get $limits balance_pct]%"
    } else {
        puts "PASS  $text, within [dict get $limits balance_pct]%"
    }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    read_inputs
    if {$::env(CHAINS_LEVEL) eq "tile"} {
        check_tile
    } else {
        if {![info exists ::env(CHAINS_SUMMARY)]} { error "CHAINS_SUMMARY is not set" }
        check_column
    }
} message]} {
    puts "ERROR $message"
    puts "check_chains: FAIL, the check could not run"
    exit 1
}

set total 0
dict for {kind number} $misses {
    if {$number > 5} { puts "MISS  [expr {$number - 5}] more of kind $kind" }
    incr total $number
}
if {$total} {
    puts "check_chains: FAIL, $total misses"
    exit 1
}
if {$::env(CHAINS_LEVEL) eq "tile"} { puts "PASS  every tile segment traced and defined, lockup latch last on the way up" }
puts "check_chains: PASS"
exit 0
