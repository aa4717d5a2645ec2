# ============================================================================
# tile.toml : sign-off configuration of the superlane tile at 1.0 GHz
# ============================================================================

# The variant picks the power run, and so the IR drop: func by default, and
# the chain shift with -D variant=shift. What the layout's sign-off shares
# with the speed grade's stands in tile_layout.toml.
include = ["signoff/tile.limits.toml", "signoff/tile_layout.toml", "signoff/tile_$variant.toml"]
name    = "tile-$variant"

[vars]
variant = "func"

# One constraint file serves every mode; ICU_MODE picks the mode's clock,
# case analysis and budgets, and ICU_GRADE the core clock of func.
[[mode]]
name = "func"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "func", ICU_GRADE = "1g0" }

[[mode]]
name = "shift"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "shift", ICU_GRADE = "1g0" }

[[mode]]
name = "capture"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "capture", ICU_GRADE = "1g0" }

# ============================================================================
# Ports in func
# ============================================================================

# Derived from the column's in Budgets and Sizes, section 3.3.

# Words, reset and the down chains
[[timing.port]]
name     = ["rst_in", "in_valid*", "in_word*", "scan_down_in*"]
modes    = ["func"]
input_ns = [0.02, 0.57]

[[timing.port]]
name      = ["rst_out", "out_valid*", "out_word*", "scan_down_out*"]
modes     = ["func"]
output_ns = [-0.04, 0.50]

# Up chains, which end in a lockup latch
[[timing.port]]
name     = ["scan_up_in*"]
modes    = ["func"]
input_ns = [0.23, 0.77]

[[timing.port]]
name      = ["scan_up_out*"]
modes     = ["func"]
output_ns = [-0.25, 0.30]

# Slice controls
[[timing.port]]
name      = ["ctrl_east*", "ctrl_west*"]
modes     = ["func"]
output_ns = [-0.01, 0.46]
