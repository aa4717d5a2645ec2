# ============================================================================
# Makefile : ICU column builds and checks
# ============================================================================

BUILD    := build
TILE_RTL := rtl/icu_pkg.sv rtl/icu_slice.sv rtl/icu_tile.sv

include tools/tile.mk
-include tools/column.mk

.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

.PHONY: tile-place
tile-place: $(TILE_PLACED_DEF)
