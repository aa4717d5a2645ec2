# ============================================================================
# tile_shift.toml : shift power of the tile
# ============================================================================

# The bench's shift run clocks the tiles at the 5 ns test period, with
# traffic before and after the shift. make writes the workload and the
# window of the shift alone from that run's own printout.
include = "build/power/shift_window.toml"

[power]
mode = "shift"
