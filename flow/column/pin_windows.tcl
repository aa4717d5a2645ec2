# ============================================================================
# pin_windows.tcl : pin access windows in an abstract's blockage
# ============================================================================

# An abstract written with its layers blocked over the whole block, pins
# included, leaves a router no way onto them. This copy cuts a
# window around each pin, as deep as the pin and as wide as the spacing that
# the blockage, a wide shape, asks of a wire. Between pins of one window a
# sliver of the least width stays blocked, so that only each pin's own wire
# fits. All else stays blocked.
#
#   tclsh pin_windows.tcl MACRO TECH_LEF IN_LEF OUT_LEF

lassign $argv macro_name tech_lef in_lef out_lef

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ----------------------------------------------------------------------------
# Spacing by layer
# ----------------------------------------------------------------------------

# Width, spacing and the spacing that wide metal asks, by routing layer
set rules [dict create]
set layer ""
foreach line [split [read_text $tech_lef] "\n"] {
    if {[regexp {^LAYER (M[0-9]+)$} $line -> layer]} {
        set width ""
        set spacing ""
        set wide 0
    } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
        if {$width ne "" && $spacing ne ""} {
            dict set rules $layer [list $width $spacing [expr {max($spacing, $wide)}]]
        }
        set layer ""
    } elseif {$layer ne ""} {
        if {$width eq ""} { regexp {^\s*WIDTH ([0-9.]+) ;} $line -> width }
        if {$spacing eq ""} { regexp {^\s*SPACING ([0-9.]+) ;} $line -> spacing }
        if {[regexp {^\s*WIDTH ([0-9.]+) ([0-9.]+)} $line -> - value]} { set wide [expr {max($wide, $value)}] }
    }
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

set text  [read_text $in_lef]
set start [string first "MACRO $macro_name\n" $text]
set end   [string first "\nEND $macro_name" $text $start]
if {$start < 0 || $end < 0} { error "pin_windows: no $macro_name in $in_lef" }
set macro [string range $text $start [expr {$end - 1}]]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $macro -> width height

# Signal pin shapes by layer, each as {x0 y0 x1 y1}. Supply pins need no
# window, since the column reaches them from above.
set pins [dict create]
set shapes {}
set in_pin 0
foreach line [split $macro "\n"] {
    if {[regexp {^  PIN (\S+)} $line]} { set in_pin 1; set signal 1; set shapes {}; continue }
    if {[regexp {^  END } $line] && $in_pin} {
        if {$signal} { foreach {layer shape} $shapes { dict lappend pins $layer $shape } }
        set in_pin 0
        continue
    }
    if {!$in_pin} continue
    if {[regexp {USE (POWER|GROUND) ;} $line]} { set signal 0 }
    if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        lappend shapes $layer [list $x0 $y0 $x1 $y1]
    }
}

# ----------------------------------------------------------------------------
# Blockage
# ----------------------------------------------------------------------------

set epsilon 1e-6

# Parts of the span lo..hi that the intervals leave free
proc free_spans {lo hi intervals} {
    set spans {}
    set at $lo
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval from to
        if {$from > $at} { lappend spans [list $at $from] }
        set at [expr {max($at, $to)}]
    }
    if {$at < $hi} { lappend spans [list $at $hi] }
    return $spans
}

# The rectangles that block one layer: the layer's full rectangle less a
# window at each group of pins on an edge
proc blocked {layer full} {
    upvar pins pins rules rules width width height height epsilon epsilon
    lassign $full x0 y0 x1 y1
    lassign [dict get $rules $layer] least gap wide
    foreach edge {south north west east} {
        set shapes($edge) {}
        set depth($edge) 0
    }
    foreach shape [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}] {
        lassign $shape a b c d
        if {$b <= $epsilon} {
            set edge south; set along [list $a $c]; set deep $d
        } elseif {$d >= $height - $epsilon} {
            set edge north; set along [list $a $c]; set deep [expr {$height - $b}]
        } elseif {$a <= $epsilon} {
            set edge west; set along [list $b $d]; set deep $c
        } elseif {$c >= $width - $epsilon} {
            set edge east; set along [list $b $d]; set deep [expr {$width - $a}]
        } else {
            continue
        }
        lappend shapes($edge) [list {*}$along $deep]
        set depth($edge) [expr {max($depth($edge), $deep)}]
    }

    # Bands along the edges that hold pins, and the middle
    set rects {}
    set south_top    [expr {$depth(south) ? $depth(south) : $y0}]
    set north_bottom [expr {$depth(north) ? $height - $depth(north) : $y1}]
    set west_right   [expr {$depth(west) ? $depth(west) : $x0}]
    set east_left    [expr {$depth(east) ? $width - $depth(east) : $x1}]
    lappend rects [list $west_right $south_top $east_left $north_bottom]

    foreach edge {south north west east} {
        if {!$depth($edge)} continue
        switch $edge {
            south { set span [list $x0 $x1]; set cross [list $y0 $south_top] }
            north { set span [list $x0 $x1]; set cross [list $north_bottom $y1] }
            west  { set span [list $south_top $north_bottom]; set cross [list $x0 $west_right] }
            east  { set span [list $south_top $north_bottom]; set cross [list $east_left $x1] }
        }
        set sorted [lsort -real -index 0 $shapes($edge)]
        set closed {}
        set windows {}
        foreach shape $sorted {
            lassign $shape from to deep
            lappend windows [list [expr {$from - $wide}] [expr {$to + $wide}]]

            # A pin shallower than the band is closed behind
            if {$deep < $depth($edge) - $epsilon} { lappend closed [list $from $to $deep] }
        }

        # Slivers between neighbouring pins where a wire could pass
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set left  [lindex $sorted [expr {$index - 1}] 1]
            set right [lindex $sorted $index 0]
            if {$right - $left < $least + 2 * $gap - $epsilon} continue
            set middle [expr {($left + $right) / 2}]
            set from [expr {max($middle - $least / 2, $left + $gap)}]
            set to   [expr {min($from + $least, $right - $gap)}]
            if {$right - $left <= 2 * $wide} {
                lappend closed [list $from $to 0]
            }
        }

        foreach piece [free_spans {*}$span $windows] {
            lassign $piece from to
            lappend closed [list $from $to 0]
        }
        foreach item $closed {
            lassign $item from to deep
            switch $edge {
                south { lappend rects [list $from [expr {$deep ? $deep : $y0}] $to $south_top] }
                north { lappend rects [list $from $north_bottom $to [expr {$deep ? $height - $deep : $y1}]] }
                west  { lappend rects [list [expr {$deep ? $deep : $x0}] $from $west_right $to] }
                east  { lappend rects [list $east_left $from [expr {$deep ? $width - $deep : $x1}] $to] }
            }
        }
    }
    return $rects
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set from [string first "\n  OBS\n" $macro]
set to   [string last "\n  END" $macro]
if {$from < 0 || $to < $from} { error "pin_windows: no blockage in $in_lef" }
set obstruction [string range $macro [expr {$from + 7}] [expr {$to - 1}]]
set lines {}
set layer ""
set windows 0
foreach line [split $obstruction "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} { lappend lines $line; continue }
    if {[dict exists $rules $layer] && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]
        && $x0 <= $epsilon && $y0 <= $epsilon && $x1 >= $width - $epsilon && $y1 >= $height - $epsilon} {
        set rects [blocked $layer [list $x0 $y0 $x1 $y1]]
        incr windows [expr {[dict exists $pins $layer] ? [llength [dict get $pins $layer]] : 0}]
        foreach rect $rects {
            lappend lines [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect]
        }
        continue
    }
    lappend lines $line
}

set file [open $out_lef w]
puts -nonewline $file [string range $text 0 [expr {$start + $from + 6}]]
puts -nonewline $file [join $lines "\n"]
puts -nonewline $file [string range $text [expr {$start + $to}] end]
close $file
puts "pin_windows: windows cut for $windows pin shapes of $macro_name"
