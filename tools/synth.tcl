# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# DFFHQx4 is barred so that every register maps to DFFHQN, whose scan twin
# SDFH replaces it after the floorplan. Scan flops and clock gates are kept
# for that swap and for the RTL's own gate wrappers.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers keep their RTL names and polarity, so that the RTL check and the
# equivalence check can pair them, and constant or equal registers stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The tile's RTL passes each scan chain straight through, and scan stitching
# replaces every feedthrough with the tile's chain segments, so the paths
# from scan inputs to scan outputs do not exist in the layout and are not
# timed here (scan_stitch.tcl fails if one is left).
if {$top eq "icu_tile"} {
    set_false_path -from [get_ports {scan_up_in[*] scan_down_in[*]}] \
                   -to   [get_ports {scan_up_out[*] scan_down_out[*]}]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_checks -path_count 20  > $out/paths.rpt
write_netlist $out/$top.v
