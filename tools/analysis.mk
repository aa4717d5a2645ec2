# ============================================================================
# analysis.mk : worst paths, hold buffers and the column model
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

# ============================================================================
# Column timing model against its netlist
# ============================================================================

# The column's Liberty is loaded as one cell under a top of its own, without
# derates, and the final netlist with its SPEF, the tile's Liberty and the
# column's derates, one corner a session. Both take the same zero port
# budgets from ideal clock edges, and the model may be optimistic at no port
# by more than the limit. COLUMN_MODEL_DERATE=1 puts the column's derates on
# the model session as well, for a Liberty written without them.
COLUMN_MODEL_DIR     := $(ANALYSIS_BUILD)/column_model
COLUMN_MODEL_LIMIT   := 5
COLUMN_MODEL_THREADS ?= 2
COLUMN_MODEL_JOBS    ?= 2
COLUMN_MODEL_DERATE  ?= 0
COLUMN_MODEL_VIEWS   := model netlist
COLUMN_MODEL_PERIODS := 1000 833
COLUMN_MODEL_RUNS    := $(foreach corner,$(ANALYSIS_CORNERS),$(foreach period,$(COLUMN_MODEL_PERIODS), \
                          $(foreach view,$(COLUMN_MODEL_VIEWS),$(corner)_$(period)_$(view))))

# $(1) view, $(2) corner, $(3) column Liberty, $(4) folder, $(5) core period in ps
column_model_run = MODEL_VIEW=$(1) MODEL_CORNER=$(2) MODEL_PERIOD=$(5) MODEL_LIBS="$(strip $(call kit_libs,$(ANALYSIS_KIT_$(2))))" \
                   MODEL_COLUMN_LIB=$(strip $(3)) MODEL_NETLIST=$(COLUMN_VIEWS_OUT)/icu_column.v \
                   MODEL_SPEF=$(COLUMN_VIEWS_OUT)/icu_column_$(2).spef MODEL_TILE_LIB=$(TILE_VIEWS_OUT)/icu_tile_$(2).lib \
                   MODEL_DERATE=$(COLUMN_MODEL_DERATE) MODEL_DIR=$(strip $(4)) MODEL_TABLE=$(strip $(4))/$(2)_$(5)_$(1).ports \
                   sta -no_init -exit -threads $(COLUMN_MODEL_THREADS) scripts/column_model.tcl

# $(1) corner, $(2) folder, $(3) core period in ps
column_model_compare = tclsh scripts/column_model_compare.tcl $(1) $(2)/$(1)_$(3)_model.ports $(2)/$(1)_$(3)_netlist.ports \
                       $(COLUMN_MODEL_LIMIT)

# Each session leaves its log and status; the comparison judges.
.PHONY: $(addprefix column-model-run-,$(COLUMN_MODEL_RUNS))
$(addprefix column-model-run-,$(COLUMN_MODEL_RUNS)): column-model-run-%:
	@mkdir -p $(COLUMN_MODEL_DIR)
	@$(call column_model_run,$(word 3,$(subst _, ,$*)),$(word 1,$(subst _, ,$*)), \
	    $(COLUMN_VIEWS_OUT)/icu_column_$(word 1,$(subst _, ,$*)).lib,$(COLUMN_MODEL_DIR),$(word 2,$(subst _, ,$*))) \
	    > $(COLUMN_MODEL_DIR)/$*.log 2>&1; \
	echo $$? > $(COLUMN_MODEL_DIR)/$*.status

.PHONY: column-model
column-model:
	@rm -f $(foreach run,$(COLUMN_MODEL_RUNS),$(COLUMN_MODEL_DIR)/$(run).ports $(COLUMN_MODEL_DIR)/$(run).status)
	@echo "column-model: $(COLUMN_VIEWS_OUT) with $(TILE_VIEWS_OUT)"
	@$(MAKE) --no-print-directory -j $(COLUMN_MODEL_JOBS) $(addprefix column-model-run-,$(COLUMN_MODEL_RUNS))
	@status=0; \
	for run in $(COLUMN_MODEL_RUNS); do \
	    grep -E "^(ERROR|INFO)|column_model" $(COLUMN_MODEL_DIR)/$$run.log; \
	    [ "$$(cat $(COLUMN_MODEL_DIR)/$$run.status 2>/dev/null)" = 0 ] || { \
	        echo "ERROR session $$run failed: $(COLUMN_MODEL_DIR)/$$run.log"; status=1; }; \
	done; \
	$(foreach corner,$(ANALYSIS_CORNERS),$(foreach period,$(COLUMN_MODEL_PERIODS), \
	    $(call column_model_compare,$(corner),$(COLUMN_MODEL_DIR),$(period)) > $(COLUMN_MODEL_DIR)/$(corner)_$(period).txt 2>&1 \
	        || status=1; \
	    echo "period $(period) ps:"; cat $(COLUMN_MODEL_DIR)/$(corner)_$(period).txt;)) \
	exit $$status

# The bad case takes 20 ps off the setup arcs of one fetch input in the
# fast model, which the check must find at that pin.
COLUMN_MODEL_CASE     := $(CHECKS_BUILD)/cases/column_model
COLUMN_MODEL_CASE_PIN := fetch_word[5]

.PHONY: column-model-test
column-model-test:
	@mkdir -p $(COLUMN_MODEL_CASE)
	@awk -v pin='pin("$(COLUMN_MODEL_CASE_PIN)")' -v shift=20 ' \
	    /^ *pin\(/ { inside = index($$0, pin) > 0; setup = 0 } \
	    /timing\(\)/ { setup = 0 } \
	    inside && /timing_type : setup_rising/ { setup = 1; edited++ } \
	    setup && /^ *(values\()?"/ { \
	        done = ""; rest = $$0; \
	        while (match(rest, /-?[0-9.]+/)) { \
	            done = done substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) - shift); \
	            rest = substr(rest, RSTART + RLENGTH) }; \
	        $$0 = done rest } \
	    { print } \
	    END { if (edited != 1) exit 1 }' \
	    $(COLUMN_VIEWS_OUT)/icu_column_fast.lib > $(COLUMN_MODEL_CASE)/icu_column_fast.lib
	$(call expect_failure,column_model_arc,$(CHECKS_BUILD)/cases/column_model_arc.log, \
	    $(call column_model_run,model,fast,$(COLUMN_MODEL_CASE)/icu_column_fast.lib,$(COLUMN_MODEL_CASE),833) \
	        > $(COLUMN_MODEL_CASE)/fast_model.log 2>&1 && \
	    $(call column_model_run,netlist,fast,,$(COLUMN_MODEL_CASE),833) > $(COLUMN_MODEL_CASE)/fast_netlist.log 2>&1 && \
	    $(call column_model_compare,fast,$(COLUMN_MODEL_CASE),833))

# ============================================================================
# Closure classes
# ============================================================================

# Worst setup path of each closure class of scripts/closure_classes.txt, in
# func at SS at both grades, on the parasitics that ANALYSIS_PARASITICS picks
CLASSES_DIR    := $(ANALYSIS_BUILD)/classes
CLASSES_GRADES := 1g0 1g2
CLASSES_FILE   ?= scripts/closure_classes.txt

# $(1) level, $(2) grade
classes_run = ICU_GRADE=$(2) PATHS_CLASSES_FILE=$(CLASSES_FILE) \
              PATHS_LEVEL=$(1) PATHS_MODE=func PATHS_CORNER=slow PATHS_LIBS="$(strip $(call analysis_libs,$(1),slow))" \
              PATHS_NETLIST=$(ANALYSIS_VIEWS_$(1))/icu_$(1).v PATHS_SPEF=$(strip $(call paths_spef,$(1),slow)) \
              PATHS_SDC=constraints/$(1).sdc PATHS_SIGNOFF=$(ANALYSIS_SIGNOFF_$(1)) PATHS_HOLD_NAME='$(HOLD_NAME)' \
              PATHS_REPORT=$(CLASSES_DIR)/$(1)_$(2).txt \
              sta -no_init -exit -threads $(ANALYSIS_THREADS) scripts/class_paths.tcl

.PHONY: class-paths
class-paths:
	@mkdir -p $(CLASSES_DIR)
	@rm -f $(CLASSES_DIR)/*.txt
	@status=0; \
	$(foreach level,$(ANALYSIS_LEVELS),$(foreach grade,$(CLASSES_GRADES), \
	    $(call classes_run,$(level),$(grade)) > $(CLASSES_DIR)/$(level)_$(grade).log 2>&1 || status=1; \
	    grep -E "^(CLASS|ERROR)|class_paths" $(CLASSES_DIR)/$(level)_$(grade).log;)) \
	exit $$status
