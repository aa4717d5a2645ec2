# ============================================================================
# tile.toml : sign-off configuration of the superlane tile
# ============================================================================

# The variant picks the power run, and so the IR drop: func by default, and
# the chain shift with -D variant=shift.
include = ["signoff/tile.limits.toml", "signoff/tile_$variant.toml"]
design  = "designs/tile.json"
name    = "tile-$variant"

[vars]
variant = "func"

[files]
synth = "build/flow_tile/synth/icu_tile.v"
def   = "build/flow_tile/views/icu_tile.def"
gds   = "build/flow_tile/views/icu_tile.gds"

# One constraint file serves every mode; ICU_MODE picks the mode's clock,
# case analysis and budgets.
[[mode]]
name = "func"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/tile.sdc"]
vars = { ICU_MODE = "capture" }

# Port budgets of the tile, derived from the column's in the budget document.
# Drivers and loads stand for the neighbours across a channel or side strip.
[[timing.port]]
name   = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name   = ["rst_in", "in_valid*", "in_word*", "scan_down_in*", "scan_up_in*", "scan_en_in", "test_mode_in"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = ["rst_out", "out_valid*", "out_word*", "scan_down_out*", "scan_up_out*", "scan_en_out", "test_mode_out"]
load_ff = 3

[[timing.port]]
name    = ["ctrl_east*", "ctrl_west*"]
load_ff = 2

# Words, reset and the down chains
[[timing.port]]
name     = ["rst_in", "in_valid*", "in_word*", "scan_down_in*"]
modes    = ["func"]
input_ns = [0.02, 0.57]

[[timing.port]]
name     = ["rst_in", "in_valid*", "in_word*", "scan_down_in*"]
modes    = ["shift", "capture"]
input_ns = [0.02, 4.57]

[[timing.port]]
name      = ["rst_out", "out_valid*", "out_word*", "scan_down_out*"]
modes     = ["func"]
output_ns = [-0.04, 0.50]

[[timing.port]]
name      = ["rst_out", "out_valid*", "out_word*", "scan_down_out*"]
modes     = ["shift", "capture"]
output_ns = [-0.04, 4.50]

# Up chains, which end in a lockup latch
[[timing.port]]
name     = ["scan_up_in*"]
modes    = ["func"]
input_ns = [0.23, 0.77]

[[timing.port]]
name     = ["scan_up_in*"]
modes    = ["shift", "capture"]
input_ns = [0.73, 3.07]

[[timing.port]]
name      = ["scan_up_out*"]
modes     = ["func"]
output_ns = [-0.25, 0.30]

[[timing.port]]
name      = ["scan_up_out*"]
modes     = ["shift", "capture"]
output_ns = [-2.00, 2.00]

# Slice controls
[[timing.port]]
name      = ["ctrl_east*", "ctrl_west*"]
modes     = ["func"]
output_ns = [-0.01, 0.46]

[[timing.port]]
name      = ["ctrl_east*", "ctrl_west*"]
modes     = ["shift", "capture"]
output_ns = [-0.01, 2.06]

# ============================================================================
# Scan
# ============================================================================

# Scan is inserted by the layout flow, so the final netlist is compared with
# the RTL in func, with the test controls held.
[[inserted]]
hold   = { scan_en_in = 0, test_mode_in = 0 }
ports  = ["scan_up_*", "scan_down_*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what   = "latch"
names  = ["scan_up_lockup_*"]
reason = "each up segment ends in a lockup latch, open while clk is low, because the tile above may shift 1.25 ns later"

# ============================================================================
# Tile testbench
# ============================================================================

# Drives one tile directly, with one-cycle reset pulses and words in invalid
# slots, which the column's bench cannot reach; counts for mutants and coverage.
[[extra_bench]]
top      = "icu_tile_tb"
files    = ["model/icu_model.sv", "tb/icu_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
