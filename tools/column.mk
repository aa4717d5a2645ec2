# ============================================================================
# column.mk : tool commands of the column flow
# ============================================================================

COLUMN_BUILD   := $(BUILD)/flow_column
COLUMN_THREADS ?= 4
COLUMN_SDC     ?= constraints/column.sdc
COLUMN_RTL     := rtl/icu_pkg.sv rtl/icu_sync_cell.sv rtl/icu_reset_sync.sv \
                  rtl/icu_clock_gate.sv rtl/icu_clock_mux.sv rtl/icu_cdc_handshake.sv \
                  rtl/icu_intake.sv rtl/icu_queue.sv rtl/icu_channel_issue.sv \
                  rtl/icu_sync_release.sv rtl/icu_apb_regs.sv rtl/icu_base.sv \
                  rtl/icu_slice.sv rtl/icu_tile.sv rtl/icu_column.sv

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# Until the tile is routed, its views are written from the placed tile, one
# corner a session, so that the fast view keeps its own clock-to-output.
TILE_VIEWS     := $(COLUMN_BUILD)/tile_views
TILE_LEF       := $(TILE_VIEWS)/icu_tile.lef
TILE_VIEW_SDC  := $(TILE_VIEWS)/icu_tile.sdc

corner_libs     = $(foreach vt,$(VT_NAMES), \
                    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VIEW_LIBS_slow    := $(call corner_libs,SS)
VIEW_LIBS_typical := $(call corner_libs,TT)
VIEW_LIBS_fast    := $(call corner_libs,FF)

tile_lib        = $(TILE_VIEWS)/icu_tile_$(1).lib

# The driving cell of the tile's clock port would be counted into every arc
# of the model, so its set_driving_cell commands are left out.
$(TILE_VIEW_SDC): constraints/tile.sdc
	mkdir -p $(TILE_VIEWS)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } \
	     skip { if ($$0 !~ /\\$$/) skip = 0; next } { print }' $< > $@

$(TILE_VIEWS)/icu_tile_%.lib: $(TILE_PLACED_DB) $(TILE_VIEW_SDC) tools/column_abstract.tcl
	ICU_MODE=flow VIEW_CORNER=$* VIEW_DIR=$(TILE_VIEWS) VIEW_LIBS="$(VIEW_LIBS_$*)" \
	VIEW_LEF=$(if $(filter slow,$*),1,0) TILE_DB=$(TILE_PLACED_DB) TILE_SDC=$(TILE_VIEW_SDC) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_EXE) -exit -no_init -threads $(COLUMN_THREADS) tools/column_abstract.tcl \
	    > $(TILE_VIEWS)/$*.log 2>&1 || { tail -20 $(TILE_VIEWS)/$*.log; exit 1; }

$(TILE_LEF): $(call tile_lib,slow)

.PHONY: column-views
column-views: $(TILE_LEF) $(call tile_lib,slow) $(call tile_lib,typical) $(call tile_lib,fast)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The base is flattened into the column and the tile stays a hardened block,
# timed by its slow view, which comes last among the libraries.
COLUMN_SYNTH_DIR := $(COLUMN_BUILD)/synth
COLUMN_NETLIST   := $(COLUMN_SYNTH_DIR)/icu_column.v

$(COLUMN_NETLIST): $(COLUMN_RTL) $(COLUMN_SDC) $(call tile_lib,slow) tools/synth.tcl tools/column.mk
	mkdir -p $(COLUMN_SYNTH_DIR)
	SYNTH_TOP=icu_column SYNTH_OUT=$(COLUMN_SYNTH_DIR) SYNTH_THREADS=$(COLUMN_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(call tile_lib,slow)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES=icu_tile SYNTH_RTL="$(COLUMN_RTL)" SYNTH_SDC=$(COLUMN_SDC) ICU_MODE=flow \
	gatesyn --run-record $(COLUMN_SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(COLUMN_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(COLUMN_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|SDC-0" $(COLUMN_SYNTH_DIR)/synth.log || true

.PHONY: column-synth
column-synth: $(COLUMN_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

COLUMN_WORK      := $(abspath $(COLUMN_BUILD))/orfs
COLUMN_RESULTS   := $(COLUMN_WORK)/results/asap7/icu_column/base
COLUMN_FLOORPLAN := $(COLUMN_RESULTS)/2_floorplan.odb
COLUMN_PLACED_DB := $(COLUMN_RESULTS)/3_6_place_repair_timing.odb
COLUMN_PLACED_DEF:= $(COLUMN_BUILD)/icu_column_placed.def
COLUMN_PICTURE   := $(COLUMN_BUILD)/icu_column_placed.png

# The die follows the tile's outline, so it is worked out once the abstract
# exists.
column_die       = $$(echo 'source flow/column/outline.tcl; puts [column::plan {*}[column::tile_outline $(TILE_LEF)]]' | tclsh)

COLUMN_ORFS      = ICU_MODE=flow $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath flow/column/config.mk) \
                   WORK_HOME=$(COLUMN_WORK) \
                   FLOW_HOME=$(FLOW_HOME) \
                   OPENROAD_EXE=$(PNR_EXE) \
                   NUM_CORES=$(COLUMN_THREADS) \
                   TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
                   SYNTH_NETLIST_FILES=$(abspath $(COLUMN_NETLIST)) \
                   DONT_USE_CELLS="$(PNR_DONT_USE)" \
                   DIE_AREA="$(column_die)" CORE_AREA="$(column_die)" \
                   -o $(COLUMN_RESULTS)/1_2_yosys.v -o $(COLUMN_RESULTS)/1_2_yosys.sdc

COLUMN_VIEW_FILES       := $(TILE_LEF) $(call tile_lib,slow) $(call tile_lib,fast)
COLUMN_SYNTH_INPUTS     := $(COLUMN_NETLIST) $(COLUMN_SDC) $(COLUMN_VIEW_FILES)
COLUMN_FLOORPLAN_INPUTS := flow/column/config.mk flow/column/outline.tcl flow/column/floorplan.tcl \
                           flow/common/scan_swap.tcl flow/common/dont_use.tcl
COLUMN_TAPCELL_INPUTS   := flow/column/tapcell.tcl
COLUMN_PDN_INPUTS       := flow/column/pdn.tcl flow/column/pins.tcl
COLUMN_PLACE_INPUTS     := flow/column/channels.tcl flow/column/legal.tcl
COLUMN_GLOBAL_INPUTS    := flow/column/strips.tcl flow/column/legal.tcl
COLUMN_REPAIR_INPUTS    := flow/column/place_report.tcl

# The flow tracks neither the netlist beside it nor the hooks, so a stage
# whose such inputs are newer than its database is removed first.
column_restart = for input in $(2); do \
                   if [ $$input -nt $(COLUMN_RESULTS)/$(1).odb ]; then rm -f $(COLUMN_RESULTS)/$(1).odb; fi; \
                 done

column_prepare = mkdir -p $(COLUMN_RESULTS); \
	$(call column_restart,1_synth,$(COLUMN_SYNTH_INPUTS)); \
	$(call column_restart,2_1_floorplan,$(COLUMN_FLOORPLAN_INPUTS)); \
	$(call column_restart,2_3_floorplan_tapcell,$(COLUMN_TAPCELL_INPUTS)); \
	$(call column_restart,2_4_floorplan_pdn,$(COLUMN_PDN_INPUTS)); \
	$(call column_restart,3_1_place_gp_skip_io,$(COLUMN_PLACE_INPUTS)); \
	$(call column_restart,3_3_place_gp,$(COLUMN_GLOBAL_INPUTS)); \
	$(call column_restart,3_6_place_repair_timing,$(COLUMN_REPAIR_INPUTS)); \
	cp $(COLUMN_NETLIST) $(COLUMN_RESULTS)/1_2_yosys.v; \
	cp $(COLUMN_SDC) $(COLUMN_RESULTS)/1_2_yosys.sdc

$(COLUMN_FLOORPLAN): $(COLUMN_SYNTH_INPUTS) $(COLUMN_FLOORPLAN_INPUTS) $(COLUMN_TAPCELL_INPUTS) \
                     $(COLUMN_PDN_INPUTS)
	$(column_prepare)
	$(COLUMN_ORFS) floorplan

$(COLUMN_PLACED_DB): $(COLUMN_FLOORPLAN) $(COLUMN_PLACE_INPUTS) $(COLUMN_GLOBAL_INPUTS) $(COLUMN_REPAIR_INPUTS)
	$(column_prepare)
	$(COLUMN_ORFS) place_repair_timing

$(COLUMN_PLACED_DEF): $(COLUMN_PLACED_DB)
	DB=$(COLUMN_PLACED_DB) DEF=$@ $(PNR_EXE) -exit -no_init -threads $(COLUMN_THREADS) flow/common/write_def.tcl \
	    > $(COLUMN_BUILD)/write_def.log 2>&1 || { cat $(COLUMN_BUILD)/write_def.log; exit 1; }

# The picture is drawn by OpenROAD from the DEF, since the placer draws none.
$(COLUMN_PICTURE): $(COLUMN_PLACED_DEF) flow/column/picture.tcl
	DEF=$(COLUMN_PLACED_DEF) TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(COLUMN_THREADS) flow/column/picture.tcl \
	    > $(COLUMN_BUILD)/picture.log 2>&1 || { tail -20 $(COLUMN_BUILD)/picture.log; exit 1; }

.PHONY: column-floorplan column-place
column-floorplan: $(COLUMN_FLOORPLAN)
column-place: $(COLUMN_PLACED_DEF) $(COLUMN_PICTURE)
