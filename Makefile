# ============================================================================
# Makefile : ICU column builds and checks
# ============================================================================

BUILD    := build
TILE_RTL := rtl/icu_pkg.sv rtl/icu_slice.sv rtl/icu_tile.sv

# Both levels are built at the 1.2 GHz speed grade (833 ps), and the same
# layouts are signed off at 1.0 GHz and at the grade. Sign-off's modes name
# their grade themselves. The file holds the grade, rewritten only when it
# changes, so that stages which read it follow its content.
FLOW_GRADE      := 1g2
FLOW_GRADE_FILE := $(BUILD)/flow_grade
$(shell mkdir -p $(BUILD); [ "$$(cat $(FLOW_GRADE_FILE) 2>/dev/null)" = "$(FLOW_GRADE)" ] || echo $(FLOW_GRADE) > $(FLOW_GRADE_FILE))

include tools/tile.mk
-include tools/column.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/analysis.mk
-include tools/handoff.mk

# ============================================================================
# Tile flow
# ============================================================================

.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

.PHONY: tile-place
tile-place: $(TILE_PLACED_DEF)

.PHONY: tile-cts tile-grt tile-route tile-gds
tile-cts: $(TILE_CTS).odb
tile-grt: $(TILE_GRT).odb
tile-route: $(TILE_ROUTE).odb
tile-gds: $(TILE_FINAL_GDS)

.PHONY: tile-views
tile-views: $(TILE_VIEWS_DIR)/README

# Picture of the routed tile, beside the column's in doc/images
TILE_IMAGE := doc/images/tile.png

$(TILE_IMAGE): $(TILE_DEF) flow/tile/picture.tcl
	mkdir -p $(dir $@)
	DEF=$(TILE_DEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE=$@ IMAGE_RESOLUTION=0.125 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/tile/picture.tcl \
	    > $(BUILD)/flow_tile/image.log 2>&1 || { tail -20 $(BUILD)/flow_tile/image.log; exit 1; }

.PHONY: tile-image
tile-image: $(TILE_IMAGE)

# ============================================================================
# Shift power window
# ============================================================================

# Both shift variants take their power from the bench's chain shift on the
# final netlist: scan_in alternates in every test period, first for 3,300
# periods that fill the longest chain (3,217 flip-flops and its latches),
# then for a window of 3,300 more in which every flip-flop toggles in every
# period. The bench prints the window, so the window follows the bench.
SHIFT_WORKLOAD   := test=shift +period_ns=5 +shift_fill=3300 +shift_window=3300
SHIFT_WINDOW     := $(BUILD)/power/shift_window.toml
TILE_SHIFT_POWER := $(BUILD)/power/tile_shift_power.toml

$(SHIFT_WINDOW): $(BENCH_PROGRAM)
	mkdir -p $(dir $@)
	$(BENCH_PROGRAM) +$(SHIFT_WORKLOAD) > $(BUILD)/power/shift_run.log 2>&1
	window=$$(sed -n 's/^SHIFT WINDOW \([0-9.]*\) \([0-9.]*\) ns$$/\1 \2/p' $(BUILD)/power/shift_run.log); \
	set -- $$window; \
	if [ $$# -ne 2 ]; then echo "ERROR no single shift window in $(BUILD)/power/shift_run.log"; exit 1; fi; \
	printf '# Written by make from the bench run in shift_run.log\n[power]\nworkload = "%s"\nfrom_ns  = %s\nto_ns    = %s\n' \
	    "$(SHIFT_WORKLOAD)" $$1 $$2 > $@
	cat $@

# The column counts each tile with the power of the tile's own shift run.
$(TILE_SHIFT_POWER): $(BUILD)/signoff/tile-shift/report.json
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("# Written by make from", sys.argv[1]); print("[power.macro_mw]"); \
	    print("icu_tile =", float(figures["power_mw"]))' $< > $@.tmp
	mv $@.tmp $@
	cat $@

column-signoff-shift: $(SHIFT_WINDOW) $(TILE_SHIFT_POWER)

# The column's grade counts each tile with the power of the tile's own run
# of the grade.
TILE_1G2_POWER := $(BUILD)/power/tile_1g2_power.toml

$(TILE_1G2_POWER): $(BUILD)/signoff/tile_1g2/report.json
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("# Written by make from", sys.argv[1]); print("[power.macro_mw]"); \
	    print("icu_tile =", float(figures["power_mw"]))' $< > $@.tmp
	mv $@.tmp $@
	cat $@

# ============================================================================
# Tile sign-off
# ============================================================================

# The shift variant takes power and IR drop from the bench's shift run.
.PHONY: tile-signoff tile-signoff-shift
tile-signoff: tile-views
	signoff run signoff/tile.toml

tile-signoff-shift: tile-views $(SHIFT_WINDOW)
	signoff run signoff/tile.toml -D variant=shift

# The 1.2 GHz grade, on the same layouts
.PHONY: tile-signoff-1g2 column-signoff-1g2
tile-signoff-1g2: tile-views
	signoff run signoff/tile_1g2.toml

column-signoff-1g2: column-gds $(TILE_1G2_POWER)
	signoff run signoff/column_1g2.toml

.PHONY: shift-window-test
shift-window-test:
	@mkdir -p $(BUILD)/power/cases
	@if $(MAKE) --no-print-directory BUILD=$(BUILD)/power/cases BENCH_PROGRAM=/bin/true \
	        $(BUILD)/power/cases/power/shift_window.toml > $(BUILD)/power/cases/run.log 2>&1; then \
	    echo "FAIL  the shift window was found in a run without a shift"; exit 1; fi
	@grep -q "ERROR no single shift window" $(BUILD)/power/cases/run.log \
	    && echo "PASS  a run without a shift window fails as expected"

# ============================================================================
# Floorplan check
# ============================================================================

FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_floorplan.tcl
FLOORPLAN_CASES = tests/cases/floorplan

.PHONY: check-floorplan
check-floorplan: $(TILE_PLACED_DEF)
	FLOORPLAN_DEF=$(TILE_PLACED_DEF) FLOORPLAN_CONFIG=flow/tile/config.mk FLOORPLAN_STAGE=place \
	    $(FLOORPLAN_CHECK) > $(BUILD)/flow_tile/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(PASS|MISS|ERROR)|check_floorplan" $(BUILD)/flow_tile/check_floorplan.log; exit $$status

# The final database is held to the utilization target itself.
.PHONY: check-floorplan-final
check-floorplan-final: $(TILE_DEF)
	FLOORPLAN_DEF=$(TILE_DEF) FLOORPLAN_CONFIG=flow/tile/config.mk FLOORPLAN_STAGE=final \
	    $(FLOORPLAN_CHECK) > $(BUILD)/flow_tile/check_floorplan_final.log 2>&1; \
	status=$$?; grep -E "^(PASS|MISS|ERROR)|check_floorplan" $(BUILD)/flow_tile/check_floorplan_final.log; exit $$status

# Each bad case must fail and name every miss that its .expect file lists.
# Cases: DEF, settings, expected misses.
FLOORPLAN_BAD = misplaced:flow/tile/config.mk \
                truncated:flow/tile/config.mk \
                misplaced:$(FLOORPLAN_CASES)/settings.mk:settings

.PHONY: check-floorplan-test
check-floorplan-test: check-floorplan
	@for case in $(FLOORPLAN_BAD); do \
	    def=$${case%%:*}; rest=$${case#*:}; config=$${rest%%:*}; expect=$${rest#*:}; \
	    [ "$$expect" = "$$rest" ] && expect=$$def; \
	    log=$(BUILD)/flow_tile/check_floorplan_$$expect.log; \
	    if FLOORPLAN_DEF=$(FLOORPLAN_CASES)/$$def.def FLOORPLAN_CONFIG=$$config FLOORPLAN_STAGE=place \
	        $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	        echo "FAIL  floorplan case $$expect passed the check"; exit 1; fi; \
	    while read -r line; do \
	        grep -qF -- "$$line" $$log || { echo "FAIL  floorplan case $$expect: no '$$line'"; exit 1; }; \
	    done < $(FLOORPLAN_CASES)/$$expect.expect; \
	    echo "PASS  floorplan case $$expect fails as expected"; \
	done

# ============================================================================
# Early sign-off and CI
# ============================================================================

.PHONY: tile-early
tile-early: $(TILE_PLACED_DEF)
	signoff run signoff/tile.toml --early $(TILE_PLACED_DEF)
	signoff run signoff/tile_1g2.toml --early $(TILE_PLACED_DEF)

.PHONY: ci-flow
ci-flow:
	$(MAKE) tile-synth
	$(MAKE) tile-place
	$(MAKE) check-floorplan-test
	$(MAKE) tile-equiv
	$(MAKE) tile-early

.PHONY: tile-equiv
tile-equiv: tile-equiv-run

# Function checks of both levels, mutants and coverage included
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: column-function
column-function:
	signoff run signoff/column.toml -j 4 --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/column-function

.PHONY: tile-function
tile-function:
	signoff run signoff/tile.toml -j 4 --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/tile-function

# The test command of the README. The function checks run beside the flow.
.PHONY: ci ci-layout
ci:
	mkdir -p $(BUILD)/ci
	$(MAKE) -j 3 column-function tile-function ci-layout

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) column-early
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) checks-test

# The column's netlist and its flow come from the column's own include.
.PHONY: column-early
# The tile's copied views are the routed ones once they exist, else the
# interim views of its latest database.
column-early: $(COLUMN_NETLIST) column-tile-views
	signoff run signoff/column.toml --early $(COLUMN_NETLIST) -D tile_views=$(TILE_COPY)

# ============================================================================
# Whole sign-off
# ============================================================================

# Tile first: the column's level check needs the tile's passing run. The
# tile's three configurations run side by side, and the column's two at
# 1.0 GHz, each in its own folder; the column's grade runs alone after them,
# since three column runs at once would not fit in memory.
.PHONY: signoff
signoff:
	$(MAKE) tile-views
	$(MAKE) -j 3 tile-signoff tile-signoff-shift tile-signoff-1g2
	$(MAKE) column-gds $(SHIFT_WINDOW) $(TILE_SHIFT_POWER) $(TILE_1G2_POWER)
	$(MAKE) -j 2 column-signoff column-signoff-shift
	$(MAKE) column-signoff-1g2
	$(MAKE) handoff
	$(MAKE) check-floorplan-final
	$(MAKE) checks

# The release bars on every configuration, then the hand-off views
.PHONY: release
release:
	$(MAKE) -j 3 tile-release tile-release-shift tile-release-1g2
	$(MAKE) -j 2 column-release column-release-shift
	$(MAKE) column-release-1g2
	$(MAKE) handoff

.PHONY: tile-release tile-release-shift column-release column-release-shift tile-release-1g2 column-release-1g2
tile-release-1g2: tile-views
	signoff run signoff/tile_1g2.toml --release

column-release-1g2: column-gds $(TILE_1G2_POWER)
	signoff run signoff/column_1g2.toml --release

tile-release: tile-views
	signoff run signoff/tile.toml --release

tile-release-shift: tile-views $(SHIFT_WINDOW)
	signoff run signoff/tile.toml -D variant=shift --release

column-release: column-gds
	signoff run signoff/column.toml --release

column-release-shift: column-gds $(SHIFT_WINDOW) $(TILE_SHIFT_POWER)
	signoff run signoff/column.toml -D variant=shift --release
