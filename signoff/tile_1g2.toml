# ============================================================================
# tile_1g2.toml : sign-off configuration of the tile's 1.2 GHz grade
# ============================================================================

# The same layout as tile.toml, with the core clock at 833 ps in func
# (tile_1g2.limits.toml) and the port budgets that Budgets and Sizes,
# section 3.6, derives from the column's at the grade. Power and IR drop
# come from the functional workload at 833 ps.
include = ["signoff/tile_1g2.limits.toml", "signoff/tile_layout.toml"]
name    = "tile_1g2"

# One constraint file serves every mode; ICU_MODE picks the mode's clock,
# case analysis and budgets, and ICU_GRADE the core clock of func.
[[mode]]
name = "func"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "func", ICU_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "shift", ICU_GRADE = "1g2" }

[[mode]]
name = "capture"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "capture", ICU_GRADE = "1g2" }

# ============================================================================
# Ports in func
# ============================================================================

# Derived from the column's at the grade in Budgets and Sizes, section 3.6.

# Words, reset and the down chains
[[timing.port]]
name     = ["rst_in", "in_valid*", "in_word*", "scan_down_in*"]
modes    = ["func"]
input_ns = [0.02, 0.486]

[[timing.port]]
name      = ["rst_out", "out_valid*", "out_word*", "scan_down_out*"]
modes     = ["func"]
output_ns = [-0.04, 0.417]

# Up chains, which end in a lockup latch
[[timing.port]]
name     = ["scan_up_in*"]
modes    = ["func"]
input_ns = [0.23, 0.663]

[[timing.port]]
name      = ["scan_up_out*"]
modes     = ["func"]
output_ns = [-0.25, 0.24]

# Slice controls
[[timing.port]]
name      = ["ctrl_east*", "ctrl_west*"]
modes     = ["func"]
output_ns = [-0.01, 0.394]

# ============================================================================
# Power
# ============================================================================

# Peak functional load is the bench's sustained run, with every channel
# issuing in every cycle, here with the core clock at 833 ps.
[power]
mode     = "func"
workload = "test=workload +period_ns=0.833"
