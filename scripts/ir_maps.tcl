# ============================================================================
# ir_maps.tcl : static IR drop pictures of one sign-off run
# ============================================================================

package require json

# Arguments: sign-off run folder, level, mode, folder of the pictures
if {[llength $argv] != 4} {
    puts "ERROR usage: ir_maps.tcl RUN LEVEL MODE PICTURES"
    puts "ir_maps: FAIL, the maps could not be drawn"
    exit 1
}
lassign $argv run level mode pictures

set bin_um    [expr {$level eq "tile" ? 0.54 : 2.16}]
set longest_px 720

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

# Supply and limit of each net, from the drop items of the ir check. An item
# reads "1.2 % (at most 1.9), 8.4 mV at INSTANCE (x, y)".
proc rails {run} {
    set path $run/report.json
    if {![file readable $path]} { error "cannot read $path" }
    set file [open $path]
    set report [json::json2dict [read $file]]
    close $file
    if {![dict exists $report checks ir items]} { error "$path holds no ir check" }

    set rails [dict create]
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
        set text [dict get $item text]
        if {![regexp {^(\S+) % \(at most (\S+)\), (\S+) mV at} $text -> percent limit millivolts]} {
            error "the ir item of $net cannot be read: $text"
        }
        if {$percent <= 0} { error "the ir item of $net gives no drop: $text" }
        dict set rails $net [dict create percent $percent limit $limit millivolts $millivolts \
                                          supply [expr {$millivolts * 100.0 / $percent}]]
    }
    if {![dict size $rails]} { error "$path gives no drop of any net" }

    return $rails
}

# ----------------------------------------------------------------------------
# Voltages
# ----------------------------------------------------------------------------

# Drop at every instance pin, in mV, as {x y drop}. A net whose pins sit near
# the supply is a power net, and its reference is the worst pin's voltage
# plus the reported drop, since the report rounds the supply it implies. A
# ground net's drop is its rise above 0.
proc drops {path rail} {
    if {![file readable $path]} { error "cannot read $path" }
    set file [open $path]
    set header [lmap name [split [string trim [gets $file]] ,] { string trim $name }]
    foreach column {{X location} {Y location} Voltage} {
        set index($column) [lsearch -exact $header $column]
        if {$index($column) < 0} { close $file; error "$path has no column $column" }
    }
    set points {}
    set number 1
    while {[gets $file line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        set x [string trim [lindex $fields $index(X location)]]
        set y [string trim [lindex $fields $index(Y location)]]
        set volts [string trim [lindex $fields $index(Voltage)]]
        if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
            close $file
            error "$path line $number cannot be read: $line"
        }
        lappend points [list $x $y [expr {$volts * 1000.0}]]
    }
    close $file
    if {![llength $points]} { error "$path holds no voltage" }

    set values   [lmap point $points { lindex $point 2 }]
    set reported [dict get $rail millivolts]
    set supply   [dict get $rail supply]
    if {[tcl::mathop::+ {*}$values] / [llength $values] > $supply / 2.0} {
        set reference [expr {[tcl::mathfunc::min {*}$values] + $reported}]
        if {abs($reference - $supply) > 0.01 * $supply} {
            error "$path: the pins imply a supply of [format %.1f $reference] mV, the report [format %.1f $supply] mV"
        }
        set sign -1.0
    } else {
        set worst [tcl::mathfunc::max {*}$values]
        if {abs($worst - $reported) > 0.01 * $reported + 0.01} {
            error "$path: the worst pin rises [format %.3f $worst] mV, the report gives $reported mV"
        }
        set reference 0.0
        set sign 1.0
    }
    return [lmap point $points {
        lassign $point x y millivolts
        list $x $y [expr {$sign * ($millivolts - $reference)}]
    }]
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Blue at no drop through green and yellow to red at the limit; magenta over it
proc colour {share} {
    if {$share > 1.0} { return {255 0 255} }
    set share [expr {max(0.0, $share)}]
    set stops {{0.0 40 60 200} {0.33 40 180 120} {0.66 240 220 40} {1.0 220 30 30}}
    for {set index 1} {$index < [llength $stops]} {incr index} {
        lassign [lindex $stops [expr {$index - 1}]] low r1 g1 b1
        lassign [lindex $stops $index] high r2 g2 b2
        if {$share <= $high} {
            set t [expr {($share - $low) / ($high - $low)}]
            return [list [expr {round($r1 + $t * ($r2 - $r1))}] [expr {round($g1 + $t * ($g2 - $g1))}] \
                         [expr {round($b1 + $t * ($b2 - $b1))}]]
        }
    }
}

# Digits of 3 x 5 pixels for the scale labels
set glyphs [dict create \
    0 {111 101 101 101 111}  1 {010 110 010 010 111}  2 {111 001 111 100 111} \
    3 {111 001 111 001 111}  4 {101 101 111 001 001}  5 {111 100 111 001 111} \
    6 {111 100 111 101 111}  7 {111 001 010 010 010}  8 {111 101 111 101 111} \
    9 {111 101 111 001 111}  . {000 000 000 000 010}  m {000 000 111 111 101} \
    V {101 101 101 101 010}  % {101 001 010 100 101}  " " {000 000 000 000 000} \
]

proc write_text {name x y text size} {
    upvar $name pixels
    global glyphs
    foreach char [split $text ""] {
        if {![dict exists $glyphs $char]} { set char " " }
        set row 0
        foreach bits [dict get $glyphs $char] {
            set column 0
            foreach bit [split $bits ""] {
                if {$bit} {
                    for {set dy 0} {$dy < $size} {incr dy} {
                        for {set dx 0} {$dx < $size} {incr dx} {
                            dict set pixels [expr {$x + $column * $size + $dx}],[expr {$y + $row * $size + $dy}] {0 0 0}
                        }
                    }
                }
                incr column
            }
            incr row
        }
        incr x [expr {4 * $size}]
    }
}

proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_png {path width height colour_of} {
    set raw ""
    for {set y 0} {$y < $height} {incr y} {
        append raw [binary format c 0]
        for {set x 0} {$x < $width} {incr x} {
            append raw [binary format c3 [{*}$colour_of $x $y]]
        }
    }
    set file [open $path wb]
    puts -nonewline $file [binary format H* 89504e470d0a1a0a]
    puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
    puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
    puts -nonewline $file [png_chunk IEND ""]
    close $file
}

# The map takes the worst drop in each bin, with a scale bar beside it that
# runs from no drop to the limit, and a black tick at the worst drop.
proc draw {path points limit_mv worst_mv} {
    global bin_um longest_px
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    # Pins sit on the row grid, so each bin is centred on a grid line.
    set columns [expr {int(([tcl::mathfunc::max {*}$xs] - $x0) / $bin_um + 0.5) + 1}]
    set rows    [expr {int(([tcl::mathfunc::max {*}$ys] - $y0) / $bin_um + 0.5) + 1}]
    foreach point $points {
        lassign $point x y drop
        set key [expr {int(($x - $x0) / $bin_um + 0.5)}],[expr {$rows - 1 - int(($y - $y0) / $bin_um + 0.5)}]
        if {![info exists bins($key)] || $drop > $bins($key)} { set bins($key) $drop }
    }

    set scale  [expr {max(1, $longest_px / max($columns, $rows))}]
    set margin 10
    set bar    [expr {$columns * $scale + 2 * $margin}]
    set width  [expr {$bar + 20 + 4 * 4 * 8}]
    set height [expr {$rows * $scale + 2 * $margin}]

    set ::map [dict create]
    foreach key [array names bins] {
        dict set ::map $key [colour [expr {$bins($key) / $limit_mv}]]
    }
    set ::labels [dict create]
    set text [format "%.2f mV" $limit_mv]
    write_text ::labels [expr {$bar + 20}] $margin $text 4
    write_text ::labels [expr {$bar + 20}] [expr {$height - $margin - 20}] "0 mV" 4
    set ::tick [expr {$height - $margin - round(($height - 2 * $margin) * min(1.0, $worst_mv / $limit_mv))}]
    set ::geometry [list $margin $scale $columns $rows $bar $height]

    write_png $path $width $height pixel
}

proc pixel {x y} {
    lassign $::geometry margin scale columns rows bar height
    if {[dict exists $::labels $x,$y]} { return [dict get $::labels $x,$y] }
    if {$x >= $bar && $x < $bar + 14 && $y >= $margin && $y < $height - $margin} {
        if {abs($y - $::tick) <= 1} { return {0 0 0} }
        return [colour [expr {double($height - $margin - $y) / ($height - 2 * $margin)}]]
    }
    set column [expr {($x - $margin) / $scale}]
    set row    [expr {($y - $margin) / $scale}]
    if {$x < $margin || $y < $margin || $column >= $columns || $row >= $rows} { return {255 255 255} }
    if {[dict exists $::map $column,$row]} { return [dict get $::map $column,$row] }
    return {225 225 225}
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    file mkdir $pictures
    set rails [rails $run]
    dict for {net rail} $rails {
        set points [drops $run/ir/$net.voltage.csv $rail]
        set worst [tcl::mathfunc::max {*}[lmap point $points { lindex $point 2 }]]
        set limit_mv [expr {[dict get $rail limit] / 100.0 * [dict get $rail supply]}]
        set picture $pictures/ir_${level}_${mode}_$net.png
        draw $picture $points $limit_mv $worst
        puts [format "IR    %-6s %-7s %-5s worst drop %6.2f mV, %.3f%% of %.0f mV, limit %.2f%%, %d pins, %s" \
                  $level $mode $net $worst [expr {100.0 * $worst / [dict get $rail supply]}] \
                  [dict get $rail supply] [dict get $rail limit] [llength $points] $picture]
    }
} message]} {
    puts "ERROR $message"
    puts "ir_maps: FAIL, the maps could not be drawn"
    exit 1
}
puts "ir_maps: PASS"
exit 0
