# ============================================================================
# tile_shift.toml : shift power of the tile
# ============================================================================

# The bench's chain shift clocks the tiles at the 5 ns test period. scan_in
# alternates in every period, and the RTL tiles below tile 7 pass it on, so
# that every flip-flop of tile 7's netlist toggles in every period of the
# window, which starts once the longest chain is filled. make writes the
# workload and the window from that run's own printout.
include = "build/power/shift_window.toml"

[power]
mode = "shift"
