# ============================================================================
# analysis.mk : worst paths and hold buffers of both levels
# ============================================================================

ANALYSIS_BUILD    := $(BUILD)/analysis
ANALYSIS_THREADS  ?= 4
ANALYSIS_LEVELS   ?= tile column
ANALYSIS_MODES    := func shift capture
ANALYSIS_CORNERS  := slow fast
ANALYSIS_KIT_slow := SS
ANALYSIS_KIT_fast := FF

# Hand-off views of each level, and the sign-off run of its main variant,
# which times every mode
ANALYSIS_VIEWS_tile     := $(BUILD)/flow_tile/views
ANALYSIS_VIEWS_column   := $(BUILD)/flow_column/views
ANALYSIS_SIGNOFF_tile   ?= $(SIGNOFF_TILE)
ANALYSIS_SIGNOFF_column ?= $(SIGNOFF_COLUMN)

# Kit Liberty of a corner, with the tile's own model for the column
analysis_libs = $(call kit_libs,$(ANALYSIS_KIT_$(2))) \
                $(if $(filter column,$(1)),$(ANALYSIS_VIEWS_tile)/icu_tile_$(2).lib)

# ============================================================================
# Worst paths
# ============================================================================

# The views' parasitics by default. With ANALYSIS_PARASITICS=signoff the
# sign-off run's own extraction is read instead, to trace a difference in
# slack to the parasitics.
ANALYSIS_PARASITICS ?= views
PATHS_DIR := $(ANALYSIS_BUILD)/$(if $(filter signoff,$(ANALYSIS_PARASITICS)),paths_signoff,paths)

paths_spef = $(if $(filter signoff,$(ANALYSIS_PARASITICS)), \
               $(ANALYSIS_SIGNOFF_$(1))/parasitics/$(ANALYSIS_KIT_$(2)).spef, \
               $(ANALYSIS_VIEWS_$(1))/icu_$(1)_$(2).spef)

# $(1) level, $(2) mode, $(3) corner
paths_run = PATHS_LEVEL=$(1) PATHS_MODE=$(2) PATHS_CORNER=$(3) PATHS_LIBS="$(strip $(call analysis_libs,$(1),$(3)))" \
            PATHS_NETLIST=$(ANALYSIS_VIEWS_$(1))/icu_$(1).v PATHS_SPEF=$(strip $(call paths_spef,$(1),$(3))) \
            PATHS_SDC=constraints/$(1).sdc PATHS_SIGNOFF=$(ANALYSIS_SIGNOFF_$(1)) PATHS_HOLD_NAME='$(HOLD_NAME)' \
            PATHS_REPORT=$(PATHS_DIR)/$(1)_$(2)_$(3).txt \
            sta -no_init -exit -threads $(ANALYSIS_THREADS) scripts/worst_paths.tcl

PATHS_RUNS := $(foreach level,$(ANALYSIS_LEVELS),$(foreach mode,$(ANALYSIS_MODES), \
                $(foreach corner,$(ANALYSIS_CORNERS),$(level)_$(mode)_$(corner))))

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/worst_paths.txt $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).txt)
	@status=0; \
	$(foreach level,$(ANALYSIS_LEVELS),$(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS), \
	    $(call paths_run,$(level),$(mode),$(corner)) > $(PATHS_DIR)/$(level)_$(mode)_$(corner).log 2>&1 || status=1; \
	    grep -E "^(SAME|DIFF|ERROR)|worst_paths" $(PATHS_DIR)/$(level)_$(mode)_$(corner).log;))) \
	[ $$status = 0 ] && cat $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).txt) > $(PATHS_DIR)/worst_paths.txt \
	    && echo "worst-paths: $(PATHS_DIR)/worst_paths.txt"; \
	exit $$status

# ============================================================================
# Hold buffers
# ============================================================================

HOLD_DIR := $(ANALYSIS_BUILD)/hold

# The final DEFs, written from the final databases, which the cell check
# counts as well
HOLD_DEF_tile     := $(TILE_DEF)
HOLD_DEF_column   := $(COLUMN_DEF)
HOLD_LEFS_tile     = $(KIT_LEFS)
HOLD_LEFS_column   = $(KIT_LEFS) $(ANALYSIS_VIEWS_tile)/icu_tile.lef
HOLD_LOGS_tile     = $(call cells_logs,$(TILE_WORK)/logs/asap7/icu_tile,$(HOLD_DEF_tile))
HOLD_LOGS_column   = $(call cells_logs,$(COLUMN_WORK)/logs/asap7/icu_column,$(HOLD_DEF_column))

hold_common = HOLD_LEVEL=$(strip $(1)) HOLD_DEF=$(strip $(2)) HOLD_LEFS="$(strip $(3))" HOLD_NAME='$(HOLD_NAME)'

# $(1) level, $(2) mode
hold_time = $(call hold_common,$(1),$(HOLD_DEF_$(1)),$(HOLD_LEFS_$(1))) HOLD_STEP=time HOLD_MODE=$(2) \
            HOLD_LIBS="$(strip $(call analysis_libs,$(1),fast))" HOLD_SPEF=$(ANALYSIS_VIEWS_$(1))/icu_$(1)_fast.spef \
            HOLD_SDC=constraints/$(1).sdc HOLD_TIMES=$(HOLD_DIR)/$(1)_$(2).times \
            openroad -exit -no_init -threads $(ANALYSIS_THREADS) scripts/hold_buffers.tcl

# $(1) level, $(2) DEF, $(3) LEFs, $(4) timings, $(5) cell check log, $(6) report
hold_account = $(call hold_common,$(1),$(2),$(3)) HOLD_STEP=account HOLD_TIMES="$(strip $(4))" \
               HOLD_CELLS_LOG=$(strip $(5)) HOLD_REPORT=$(strip $(6)) \
               openroad -exit -no_init -threads $(ANALYSIS_THREADS) scripts/hold_buffers.tcl

# The cell check runs here on the same DEF, and the account must reach its
# totals. A miss of the cell check still prints them, so only the account's
# own result counts.
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	$(foreach level,$(ANALYSIS_LEVELS), \
	    echo "hold-buffers $(level): $(HOLD_DEF_$(level))"; \
	    rm -f $(HOLD_DIR)/$(level).txt $(foreach mode,$(ANALYSIS_MODES),$(HOLD_DIR)/$(level)_$(mode).times); \
	    $(call cells_check,$(level),$(HOLD_DEF_$(level)),$(HOLD_LEFS_$(level)),$(HOLD_LOGS_$(level))) \
	        > $(HOLD_DIR)/cells_$(level).log 2>&1; \
	    $(foreach mode,$(ANALYSIS_MODES), \
	        $(call hold_time,$(level),$(mode)) > $(HOLD_DIR)/$(level)_$(mode).log 2>&1 || status=1; \
	        grep -E "^(ERROR|hold_buffers)" $(HOLD_DIR)/$(level)_$(mode).log;) \
	    $(call hold_account,$(level),$(HOLD_DEF_$(level)),$(HOLD_LEFS_$(level)), \
	        $(foreach mode,$(ANALYSIS_MODES),$(HOLD_DIR)/$(level)_$(mode).times), \
	        $(HOLD_DIR)/cells_$(level).log,$(HOLD_DIR)/$(level).txt) > $(HOLD_DIR)/$(level).log 2>&1 || status=1; \
	    grep -E "^(ERROR|INFO|hold_buffers)" $(HOLD_DIR)/$(level).log;) \
	exit $$status

# One hold buffer of the bad case drives nothing, and the cell check's log
# counts one buffer fewer than the DEF holds.
.PHONY: hold-buffers-test
hold-buffers-test:
	$(call expect_failure,hold_tile,$(CHECKS_BUILD)/cases/hold_tile.log, \
	    $(call hold_account,tile,$(CHECK_CASES)/hold_tile.def,$(KIT_LEFS),$(CHECK_CASES)/hold_tile.times, \
	        $(CHECK_CASES)/hold_tile.cells,$(CHECKS_BUILD)/cases/hold_tile.txt))

# ============================================================================
# Delay cells under other names
# ============================================================================

# Each delay cell that hold repair did not name is swapped for a BUFx2 on the
# views' parasitics, in every mode at SS and FF, to show which of them hold
# needs.
DELAY_DIR := $(ANALYSIS_BUILD)/delay

# $(1) level, $(2) mode, $(3) corner
delay_run = DELAY_LEVEL=$(1) DELAY_MODE=$(2) DELAY_CORNER=$(3) DELAY_LIBS="$(strip $(call analysis_libs,$(1),$(3)))" \
            DELAY_NETLIST=$(ANALYSIS_VIEWS_$(1))/icu_$(1).v DELAY_SPEF=$(ANALYSIS_VIEWS_$(1))/icu_$(1)_$(3).spef \
            DELAY_SDC=constraints/$(1).sdc DELAY_HOLD_NAME='$(HOLD_NAME)' \
            sta -no_init -exit -threads $(ANALYSIS_THREADS) scripts/delay_cells.tcl

.PHONY: delay-cells
delay-cells:
	@mkdir -p $(DELAY_DIR)
	@status=0; \
	$(foreach level,$(ANALYSIS_LEVELS),$(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS), \
	    $(call delay_run,$(level),$(mode),$(corner)) > $(DELAY_DIR)/$(level)_$(mode)_$(corner).log 2>&1 || status=1; \
	    grep -E "^(INFO|RESULT|ERROR)|delay_cells" $(DELAY_DIR)/$(level)_$(mode)_$(corner).log;))) \
	exit $$status
