# ============================================================================
# column_model.tcl : port slacks of the column's model or netlist
# ============================================================================

set required {MODEL_VIEW MODEL_CORNER MODEL_PERIOD MODEL_LIBS MODEL_DIR MODEL_TABLE}
if {[info exists ::env(MODEL_VIEW)] && $::env(MODEL_VIEW) eq "model"} {
    lappend required MODEL_COLUMN_LIB
} else {
    lappend required MODEL_NETLIST MODEL_SPEF MODEL_TILE_LIB
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        puts "column_model: FAIL, the session could not run"
        exit 1
    }
}
set view   $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)
if {![string is double -strict $::env(MODEL_PERIOD)] || $::env(MODEL_PERIOD) <= 0} {
    puts "ERROR MODEL_PERIOD must be a core period in ps, not $::env(MODEL_PERIOD)"
    puts "column_model: FAIL, the session could not run"
    exit 1
}
if {$view ni {model netlist}} {
    puts "ERROR MODEL_VIEW must be model or netlist, not $view"
    puts "column_model: FAIL, the session could not run"
    exit 1
}

set held_ports {test_mode scan_en test_clk0 test_clk1 test_clk2 test_clk3}

proc need {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

# ----------------------------------------------------------------------------
# Model in a top netlist
# ----------------------------------------------------------------------------

# Each pin of the icu_column cell goes to a top port of the same name. A bus
# is joined bit by bit in the order of its Liberty members, so that the
# names match whichever way the bus counts.
proc write_top {path} {
    set cell [sta::find_liberty_cell icu_column]
    if {$cell eq "NULL" || $cell eq ""} { error "no cell icu_column in $::env(MODEL_COLUMN_LIB)" }
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set name [$port name]
        lappend names $name
        if {![$port is_bus]} {
            lappend declarations "  $direction $name;"
            lappend connections "    .$name\($name\)"
            continue
        }
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [[$members next] name]
            if {![regexp {\[([0-9]+)\]$} $member unused index]} { error "bus member $member has no index" }
            lappend bits $index
        }
        $members finish
        set high [tcl::mathfunc::max {*}$bits]
        set low  [tcl::mathfunc::min {*}$bits]
        lappend declarations "  $direction \[$high:$low\] $name;"
        lappend connections "    .$name\({[join [lmap index $bits { string cat $name "\[$index\]" }] {, }]}\)"
    }
    $ports finish
    if {![llength $names]} { error "icu_column has no signal pin" }

    set file [open $path w]
    puts $file "module icu_column_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  icu_column u_column (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
}

# The mark that the derating step leaves near the top of the Liberty
proc model_derated {path} {
    set file [open $path]
    set head [read $file 4096]
    close $file
    string match "*Delay arcs derated for OCV*" $head
}

proc read_model {} {
    foreach lib $::env(MODEL_LIBS) { read_liberty [need $lib] }
    read_liberty [need $::env(MODEL_COLUMN_LIB)]
    set top $::env(MODEL_DIR)/icu_column_top_$::env(MODEL_CORNER).v
    file mkdir $::env(MODEL_DIR)
    write_top $top
    read_verilog $top
    link_design icu_column_top

    # The driving cells take the column's derates, as the chip's own cells
    # would, and the model none, since its Liberty carries the column's OCV.
    # MODEL_DERATE 1 derates the model as well, for a Liberty written
    # without the OCV, and is refused on one that has it.
    set derated [model_derated $::env(MODEL_COLUMN_LIB)]
    puts "INFO  $::env(MODEL_CORNER) model: [expr {$derated ? {OCV in its delay arcs} : {nominal delay arcs}}]"
    column_derates
    if {[info exists ::env(MODEL_DERATE)] && $::env(MODEL_DERATE) eq "1"} {
        if {$derated} { error "MODEL_DERATE 1 would derate $::env(MODEL_COLUMN_LIB) twice" }
    } else {
        set_timing_derate -early -cell_delay 1.0 [get_cells u_column]
        set_timing_derate -late  -cell_delay 1.0 [get_cells u_column]
    }

    # Every port must reach the model's pin of its own name.
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [get_pins -quiet "u_column/$name"]
        if {$pin eq ""} { error "port $name reaches no pin of the model" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] ne $name} { error "pin u_column/$name is not on net $name" }
    }
}

# ----------------------------------------------------------------------------
# Netlist with the tile's model
# ----------------------------------------------------------------------------

proc read_netlist {} {
    foreach lib $::env(MODEL_LIBS) { read_liberty [need $lib] }
    read_liberty [need $::env(MODEL_TILE_LIB)]
    read_verilog [need $::env(MODEL_NETLIST)]
    link_design icu_column
    set tiles [get_cells -filter "ref_name == icu_tile" *]
    if {[llength $tiles] != 8} { error "the column links [llength $tiles] tiles, not 8" }
    read_spef [need $::env(MODEL_SPEF)]

    # The column's own mode settings for func. The tile's model carries no
    # constant through its test feedthroughs, so their outputs are held too.
    set_case_analysis 0 [get_pins {gen_tile[*].u_tile/test_mode_out gen_tile[*].u_tile/scan_en_out}]
    column_derates
}

proc column_derates {} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -late  -net_delay  1.05
}

# ----------------------------------------------------------------------------
# Constraints of both sessions
# ----------------------------------------------------------------------------

# Ideal edges at the clock ports and zero budgets on the data ports, so that
# both sessions count from the same edge.
proc port_constraints {} {
    create_clock -name clk  -period $::env(MODEL_PERIOD) [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_propagated_clock [all_clocks]

    set_case_analysis 0 [get_ports $::held_ports]

    set core_inputs  [get_ports {fetch_valid[*] fetch_word[*] sync_notify scan_in[*] rst_n}]
    set core_outputs [get_ports {fetch_credit[*] sync_ready ctrl_west[*] ctrl_east[*] scan_out[*]}]
    set apb_inputs   [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn}]
    set apb_outputs  [get_ports {prdata[*] pready pslverr}]
    foreach group {core_inputs core_outputs apb_inputs apb_outputs} {
        if {![llength [set $group]]} { error "no port matches $group" }
    }

    set_input_delay  0 -clock clk  $core_inputs
    set_input_delay  0 -clock pclk $apb_inputs
    set_output_delay 0 -clock clk  $core_outputs
    set_output_delay 0 -clock pclk $apb_outputs
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [concat $core_inputs $apb_inputs]
    set_load 4 [concat $core_outputs $apb_outputs]

    # Both resets are asserted asynchronously and have no hold requirement,
    # as in the column's constraints, so neither session checks their hold.
    set resets [get_ports {rst_n presetn}]
    set_false_path -hold -from $resets
}

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

proc slack_of {object property} {
    set slack [get_property $object $property]
    if {$slack eq "" || $slack eq "INF" || ([string is double -strict $slack] && abs($slack) > 1e20)} { return INF }
    format %.2f $slack
}

# A port with nothing on its net reports a slack of 0 rather than none, so
# its slacks are written as untimed.
proc connected {port direction} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} { error "port [get_full_name $port] has no net of its name" }
    llength [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

# One line a port: name, direction, role and the setup and hold slack in ps.
# Clock ports and ports held constant are listed with their role.
proc write_table {path} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    set file [open $path w]
    puts $file "# port direction role setup_ps hold_ps"
    set count 0
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        set role data
        if {$port in $clocks} { set role clock }
        if {$port in $::held_ports} { set role held }
        set direction [get_property $object direction]
        set slacks [list [slack_of $object slack_max] [slack_of $object slack_min]]
        if {![connected $object $direction]} { set slacks {INF INF} }
        puts $file "$port $direction $role [join $slacks]"
        incr count
    }
    close $file
    return $count
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    set_cmd_units -time ps -capacitance fF
    if {$view eq "model"} { read_model } else { read_netlist }
    port_constraints
    report_checks -path_delay max -group_path_count 1 -format end
    set ports [write_table $::env(MODEL_TABLE)]
} message]} {
    puts "ERROR $message"
    puts $::errorInfo
    puts "column_model: FAIL, the session could not run"
    exit 1
}
puts "INFO  $corner $view: setup and hold slack of $ports ports written to $::env(MODEL_TABLE)"
puts "column_model: PASS"
exit 0
