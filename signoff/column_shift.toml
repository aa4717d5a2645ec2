# ============================================================================
# column_shift.toml : shift power of the column
# ============================================================================

# The bench's shift run clocks the column at the 5 ns test period. Its
# chains shift from 1142.5 to 2642.5 ns, with traffic before and after, and
# the window keeps the shift alone. The bench prints no figure for these
# times, so the window must follow the bench by hand when its shift run
# changes.
#
# Each tile counts with the power of the tile's own shift run
# (runs/signoff.csv, tile-shift).
[power]
mode     = "shift"
workload = "test=shift +period_ns=5"
from_ns  = 1200
to_ns    = 2600
macro_mw.icu_tile = 2.485
