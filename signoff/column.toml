# ============================================================================
# column.toml : sign-off configuration of the ICU column at 1.0 GHz
# ============================================================================

# The variant picks the power run, and so the IR drop: func by default, and
# the chain shift with -D variant=shift. What the layout's sign-off shares
# with the speed grade's stands in column_layout.toml.
include = ["signoff/column.limits.toml", "signoff/column_layout.toml", "signoff/column_$variant.toml"]
name    = "column-$variant"

[vars]
variant    = "func"
tile_views = "build/flow_tile/views"

# ============================================================================
# Modes
# ============================================================================

# One constraint file serves every mode; ICU_MODE picks the mode's clocks,
# case analysis and budgets, and ICU_GRADE the core clock of func.
[[mode]]
name = "func"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "func", ICU_GRADE = "1g0" }

[[mode]]
name = "shift"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "shift", ICU_GRADE = "1g0" }

[[mode]]
name = "capture"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "capture", ICU_GRADE = "1g0" }

# ============================================================================
# Ports in func
# ============================================================================

# Scan ports idle in func
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

