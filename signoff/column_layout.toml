# ============================================================================
# column_layout.toml : what both grades of the column share
# ============================================================================

# The files, the tile, the drivers and loads, the test-mode budgets, the
# supply's bumps, scan and crossings are those of one layout, which is
# signed off at 1.0 GHz (column.toml) and at the 1.2 GHz speed grade
# (column_1g2.toml). Each of those names its modes and its func budgets.
design = "design.json"

# The four test clocks come from one tester clock at fixed phases.
related_clocks = [["tclk0", "tclk1", "tclk2", "tclk3"]]

[files]
synth = "build/flow_column/synth/icu_column.v"
def   = "build/flow_column/icu_column.def"
gds   = "build/flow_column/icu_column.gds"

# ============================================================================
# Tile
# ============================================================================

# The routed tile's hand-off views. The column was made with a copy of the
# abstract that has a window in its blockage at each pin, so that is the one
# named here.
[[macro]]
name = "icu_tile"
lef  = "build/flow_column/tile/icu_tile.lef"
gds  = "$tile_views/icu_tile.gds"
lib  = { slow = "$tile_views/icu_tile_slow.lib", typical = "$tile_views/icu_tile_typical.lib", fast = "$tile_views/icu_tile_fast.lib" }

# ============================================================================
# Ports
# ============================================================================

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

# ============================================================================
# Power
# ============================================================================

# The supply is fed at the M9 bump pads (16 um, 50 um pitch, VDD and VSS
# alternating) that the grid script draws for this die: fifteen points on
# each pad, three along each of its five fingers, since a bump contacts the
# whole pad. The variant's file names the run.
[power]
sources.VDD = [
    ["M9", 12.244, 8.380], ["M9", 12.244, 14.380], ["M9", 12.244, 20.380], ["M9", 14.844, 8.380], ["M9", 14.844, 14.380],
    ["M9", 14.844, 20.380], ["M9", 17.444, 8.380], ["M9", 17.444, 14.380], ["M9", 17.444, 20.380], ["M9", 20.044, 8.380],
    ["M9", 20.044, 14.380], ["M9", 20.044, 20.380], ["M9", 22.644, 8.380], ["M9", 22.644, 14.380], ["M9", 22.644, 20.380],
    ["M9", 12.244, 108.380], ["M9", 12.244, 114.380], ["M9", 12.244, 120.380], ["M9", 14.844, 108.380], ["M9", 14.844, 114.380],
    ["M9", 14.844, 120.380], ["M9", 17.444, 108.380], ["M9", 17.444, 114.380], ["M9", 17.444, 120.380], ["M9", 20.044, 108.380],
    ["M9", 20.044, 114.380], ["M9", 20.044, 120.380], ["M9", 22.644, 108.380], ["M9", 22.644, 114.380], ["M9", 22.644, 120.380],
    ["M9", 12.244, 208.380], ["M9", 12.244, 214.380], ["M9", 12.244, 220.380], ["M9", 14.844, 208.380], ["M9", 14.844, 214.380],
    ["M9", 14.844, 220.380], ["M9", 17.444, 208.380], ["M9", 17.444, 214.380], ["M9", 17.444, 220.380], ["M9", 20.044, 208.380],
    ["M9", 20.044, 214.380], ["M9", 20.044, 220.380], ["M9", 22.644, 208.380], ["M9", 22.644, 214.380], ["M9", 22.644, 220.380],
    ["M9", 12.244, 308.380], ["M9", 12.244, 314.380], ["M9", 12.244, 320.380], ["M9", 14.844, 308.380], ["M9", 14.844, 314.380],
    ["M9", 14.844, 320.380], ["M9", 17.444, 308.380], ["M9", 17.444, 314.380], ["M9", 17.444, 320.380], ["M9", 20.044, 308.380],
    ["M9", 20.044, 314.380], ["M9", 20.044, 320.380], ["M9", 22.644, 308.380], ["M9", 22.644, 314.380], ["M9", 22.644, 320.380],
    ["M9", 12.244, 408.380], ["M9", 12.244, 414.380], ["M9", 12.244, 420.380], ["M9", 14.844, 408.380], ["M9", 14.844, 414.380],
    ["M9", 14.844, 420.380], ["M9", 17.444, 408.380], ["M9", 17.444, 414.380], ["M9", 17.444, 420.380], ["M9", 20.044, 408.380],
    ["M9", 20.044, 414.380], ["M9", 20.044, 420.380], ["M9", 22.644, 408.380], ["M9", 22.644, 414.380], ["M9", 22.644, 420.380],
    ["M9", 62.244, 58.380], ["M9", 62.244, 64.380], ["M9", 62.244, 70.380], ["M9", 64.844, 58.380], ["M9", 64.844, 64.380],
    ["M9", 64.844, 70.380], ["M9", 67.444, 58.380], ["M9", 67.444, 64.380], ["M9", 67.444, 70.380], ["M9", 70.044, 58.380],
    ["M9", 70.044, 64.380], ["M9", 70.044, 70.380], ["M9", 72.644, 58.380], ["M9", 72.644, 64.380], ["M9", 72.644, 70.380],
    ["M9", 62.244, 158.380], ["M9", 62.244, 164.380], ["M9", 62.244, 170.380], ["M9", 64.844, 158.380], ["M9", 64.844, 164.380],
    ["M9", 64.844, 170.380], ["M9", 67.444, 158.380], ["M9", 67.444, 164.380], ["M9", 67.444, 170.380], ["M9", 70.044, 158.380],
    ["M9", 70.044, 164.380], ["M9", 70.044, 170.380], ["M9", 72.644, 158.380], ["M9", 72.644, 164.380], ["M9", 72.644, 170.380],
    ["M9", 62.244, 258.380], ["M9", 62.244, 264.380], ["M9", 62.244, 270.380], ["M9", 64.844, 258.380], ["M9", 64.844, 264.380],
    ["M9", 64.844, 270.380], ["M9", 67.444, 258.380], ["M9", 67.444, 264.380], ["M9", 67.444, 270.380], ["M9", 70.044, 258.380],
    ["M9", 70.044, 264.380], ["M9", 70.044, 270.380], ["M9", 72.644, 258.380], ["M9", 72.644, 264.380], ["M9", 72.644, 270.380],
    ["M9", 62.244, 358.380], ["M9", 62.244, 364.380], ["M9", 62.244, 370.380], ["M9", 64.844, 358.380], ["M9", 64.844, 364.380],
    ["M9", 64.844, 370.380], ["M9", 67.444, 358.380], ["M9", 67.444, 364.380], ["M9", 67.444, 370.380], ["M9", 70.044, 358.380],
    ["M9", 70.044, 364.380], ["M9", 70.044, 370.380], ["M9", 72.644, 358.380], ["M9", 72.644, 364.380], ["M9", 72.644, 370.380],
]
sources.VSS = [
    ["M9", 12.244, 58.380], ["M9", 12.244, 64.380], ["M9", 12.244, 70.380], ["M9", 14.844, 58.380], ["M9", 14.844, 64.380],
    ["M9", 14.844, 70.380], ["M9", 17.444, 58.380], ["M9", 17.444, 64.380], ["M9", 17.444, 70.380], ["M9", 20.044, 58.380],
    ["M9", 20.044, 64.380], ["M9", 20.044, 70.380], ["M9", 22.644, 58.380], ["M9", 22.644, 64.380], ["M9", 22.644, 70.380],
    ["M9", 12.244, 158.380], ["M9", 12.244, 164.380], ["M9", 12.244, 170.380], ["M9", 14.844, 158.380], ["M9", 14.844, 164.380],
    ["M9", 14.844, 170.380], ["M9", 17.444, 158.380], ["M9", 17.444, 164.380], ["M9", 17.444, 170.380], ["M9", 20.044, 158.380],
    ["M9", 20.044, 164.380], ["M9", 20.044, 170.380], ["M9", 22.644, 158.380], ["M9", 22.644, 164.380], ["M9", 22.644, 170.380],
    ["M9", 12.244, 258.380], ["M9", 12.244, 264.380], ["M9", 12.244, 270.380], ["M9", 14.844, 258.380], ["M9", 14.844, 264.380],
    ["M9", 14.844, 270.380], ["M9", 17.444, 258.380], ["M9", 17.444, 264.380], ["M9", 17.444, 270.380], ["M9", 20.044, 258.380],
    ["M9", 20.044, 264.380], ["M9", 20.044, 270.380], ["M9", 22.644, 258.380], ["M9", 22.644, 264.380], ["M9", 22.644, 270.380],
    ["M9", 12.244, 358.380], ["M9", 12.244, 364.380], ["M9", 12.244, 370.380], ["M9", 14.844, 358.380], ["M9", 14.844, 364.380],
    ["M9", 14.844, 370.380], ["M9", 17.444, 358.380], ["M9", 17.444, 364.380], ["M9", 17.444, 370.380], ["M9", 20.044, 358.380],
    ["M9", 20.044, 364.380], ["M9", 20.044, 370.380], ["M9", 22.644, 358.380], ["M9", 22.644, 364.380], ["M9", 22.644, 370.380],
    ["M9", 62.244, 8.380], ["M9", 62.244, 14.380], ["M9", 62.244, 20.380], ["M9", 64.844, 8.380], ["M9", 64.844, 14.380],
    ["M9", 64.844, 20.380], ["M9", 67.444, 8.380], ["M9", 67.444, 14.380], ["M9", 67.444, 20.380], ["M9", 70.044, 8.380],
    ["M9", 70.044, 14.380], ["M9", 70.044, 20.380], ["M9", 72.644, 8.380], ["M9", 72.644, 14.380], ["M9", 72.644, 20.380],
    ["M9", 62.244, 108.380], ["M9", 62.244, 114.380], ["M9", 62.244, 120.380], ["M9", 64.844, 108.380], ["M9", 64.844, 114.380],
    ["M9", 64.844, 120.380], ["M9", 67.444, 108.380], ["M9", 67.444, 114.380], ["M9", 67.444, 120.380], ["M9", 70.044, 108.380],
    ["M9", 70.044, 114.380], ["M9", 70.044, 120.380], ["M9", 72.644, 108.380], ["M9", 72.644, 114.380], ["M9", 72.644, 120.380],
    ["M9", 62.244, 208.380], ["M9", 62.244, 214.380], ["M9", 62.244, 220.380], ["M9", 64.844, 208.380], ["M9", 64.844, 214.380],
    ["M9", 64.844, 220.380], ["M9", 67.444, 208.380], ["M9", 67.444, 214.380], ["M9", 67.444, 220.380], ["M9", 70.044, 208.380],
    ["M9", 70.044, 214.380], ["M9", 70.044, 220.380], ["M9", 72.644, 208.380], ["M9", 72.644, 214.380], ["M9", 72.644, 220.380],
    ["M9", 62.244, 308.380], ["M9", 62.244, 314.380], ["M9", 62.244, 320.380], ["M9", 64.844, 308.380], ["M9", 64.844, 314.380],
    ["M9", 64.844, 320.380], ["M9", 67.444, 308.380], ["M9", 67.444, 314.380], ["M9", 67.444, 320.380], ["M9", 70.044, 308.380],
    ["M9", 70.044, 314.380], ["M9", 70.044, 320.380], ["M9", 72.644, 308.380], ["M9", 72.644, 314.380], ["M9", 72.644, 320.380],
    ["M9", 62.244, 408.380], ["M9", 62.244, 414.380], ["M9", 62.244, 420.380], ["M9", 64.844, 408.380], ["M9", 64.844, 414.380],
    ["M9", 64.844, 420.380], ["M9", 67.444, 408.380], ["M9", 67.444, 414.380], ["M9", 67.444, 420.380], ["M9", 70.044, 408.380],
    ["M9", 70.044, 414.380], ["M9", 70.044, 420.380], ["M9", 72.644, 408.380], ["M9", 72.644, 414.380], ["M9", 72.644, 420.380],
]

# ============================================================================
# Scan
# ============================================================================

# Scan is inserted by the layout flow, so the final netlist is compared with
# the RTL in func, with the test controls held.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "gen_tile[0].u_tile/scan_up_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the base segments after global placement, which takes scan_out off its ties and moves tile 0's scan_up_in from scan_in to the end of the first base segment; that pin only shifts, so func holds it"

[[allow]]
what   = "latch"
names  = ["scan_up_lockup_*"]
reason = "each base segment into tile 0 ends in a lockup latch, open while its clock is low, so that tile 0's up chains see no change before the falling edge, as between tiles"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "the register file is word addressed, and the interface specification ignores paddr[1:0]"

# ============================================================================
# Crossings
# ============================================================================

# Both resets are asserted at their pins and released through two-flop
# synchronizers, each in the domain it resets.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each reaching only its own two-flop synchronizer"

# In the test modes both synchronizers shift and capture on test_clk0, and
# the reset pins are held by the tester.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "the tester holds both resets while it shifts and captures, and both synchronizers run on test_clk0"

# Handshake between the APB and core domains: each side's flag and its
# reset reach the other side through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_base.u_handshake.request_flag", "u_base.u_handshake.acknowledge",
          "u_base.u_core_reset.u_sync.stage2", "u_base.u_apb_reset.u_sync.stage2",
          "u_base.u_handshake.u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "request and acknowledge flags, each side's synchronized reset, and the APB side's copy of the core reset returned to the core, each into a two-flop synchronizer of the other domain"

# The request and response words are held while the flag crosses, and the
# receiving side takes them only once its synchronized flag says so.
[[crossing]]
scheme = "qualified"
from   = ["u_base.u_handshake.request", "u_base.u_handshake.response"]
modes  = ["func"]
reason = "held request and response words, taken on the synchronized request (serve) or acknowledge (done)"
