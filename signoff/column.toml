# ============================================================================
# column.toml : sign-off configuration of the ICU column
# ============================================================================

include = "signoff/column.limits.toml"
design  = "design.json"

# The four test clocks come from one tester clock at fixed phases.
related_clocks = [["tclk0", "tclk1", "tclk2", "tclk3"]]

[files]
synth = "build/flow_column/synth/icu_column.v"
def   = "build/flow_column/icu_column.def"

# One constraint file serves every mode; ICU_MODE picks the mode's clocks,
# case analysis and budgets.
[[mode]]
name = "func"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/column.sdc"]
vars = { ICU_MODE = "capture" }

# Drivers and loads stand for the neighbouring units and the chip's clock tree.
[[timing.port]]
name   = ["clk", "pclk", "test_clk*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name   = ["rst_n", "presetn", "fetch_valid*", "fetch_word*", "sync_notify", "psel", "penable", "pwrite",
          "paddr*", "pwdata*", "test_mode", "scan_en", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["fetch_credit*", "sync_ready", "ctrl_east*", "ctrl_west*", "prdata*", "pready", "pslverr", "scan_out*"]
load_ff = 4

# Scan ports idle in func
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

# Test modes: 40% of the 5 ns test cycle each way
[[timing.port]]
name      = ["fetch_valid*", "fetch_word*", "sync_notify", "psel", "penable", "pwrite", "paddr*", "pwdata*",
             "scan_in*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["fetch_credit*", "sync_ready", "ctrl_east*", "ctrl_west*", "prdata*", "pready", "pslverr",
             "scan_out*"]
modes     = ["shift", "capture"]
output_ns = [0.0, 2.0]
