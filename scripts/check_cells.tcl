# ============================================================================
# check_cells.tcl : SLVT and hold-buffer shares of one level
# ============================================================================

set limits [dict create \
    slvt_percent  32.0 \
    hold_percent   8.0 \
]

foreach name {CELLS_DEF CELLS_LEFS CELLS_LEVEL CELLS_LOGS CELLS_HOLD_NAME CELLS_HOLD_MESSAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "check_cells: FAIL, the check could not run"
        exit 1
    }
}

proc figure {value} { format %.2f $value }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc read_inputs {} {
    foreach lef $::env(CELLS_LEFS) {
        if {![file readable $lef]} { error "cannot read $lef" }
        read_lef $lef
    }
    if {![file readable $::env(CELLS_DEF)]} { error "cannot read $::env(CELLS_DEF)" }
    read_def $::env(CELLS_DEF)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "$::env(CELLS_DEF) holds no cells" }
}

# Hold buffers that the flow's logs report, summed over every stage
proc logged_hold_buffers {} {
    set files [glob -nocomplain {*}$::env(CELLS_LOGS)]
    if {![llength $files]} { error "no flow log matches $::env(CELLS_LOGS)" }
    # A stage rerun after the DEF was written no longer describes it. The
    # GDS merge writes no database and may follow the DEF, so its log is
    # left out of that test.
    set stages_only [lsearch -all -inline -not -glob $files *_merge.log]
    set newer [lmap path $stages_only { expr {[file mtime $path] > [file mtime $::env(CELLS_DEF)] ? [file tail $path] : [continue]} }]
    if {[llength $newer]} { error "the flow's logs [join $newer {, }] are newer than $::env(CELLS_DEF)" }

    set total 0
    set stages {}
    foreach path [lsort $files] {
        set file [open $path]
        set text [read $file]
        close $file
        foreach {line count} [regexp -all -inline -line $::env(CELLS_HOLD_MESSAGE) $text] {
            incr total $count
            lappend stages "[file rootname [file tail $path]] $count"
        }
    }
    return [list $total [llength $files] $stages]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

proc count_cells {} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set square [expr {double($unit) * $unit}]

    set count [dict create cells 0 slvt 0 hold 0 delay 0 skipped 0 blocks 0]
    set area  [dict create cells 0.0 hold 0.0 delay 0.0]
    set hold_masters  {}
    set delay_masters [dict create]
    set delay_names   [dict create]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]

        # Taps, fill and decap are left out, and so are hardened blocks.
        if {[string match BLOCK* $type]} {
            dict incr count blocks
            continue
        }
        if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
            || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} {
            dict incr count skipped
            continue
        }

        set size [expr {double([$master getWidth]) * [$master getHeight] / $square}]
        dict incr count cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match *_SL [$master getName]]} { dict incr count slvt }

        # Repair stages also resize port buffers to the kit's delay cells,
        # which keep their old names. Every delay cell is a hold buffer, in
        # the repair's part where it carries the repair's name and in the
        # delay cells' part otherwise.
        if {[regexp $::env(CELLS_HOLD_NAME) [$inst getName]]} {
            dict incr count hold
            dict set area hold [expr {[dict get $area hold] + $size}]
            if {[$master getName] ni $hold_masters} { lappend hold_masters [$master getName] }
        } elseif {[regexp {^HB[1-4]xp67_ASAP7_75t_} [$master getName]]} {
            dict incr count delay
            dict set area delay [expr {[dict get $area delay] + $size}]
            dict incr delay_masters [$master getName]
            dict incr delay_names [regsub {_?[0-9]+$} [$inst getName] {}]
        }
    }
    return [list $count $area [lsort $hold_masters] $delay_masters $delay_names]
}

# Largest groups first, as name count pairs
proc ranked {counts {most 10}} {
    set pairs [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -dictionary $counts]]
    set text [join [lmap {name number} [lrange $pairs 0 [expr {2 * $most - 1}]] { format "%s %d" $name $number }] {, }]
    set rest [expr {[llength $pairs] / 2 - $most}]
    if {$rest > 0} { append text ", $rest more" }
    return $text
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    read_inputs
    lassign [count_cells] count area hold_masters delay_masters delay_names
    lassign [logged_hold_buffers] logged log_count stages
} message]} {
    puts "ERROR $message"
    puts "check_cells: FAIL, the check could not run"
    exit 1
}

set level  $::env(CELLS_LEVEL)
set cells  [dict get $count cells]
set slvt   [dict get $count slvt]
set hold   [dict get $count hold]
if {$cells == 0} {
    puts "ERROR $::env(CELLS_DEF) holds no standard cells to count"
    puts "check_cells: FAIL, the check could not run"
    exit 1
}

puts "INFO  $level: $cells cells counted, [dict get $count skipped] taps, fill and decap left out,\
      [dict get $count blocks] hardened blocks left out"
puts "INFO  cell area [figure [dict get $area cells]] um2"

set misses 0

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
set limit [dict get $limits slvt_percent]
if {$share > $limit} {
    puts "MISS  SLVT share [figure $share]% ($slvt of $cells cells) is over $limit%"
    incr misses
} else {
    puts "PASS  SLVT share [figure $share]% ($slvt of $cells cells), at most $limit%"
}

# Hold buffers against the logs
# The names say which cells the repair inserted, and the logs say how many
# it inserted. A later repair can remove some, never add, so more names than
# the logs report, or none where the logs report some, means the naming has
# changed and the share cannot be trusted.
puts "INFO  logs: $log_count files, [expr {[llength $stages] ? [join $stages {, }] : {no hold repair reported}}]"
if {$hold > $logged} {
    puts "ERROR $hold cells are named as hold buffers, but the flow's logs report $logged inserted"
    puts "check_cells: FAIL, the check could not run"
    exit 1
}
if {$logged > 0 && $hold == 0} {
    puts "ERROR the flow's logs report $logged hold buffers, but no cell carries their name"
    puts "check_cells: FAIL, the check could not run"
    exit 1
}
if {$hold < $logged} {
    puts "INFO  [expr {$logged - $hold}] of the $logged logged hold buffers were removed by later repair"
}
if {$hold} { puts "INFO  hold buffer masters: [join $hold_masters {, }]" }

# Hold-buffer share
set cell_area  [dict get $area cells]
set delay      [dict get $count delay]
set hold_total [expr {$hold + $delay}]
set hold_area  [expr {[dict get $area hold] + [dict get $area delay]}]
puts "INFO  cells inserted by hold repair: $hold cells, [figure [dict get $area hold]] um2,\
      [figure [expr {100.0 * [dict get $area hold] / $cell_area}]]%"
puts "INFO  delay cells under other names: $delay cells, [figure [dict get $area delay]] um2,\
      [figure [expr {100.0 * [dict get $area delay] / $cell_area}]]%"
if {$delay} {
    puts "INFO  delay cell masters: [ranked $delay_masters]"
    puts "INFO  delay cell names: [ranked $delay_names]"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set limit [dict get $limits hold_percent]
if {$share >= $limit} {
    puts "MISS  hold-buffer share [figure $share]% ($hold_total cells, [figure $hold_area] um2) is not under $limit%"
    incr misses
} else {
    puts "PASS  hold-buffer share [figure $share]% ($hold_total cells, [figure $hold_area] um2), under $limit%"
}

if {$misses} {
    puts "check_cells: FAIL, $misses misses"
    exit 1
}
puts "check_cells: PASS"
exit 0
