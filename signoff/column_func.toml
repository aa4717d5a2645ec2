# ============================================================================
# column_func.toml : functional power of the column
# ============================================================================

# Peak functional load is the bench's sustained run, with every channel
# issuing in every cycle. Each tile counts with the power of the tile's own
# sustained run (runs/signoff.csv, tile-func), since the default takes
# whichever of its runs it finds, and found the shift one.
[power]
mode     = "func"
workload = "test=workload"
macro_mw.icu_tile = 7.858
