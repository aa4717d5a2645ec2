# ============================================================================
# tile_layout.toml : what both grades of the tile share
# ============================================================================

# The files, drivers and loads, test-mode budgets, scan and the tile's own
# bench are those of one layout, which is signed off at 1.0 GHz (tile.toml)
# and at the 1.2 GHz speed grade (tile_1g2.toml). Each of those names its
# modes and its func budgets.
design = "designs/tile.json"

[files]
synth = "build/flow_tile/synth/icu_tile.v"
def   = "build/flow_tile/views/icu_tile.def"
gds   = "build/flow_tile/views/icu_tile.gds"

# ============================================================================
# Ports
# ============================================================================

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

# Test-mode budgets, derived from the column's in Budgets and Sizes, section
# 3.4: the same at both grades, since the test clocks are
[[timing.port]]
name     = ["rst_in", "in_valid*", "in_word*", "scan_down_in*"]
modes    = ["shift", "capture"]
input_ns = [0.02, 4.57]

[[timing.port]]
name      = ["rst_out", "out_valid*", "out_word*", "scan_down_out*"]
modes     = ["shift", "capture"]
output_ns = [-0.04, 4.50]

[[timing.port]]
name     = ["scan_up_in*"]
modes    = ["shift", "capture"]
input_ns = [0.73, 3.07]

[[timing.port]]
name      = ["scan_up_out*"]
modes     = ["shift", "capture"]
output_ns = [-2.00, 2.00]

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
