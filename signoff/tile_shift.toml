# ============================================================================
# tile_shift.toml : shift power of the tile
# ============================================================================

# The bench's shift run clocks the tiles at the 5 ns test period, and the
# window keeps the shift alone, without the traffic before and after it.
[power]
mode     = "shift"
workload = "test=shift +period_ns=5"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
