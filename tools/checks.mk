# ============================================================================
# checks.mk : the project's own checks and their bad cases
# ============================================================================

CHECKS_BUILD  := $(BUILD)/checks
CHECK_CASES   := tests/cases/checks
CHECK_THREADS ?= 4
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

ODB_CHECK      = openroad -exit -no_init -threads $(CHECK_THREADS)

KIT_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty of every flavour at one corner (SS, TT or FF)
kit_libs       = $(foreach vt,RVT LVT SLVT, \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Final views where the routed levels exist, the placed ones until then
TILE_FINAL_DEFS   := $(BUILD)/flow_tile/views/icu_tile.def $(BUILD)/flow_tile/icu_tile.def
COLUMN_FINAL_DEFS := $(BUILD)/flow_column/views/icu_column.def $(BUILD)/flow_column/icu_column.def
TILE_CHECK_DEF   ?= $(firstword $(wildcard $(TILE_FINAL_DEFS)) $(TILE_PLACED_DEF))
COLUMN_CHECK_DEF ?= $(firstword $(wildcard $(COLUMN_FINAL_DEFS)) $(COLUMN_PLACED_DEF))
stage_of          = $(if $(filter $(TILE_FINAL_DEFS) $(COLUMN_FINAL_DEFS),$(1)),final,place)
TILE_CHECK_LEF   ?= $(firstword $(wildcard $(BUILD)/flow_tile/views/icu_tile.lef) $(TILE_LEF))

# Each bad-case target runs its check, which must fail, and then finds
# every line of the case's .expect file in the log.
# Arguments: case name, log, command.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/cases
	@if { $(3); } > $(2) 2>&1; then echo "FAIL  case $(1) passed its check"; exit 1; fi; \
	while read -r line; do \
	    grep -qF -- "$$line" $(2) || { echo "FAIL  case $(1): no '$$line' in $(2)"; exit 1; }; \
	done < $(CHECK_CASES)/$(1).expect; \
	echo "PASS  case $(1) fails as expected"
endef

# ============================================================================
# Cell shares
# ============================================================================

# Hold repair names its buffers hold<n> and reports each batch in its log.
HOLD_NAME     := ^hold[0-9]+$$
HOLD_MESSAGE  := RSZ-0032\] Inserted ([0-9]+) hold buffers

LEVEL         ?= tile
CELLS_DEF_tile    = $(TILE_CHECK_DEF)
CELLS_DEF_column  = $(COLUMN_CHECK_DEF)
CELLS_LEFS_tile   = $(KIT_LEFS)
CELLS_LEFS_column = $(KIT_LEFS) $(TILE_CHECK_LEF)

# The logs must be those of the stages that made the DEF: placement alone
# for a placed DEF, every stage of the base flow and of the ECO variant for
# a final one.
CELLS_VARIANTS ?= base eco
cells_logs = $(if $(filter final,$(call stage_of,$(2))),$(foreach variant,$(CELLS_VARIANTS),$(1)/$(variant)/[0-9]_*.log),$(1)/base/[123]_*.log)
CELLS_LOGS_tile   = $(call cells_logs,$(TILE_WORK)/logs/asap7/icu_tile,$(TILE_CHECK_DEF))
CELLS_LOGS_column = $(call cells_logs,$(COLUMN_WORK)/logs/asap7/icu_column,$(COLUMN_CHECK_DEF))

cells_check = CELLS_LEVEL=$(1) CELLS_DEF=$(2) CELLS_LEFS="$(3)" CELLS_LOGS="$(4)" \
              CELLS_HOLD_NAME='$(HOLD_NAME)' CELLS_HOLD_MESSAGE='$(HOLD_MESSAGE)' \
              $(ODB_CHECK) scripts/check_cells.tcl

.PHONY: check-cells
check-cells:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check-cells $(LEVEL): $(CELLS_DEF_$(LEVEL))"
	@$(call cells_check,$(LEVEL),$(CELLS_DEF_$(LEVEL)),$(CELLS_LEFS_$(LEVEL)),$(CELLS_LOGS_$(LEVEL))) \
	    > $(CHECKS_BUILD)/cells_$(LEVEL).log 2>&1; status=$$?; \
	grep -E "^(PASS|MISS|ERROR|INFO)|check_cells" $(CHECKS_BUILD)/cells_$(LEVEL).log; exit $$status

# The logs of the bad cases are written here, so that the repair's message
# stays in this folder. They take the DEF's date, since a log newer than
# its DEF stops the check.
$(CHECKS_BUILD)/cases/hold_none.log: $(CHECK_CASES)/cells_share.def
	@mkdir -p $(dir $@)
	@echo "no repair ran" > $@
	@touch -r $< $@

$(CHECKS_BUILD)/cases/hold_three.log: $(CHECK_CASES)/cells_share.def
	@mkdir -p $(dir $@)
	@echo "[INFO RSZ-0032] Inserted 3 hold buffers." > $@
	@touch -r $< $@

$(CHECKS_BUILD)/cases/hold_one.log: $(CHECK_CASES)/cells_delay.def
	@mkdir -p $(dir $@)
	@echo "[INFO RSZ-0032] Inserted 1 hold buffers." > $@
	@touch -r $< $@

# In case cells_delay the repair's one buffer and a delay cell under a port
# buffer's name each stay under the hold limit, and only together go over it.
.PHONY: check-cells-test
check-cells-test: $(CHECKS_BUILD)/cases/hold_none.log $(CHECKS_BUILD)/cases/hold_three.log \
                  $(CHECKS_BUILD)/cases/hold_one.log
	$(call expect_failure,cells_share,$(CHECKS_BUILD)/cases/cells_share.log, \
	    $(call cells_check,case,$(CHECK_CASES)/cells_share.def,$(KIT_LEFS),$(CHECKS_BUILD)/cases/hold_three.log))
	$(call expect_failure,cells_unlogged,$(CHECKS_BUILD)/cases/cells_unlogged.log, \
	    $(call cells_check,case,$(CHECK_CASES)/cells_share.def,$(KIT_LEFS),$(CHECKS_BUILD)/cases/hold_none.log))
	$(call expect_failure,cells_delay,$(CHECKS_BUILD)/cases/cells_delay.log, \
	    $(call cells_check,case,$(CHECK_CASES)/cells_delay.def,$(KIT_LEFS),$(CHECKS_BUILD)/cases/hold_one.log))

# ============================================================================
# Keep-out
# ============================================================================

keepout_check = KEEPOUT_LEVEL=$(1) KEEPOUT_DEF=$(2) KEEPOUT_LEFS="$(3)" KEEPOUT_STAGE=$(4) \
                $(ODB_CHECK) scripts/check_keepout.tcl

.PHONY: check-keepout
check-keepout:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for level in tile column; do \
	    if [ $$level = tile ]; then def=$(TILE_CHECK_DEF); lefs="$(KIT_LEFS)"; stage=$(call stage_of,$(TILE_CHECK_DEF)); \
	    else def=$(COLUMN_CHECK_DEF); lefs="$(KIT_LEFS) $(TILE_CHECK_LEF)"; stage=$(call stage_of,$(COLUMN_CHECK_DEF)); fi; \
	    echo "check-keepout $$level ($$stage): $$def"; \
	    $(call keepout_check,$$level,$$def,$$lefs,$$stage) > $(CHECKS_BUILD)/keepout_$$level.log 2>&1 || status=1; \
	    grep -E "^(PASS|MISS|ERROR|INFO)|check_keepout" $(CHECKS_BUILD)/keepout_$$level.log; \
	done; \
	exit $$status

.PHONY: check-keepout-test
check-keepout-test:
	$(call expect_failure,keepout_tile,$(CHECKS_BUILD)/cases/keepout_tile.log, \
	    $(call keepout_check,tile,$(CHECK_CASES)/keepout_tile.def,$(KIT_LEFS),final))
	$(call expect_failure,keepout_column,$(CHECKS_BUILD)/cases/keepout_column.log, \
	    $(call keepout_check,column,$(CHECK_CASES)/column_bad.def,$(KIT_LEFS) $(CHECK_CASES)/tile_block.lef,final))

# ============================================================================
# Channels and side strips
# ============================================================================

channels_check = CHANNELS_DEF=$(1) CHANNELS_LEFS="$(2)" $(ODB_CHECK) scripts/check_channels.tcl

.PHONY: check-channels
check-channels:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check-channels: $(COLUMN_CHECK_DEF)"
	@$(call channels_check,$(COLUMN_CHECK_DEF),$(KIT_LEFS) $(TILE_CHECK_LEF)) \
	    > $(CHECKS_BUILD)/channels.log 2>&1; status=$$?; \
	grep -E "^(PASS|MISS|ERROR|INFO)|check_channels" $(CHECKS_BUILD)/channels.log; exit $$status

.PHONY: check-channels-test
check-channels-test:
	$(call expect_failure,channels_column,$(CHECKS_BUILD)/cases/channels_column.log, \
	    $(call channels_check,$(CHECK_CASES)/column_bad.def,$(KIT_LEFS) $(CHECK_CASES)/tile_block.lef))

# ============================================================================
# Scan chains
# ============================================================================

# The chain definitions are those handed off (make handoff).
TILE_CHAINS_FILE   ?= $(BUILD)/handoff/tile/icu_tile.chains
COLUMN_CHAINS_FILE ?= $(BUILD)/handoff/column/icu_column.chains
CHAINS_TRACE       := $(CHECKS_BUILD)/chains_tile.trace
CHAINS_SUMMARY     := $(CHECKS_BUILD)/chains.txt

chains_check = CHAINS_LEVEL=$(1) CHAINS_DEF=$(2) CHAINS_LEFS="$(3)" CHAINS_FILE=$(4) \
               CHAINS_TRACE=$(5) CHAINS_SUMMARY=$(6) $(ODB_CHECK) scripts/check_chains.tcl

.PHONY: check-chains
check-chains:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check-chains tile: $(TILE_CHECK_DEF), $(TILE_CHAINS_FILE)"
	@$(call chains_check,tile,$(TILE_CHECK_DEF),$(KIT_LEFS),$(TILE_CHAINS_FILE),$(CHAINS_TRACE),) \
	    > $(CHECKS_BUILD)/chains_tile.log 2>&1; status=$$?; \
	grep -E "^(PASS|MISS|ERROR|INFO)|check_chains" $(CHECKS_BUILD)/chains_tile.log; \
	[ $$status = 0 ] || exit $$status; \
	echo "check-chains column: $(COLUMN_CHECK_DEF), $(COLUMN_CHAINS_FILE)"; \
	$(call chains_check,column,$(COLUMN_CHECK_DEF),$(KIT_LEFS) $(TILE_CHECK_LEF),$(COLUMN_CHAINS_FILE),$(CHAINS_TRACE),$(CHAINS_SUMMARY)) \
	    > $(CHECKS_BUILD)/chains_column.log 2>&1; status=$$?; \
	grep -E "^(PASS|MISS|ERROR|INFO)|check_chains" $(CHECKS_BUILD)/chains_column.log; exit $$status

.PHONY: check-chains-test
check-chains-test:
	$(call expect_failure,chains_tile,$(CHECKS_BUILD)/cases/chains_tile.log, \
	    $(call chains_check,tile,$(CHECK_CASES)/chains_tile.def,$(KIT_LEFS),$(CHECK_CASES)/chains_tile.chains,$(CHECKS_BUILD)/cases/chains_tile.trace,))
	$(call expect_failure,chains_column,$(CHECKS_BUILD)/cases/chains_column.log, \
	    $(call chains_check,column,$(CHECK_CASES)/chains_column.def,$(KIT_LEFS) $(CHECK_CASES)/tile_block.lef,$(CHECK_CASES)/chains_column.chains,$(CHECK_CASES)/chains_tile.trace,$(CHECKS_BUILD)/cases/chains.txt))

# ============================================================================
# Scan shift simulation
# ============================================================================

SCAN_SHIFT_DIR     := $(CHECKS_BUILD)/scan_shift
SCAN_SHIFT_TIMEOUT ?= 3600
TILE_SHIFT_NETLIST   ?= $(BUILD)/flow_tile/views/icu_tile.v
COLUMN_SHIFT_NETLIST ?= $(firstword $(wildcard $(BUILD)/flow_column/views/icu_column.v \
                                               $(COLUMN_WORK)/results/asap7/icu_column/*/6_final.v) \
                                    $(BUILD)/flow_column/views/icu_column.v)

# Cell models from the typical Liberty of every flavour. Their flops load
# on nonblocking assignments, so that flops behind clock trees of different
# depths do not race in a simulation without delays. The clock gates have
# no Liberty function and come from the project's own models.
SHIFT_LIBS := $(call kit_libs,TT)

$(SCAN_SHIFT_DIR)/cells.v:
	mkdir -p $(SCAN_SHIFT_DIR)
	yosys -q -l $(SCAN_SHIFT_DIR)/cells.log \
	    -p "$(foreach lib,$(SHIFT_LIBS),read_liberty -overwrite -ignore_miss_func -setattr blackbox_never $(lib);) \
	        write_verilog -noattr $@"

SHIFT_SOURCES = rtl/icu_pkg.sv $(SCAN_SHIFT_DIR)/cells.v $(PLATFORM_DIR)/verilog/stdcell/empty.v \
                scripts/scan_shift_cells.v $(TILE_SHIFT_NETLIST) $(COLUMN_SHIFT_NETLIST) scripts/scan_shift_tb.sv

# The chain summary must be traced after both netlists were written, because
# a rebuild restitches the base and can move inverters from chain to chain.
shift_summary = [ -r $(CHAINS_SUMMARY) ] || { echo "ERROR no $(CHAINS_SUMMARY): run make check-chains first"; exit 1; }; \
                for netlist in $(TILE_SHIFT_NETLIST) $(COLUMN_SHIFT_NETLIST); do \
                    [ ! -e $$netlist ] || [ $(CHAINS_SUMMARY) -nt $$netlist ] || { \
                        echo "ERROR $(CHAINS_SUMMARY) is older than $$netlist: run make check-chains again"; \
                        echo "SCAN FAIL: the simulation could not run"; exit 1; }; \
                done

# $(1) include folder, $(2) log, $(3) more sources and tops
shift_run = for source in $(TILE_SHIFT_NETLIST) $(COLUMN_SHIFT_NETLIST); do \
                [ -r $$source ] || { echo "ERROR no netlist $$source"; echo "SCAN FAIL: the simulation could not run"; exit 1; }; \
            done; \
            timeout $(SCAN_SHIFT_TIMEOUT) poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                +incdir+$(1) $(SHIFT_SOURCES) $(3) \
                --top scan_shift_tb +seed=1 > $(2) 2>&1; status=$$?; \
            grep -iE "^scan|error" $(2) | head -40; \
            [ $$status = 0 ] && grep -q "^SCAN PASS" $(2)

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_DIR)/cells.v
	@$(shift_summary)
	@tclsh scripts/scan_shift_setup.tcl $(CHAINS_SUMMARY) $(SCAN_SHIFT_DIR)/scan_chains.svh
	@echo "scan-shift: $(COLUMN_SHIFT_NETLIST) with $(TILE_SHIFT_NETLIST)"
	@$(call shift_run,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_DIR)/shift.log,)

# Chain 3 is cut at its first flop, so its output must differ from the
# pattern.
.PHONY: scan-shift-test
scan-shift-test: $(SCAN_SHIFT_DIR)/cells.v
	@mkdir -p $(SCAN_SHIFT_DIR)/broken
	@$(shift_summary)
	@tclsh scripts/scan_shift_setup.tcl $(CHAINS_SUMMARY) $(SCAN_SHIFT_DIR)/broken/scan_chains.svh \
	    $(SCAN_SHIFT_DIR)/broken/scan_broken.svh 3
	$(call expect_failure,scan_broken,$(CHECKS_BUILD)/cases/scan_broken.log, \
	    $(call shift_run,$(SCAN_SHIFT_DIR)/broken,$(SCAN_SHIFT_DIR)/broken/shift.log, \
	        $(CHECK_CASES)/scan_broken.sv --top scan_broken))

# ============================================================================
# Flat timing
# ============================================================================

# Netlists and parasitics of the hand-off views, or of the sign-off runs
SIGNOFF_TILE   ?= $(call first_file,$(BUILD)/signoff/tile-func $(BUILD)/signoff/tile)
SIGNOFF_COLUMN ?= $(call first_file,$(BUILD)/signoff/column-func $(BUILD)/signoff/column)
first_file      = $(firstword $(wildcard $(1)) $(lastword $(1)))
TILE_VIEWS_OUT   := $(BUILD)/flow_tile/views
COLUMN_VIEWS_OUT := $(BUILD)/flow_column/views

FLAT_TILE_NETLIST   ?= $(call first_file,$(TILE_VIEWS_OUT)/icu_tile.v $(SIGNOFF_TILE)/layout/final.v)
FLAT_COLUMN_NETLIST ?= $(call first_file,$(COLUMN_VIEWS_OUT)/icu_column.v $(SIGNOFF_COLUMN)/layout/final.v)
# The column's views hold one set of parasitics, from the slow corner.
FLAT_TILE_SPEF_slow   ?= $(call first_file,$(TILE_VIEWS_OUT)/icu_tile_slow.spef $(SIGNOFF_TILE)/parasitics/SS*.spef)
FLAT_TILE_SPEF_fast   ?= $(call first_file,$(TILE_VIEWS_OUT)/icu_tile_fast.spef $(SIGNOFF_TILE)/parasitics/FF*.spef)
FLAT_COLUMN_SPEF_slow ?= $(call first_file,$(COLUMN_VIEWS_OUT)/icu_column_slow.spef $(COLUMN_VIEWS_OUT)/icu_column.spef \
                                           $(SIGNOFF_COLUMN)/parasitics/SS*.spef)
FLAT_COLUMN_SPEF_fast ?= $(call first_file,$(COLUMN_VIEWS_OUT)/icu_column_fast.spef $(SIGNOFF_COLUMN)/parasitics/FF*.spef)

FLAT_TILE_LIB_slow ?= $(TILE_VIEWS_OUT)/icu_tile_slow.lib
FLAT_TILE_LIB_fast ?= $(TILE_VIEWS_OUT)/icu_tile_fast.lib
FLAT_CHAINS        ?= $(COLUMN_CHAINS_FILE)

FLAT_CORNERS := slow fast
FLAT_MODES   := func func1g2 capture shift
FLAT_VIEWS   := flat model
FLAT_LIBS_slow = $(call kit_libs,SS)
FLAT_LIBS_fast = $(call kit_libs,FF)
FLAT_DIR       := $(CHECKS_BUILD)/flat

# Arguments: corner, mode, view, report
flat_check = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_VIEW=$(3) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
             FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_COLUMN_NETLIST=$(FLAT_COLUMN_NETLIST) \
             FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(1)) FLAT_COLUMN_SPEF=$(FLAT_COLUMN_SPEF_$(1)) \
             FLAT_TILE_LIB=$(FLAT_TILE_LIB_$(1)) FLAT_CHAINS=$(FLAT_CHAINS) \
             FLAT_SDC=$(COLUMN_SDC) FLAT_REPORT=$(4) FLAT_PINS=$(4).pins \
             sta -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(foreach view,$(FLAT_VIEWS), \
                 $(corner)_$(mode)_$(view))))

# Each session leaves its log whether it passes or not; the summary judges.
.PHONY: $(addprefix flat-run-,$(FLAT_RUNS))
$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(FLAT_DIR)/$*.rpt) \
	    > $(FLAT_DIR)/$*.log 2>&1; \
	echo $$? > $(FLAT_DIR)/$*.status

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR)
	@echo "flat-timing: $(FLAT_COLUMN_NETLIST) with $(FLAT_TILE_NETLIST)"
	@echo "parasitics: $(foreach corner,$(FLAT_CORNERS),$(FLAT_COLUMN_SPEF_$(corner)) $(FLAT_TILE_SPEF_$(corner)))"
	@echo "tile models: $(foreach corner,$(FLAT_CORNERS),$(FLAT_TILE_LIB_$(corner))), chains: $(FLAT_CHAINS)"
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-run-,$(FLAT_RUNS))
	@status=0; \
	for run in $(FLAT_RUNS); do \
	    grep -E "^(PASS|MISS|ERROR|INFO  (slow|fast))|flat_timing" $(FLAT_DIR)/$$run.log || status=1; \
	    [ "$$(cat $(FLAT_DIR)/$$run.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	    tclsh scripts/flat_compare.tcl $(corner) $(mode) $(FLAT_DIR)/$(corner)_$(mode)_flat.rpt.pins \
	        $(FLAT_DIR)/$(corner)_$(mode)_model.rpt.pins '$(FLAT_CUT_$(mode))' '$(FLAT_HELD_$(mode))' || status=1;)) \
	exit $$status

FLAT_JOBS ?= 3

# Tile pins on the paths whose hold the column's constraints cut with the
# tile's model in place, by mode: the functional inputs and the outputs
# that drive them
FLAT_CUT_shift := /(in_valid|in_word|out_valid|out_word)\[[0-9]+\]$$|/(rst_in|rst_out)$$

# Tile pins that the column's constraints hold constant with the tile's
# model in place, by mode
FLAT_HELD_shift := /scan_en_in$$

# Tile 5 of the first bad case takes its clock through five more buffers,
# and so does the base's issue register in the second. The third has its
# test clocks in reverse order, so every crossing of the stagger on the way
# down misses hold.
.PHONY: flat-timing-test
flat-timing-test:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call expect_failure,flat_skew,$(CHECKS_BUILD)/cases/flat_skew.log, \
	    FLAT_CORNER=slow FLAT_MODE=func FLAT_LIBS="$(FLAT_LIBS_slow)" \
	    FLAT_TILE_NETLIST=$(CHECK_CASES)/flat_tile.v FLAT_COLUMN_NETLIST=$(CHECK_CASES)/flat_column.v \
	    FLAT_TILE_SPEF=$(CHECK_CASES)/flat_tile.spef FLAT_COLUMN_SPEF=$(CHECK_CASES)/flat_column.spef \
	    FLAT_SDC=$(CHECK_CASES)/flat_skew.sdc FLAT_REPORT=$(CHECKS_BUILD)/cases/flat_skew.rpt \
	    FLAT_PINS=$(CHECKS_BUILD)/cases/flat_skew.pins \
	    sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_offset,$(CHECKS_BUILD)/cases/flat_offset.log, \
	    FLAT_CORNER=slow FLAT_MODE=func FLAT_LIBS="$(FLAT_LIBS_slow)" \
	    FLAT_TILE_NETLIST=$(CHECK_CASES)/flat_tile.v FLAT_COLUMN_NETLIST=$(CHECK_CASES)/flat_offset_column.v \
	    FLAT_TILE_SPEF=$(CHECK_CASES)/flat_tile.spef FLAT_COLUMN_SPEF=$(CHECK_CASES)/flat_offset_column.spef \
	    FLAT_SDC=$(CHECK_CASES)/flat_skew.sdc FLAT_REPORT=$(CHECKS_BUILD)/cases/flat_offset.rpt \
	    FLAT_PINS=$(CHECKS_BUILD)/cases/flat_offset.pins \
	    sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_stagger,$(CHECKS_BUILD)/cases/flat_stagger.log, \
	    FLAT_CORNER=fast FLAT_MODE=shift FLAT_LIBS="$(FLAT_LIBS_fast)" \
	    FLAT_TILE_NETLIST=$(CHECK_CASES)/flat_scan_tile.v FLAT_COLUMN_NETLIST=$(CHECK_CASES)/flat_scan_column.v \
	    FLAT_TILE_SPEF=$(CHECK_CASES)/flat_scan_tile.spef FLAT_COLUMN_SPEF=$(CHECK_CASES)/flat_scan_column.spef \
	    FLAT_CHAINS=$(CHECK_CASES)/flat_scan.chains \
	    FLAT_SDC=$(CHECK_CASES)/flat_stagger.sdc FLAT_REPORT=$(CHECKS_BUILD)/cases/flat_stagger.rpt \
	    FLAT_PINS=$(CHECKS_BUILD)/cases/flat_stagger.pins \
	    sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_failure,flat_compare,$(CHECKS_BUILD)/cases/flat_compare.log, \
	    tclsh scripts/flat_compare.tcl fast shift $(CHECK_CASES)/flat_compare_flat.pins $(CHECK_CASES)/flat_compare_model.pins)

# ============================================================================
# IR drop maps
# ============================================================================

# The shift runs are the second sign-off configuration of each level.
IR_PICTURES        ?= doc/images
IR_RUN_tile_func    ?= $(SIGNOFF_TILE)
IR_RUN_column_func  ?= $(SIGNOFF_COLUMN)
IR_RUN_tile_shift   ?= $(call first_file,$(BUILD)/signoff/tile_shift $(BUILD)/signoff/tile-shift)
IR_RUN_column_shift ?= $(call first_file,$(BUILD)/signoff/column_shift $(BUILD)/signoff/column-shift)

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for level in tile column; do for mode in func shift; do \
	    case $$level.$$mode in \
	        tile.func) run=$(IR_RUN_tile_func) ;; tile.shift) run=$(IR_RUN_tile_shift) ;; \
	        column.func) run=$(IR_RUN_column_func) ;; column.shift) run=$(IR_RUN_column_shift) ;; \
	    esac; \
	    tclsh scripts/ir_maps.tcl $$run $$level $$mode $(IR_PICTURES) > $(CHECKS_BUILD)/ir_$${level}_$${mode}.log 2>&1 || status=1; \
	    grep -v "^ir_maps: PASS" $(CHECKS_BUILD)/ir_$${level}_$${mode}.log; \
	done; done; \
	exit $$status

.PHONY: ir-maps-test
ir-maps-test:
	$(call expect_failure,ir_bad,$(CHECKS_BUILD)/cases/ir_bad.log, \
	    tclsh scripts/ir_maps.tcl $(CHECK_CASES)/ir_bad tile func $(CHECKS_BUILD)/cases/images)

# ============================================================================
# All checks and bad cases
# ============================================================================

# The shift simulation's bad case cuts a chain of the real design, so it
# runs after scan-shift and stays out of checks-test.
.PHONY: checks checks-test
checks:
	@status=0; \
	for target in "check-cells LEVEL=tile" "check-cells LEVEL=column" check-keepout check-channels \
	              check-chains scan-shift flat-timing column-model ir-maps; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

checks-test: check-cells-test check-keepout-test check-channels-test check-chains-test hold-buffers-test \
             flat-timing-test ir-maps-test
