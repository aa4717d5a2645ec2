# ============================================================================
# column_shift.toml : shift power of the column
# ============================================================================

# The bench's chain shift clocks the column at the 5 ns test period. scan_in
# alternates in every period, and the RTL tiles pass it from the first base
# segment to the second, so that every flip-flop of the base toggles in
# every period of the window, which starts once the longest chain is
# filled. make writes the workload and the window from that run's own
# printout, and each tile's power from the tile's own shift run.
include = ["build/power/shift_window.toml", "build/power/tile_shift_power.toml"]

[power]
mode = "shift"
