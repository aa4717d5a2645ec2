# ============================================================================
# column_shift.toml : shift power of the column
# ============================================================================

# The bench's shift run clocks the column at the 5 ns test period, with
# traffic before and after the shift. make writes the workload and the
# window of the shift alone from that run's own printout, and each tile's
# power from the tile's own shift run.
include = ["build/power/shift_window.toml", "build/power/tile_shift_power.toml"]

[power]
mode = "shift"
