# ============================================================================
# column_1g2.toml : sign-off configuration of the column's 1.2 GHz grade
# ============================================================================

# The same layout as column.toml, with the core clock at 833 ps in func and
# the core ports' budgets at the specification's share of that cycle
# (column_1g2.limits.toml). Power and IR drop come from the functional
# workload at 833 ps, with each tile counted at its own run of the grade,
# which make writes from the tile's report.
include = ["signoff/column_1g2.limits.toml", "signoff/column_layout.toml",
           "build/power/tile_1g2_power.toml"]
name    = "column_1g2"

[vars]
tile_views = "build/flow_tile/views"

# ============================================================================
# Modes
# ============================================================================

# One constraint file serves every mode; ICU_MODE picks the mode's clocks,
# case analysis and budgets, and ICU_GRADE the core clock of func. Shift and
# capture run on the test clocks, as at 1.0 GHz.
[[mode]]
name = "func"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "func", ICU_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "shift", ICU_GRADE = "1g2" }

[[mode]]
name = "capture"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "capture", ICU_GRADE = "1g2" }

# ============================================================================
# Ports in func
# ============================================================================

# Scan ports idle in func and take half the core cycle.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.4165]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.4165]

# ============================================================================
# Power
# ============================================================================

# Peak functional load is the bench's sustained run, with every channel
# issuing in every cycle, here with the core clock at 833 ps.
[power]
mode     = "func"
workload = "test=workload +period_ns=0.833"
