# ============================================================================
# column.mk : tool commands of the column flow
# ============================================================================

COLUMN_BUILD   := $(BUILD)/flow_column
COLUMN_THREADS ?= 8
COLUMN_SDC     ?= constraints/column.sdc
COLUMN_RTL     := rtl/icu_pkg.sv rtl/icu_sync_cell.sv rtl/icu_reset_sync.sv \
                  rtl/icu_clock_gate.sv rtl/icu_clock_mux.sv rtl/icu_cdc_handshake.sv \
                  rtl/icu_intake.sv rtl/icu_queue.sv rtl/icu_channel_issue.sv \
                  rtl/icu_sync_release.sv rtl/icu_apb_regs.sv rtl/icu_base.sv \
                  rtl/icu_slice.sv rtl/icu_tile.sv rtl/icu_column.sv

# Threads are pinned to cores of their own, so that the tile's flow can run
# beside this one.
COLUMN_CORES   ?= 9-14
COLUMN_PIN      = taskset -c $(COLUMN_CORES)

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

corner_libs     = $(foreach vt,$(VT_NAMES), \
                    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VIEW_LIBS_slow    := $(call corner_libs,SS)
VIEW_LIBS_typical := $(call corner_libs,TT)
VIEW_LIBS_fast    := $(call corner_libs,FF)

# The routed tile's hand-off views are used as soon as they exist. Until
# then the views are written here from the tile's latest database, its
# clock tree if it has one, one corner a session, so that the fast view
# keeps its own clock-to-output. Either way the column reads copies that
# change only when their content does, and no rule of the tile's flow is
# ever called from here.
TILE_HANDOFF   := $(BUILD)/flow_tile/views
TILE_COPY      := $(COLUMN_BUILD)/tile
INTERIM_VIEWS  := $(COLUMN_BUILD)/tile_views

ifneq ($(wildcard $(TILE_HANDOFF)/README),)
TILE_SOURCE    := $(TILE_HANDOFF)
TILE_GDS       := $(abspath $(TILE_COPY)/icu_tile.gds)
else
TILE_SOURCE    := $(INTERIM_VIEWS)
TILE_GDS       :=
endif
TILE_VIEWS     := $(TILE_COPY)
TILE_LEF       := $(TILE_COPY)/icu_tile.lef
TILE_CHAINS    := $(TILE_COPY)/icu_tile.chains
tile_lib        = $(TILE_COPY)/icu_tile_$(1).lib

.PHONY: column-force
column-force:

# Until the routed views exist, each copy waits for its interim view.
INTERIM_SOURCE := $(if $(filter $(INTERIM_VIEWS),$(TILE_SOURCE)),$(INTERIM_VIEWS)/icu_tile_%)

$(TILE_COPY)/icu_tile_%: column-force $(INTERIM_SOURCE)
	@mkdir -p $(TILE_COPY)
	@if [ -f $(TILE_SOURCE)/icu_tile_$* ]; then cmp -s $(TILE_SOURCE)/icu_tile_$* $@ || cp $(TILE_SOURCE)/icu_tile_$* $@; fi

$(TILE_COPY)/icu_tile.chains $(TILE_COPY)/icu_tile.gds $(TILE_COPY)/source.lef: column-force
	@mkdir -p $(TILE_COPY)
	@source=$(TILE_SOURCE)/$(if $(findstring source.lef,$@),icu_tile.lef,$(notdir $@)); \
	if [ -f $$source ]; then cmp -s $$source $@ || cp $$source $@; fi

ifeq ($(TILE_SOURCE),$(INTERIM_VIEWS))
$(TILE_COPY)/source.lef: $(INTERIM_VIEWS)/icu_tile.lef
endif

# The abstract gets a window in its blockage at each pin.
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(TILE_LEF): $(TILE_COPY)/source.lef flow/column/pin_windows.tcl
	tclsh flow/column/pin_windows.tcl icu_tile $(TECH_LEF) $< $@

INTERIM_SDC    := $(INTERIM_VIEWS)/icu_tile.sdc
INTERIM_DB     := $(firstword $(wildcard $(TILE_RESULTS)/4_1_cts.odb) $(TILE_PLACED_DB))
INTERIM_CLOCKS := $(if $(findstring 4_1_cts,$(INTERIM_DB)),propagated,ideal)

# The driving cell of the tile's clock port would be counted into every arc
# of the model, so its set_driving_cell commands are left out.
$(INTERIM_SDC): constraints/tile.sdc
	mkdir -p $(INTERIM_VIEWS)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } \
	     skip { if ($$0 !~ /\\$$/) skip = 0; next } { print }' $< > $@

$(INTERIM_VIEWS)/source.sum: column-force
	@mkdir -p $(INTERIM_VIEWS)
	@sum=$$(sha256sum < $(INTERIM_DB) | cut -d' ' -f1); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

$(INTERIM_VIEWS)/icu_tile_%.lib: $(INTERIM_VIEWS)/source.sum $(INTERIM_SDC) tools/column_abstract.tcl
	ICU_MODE=flow ICU_GRADE=$(FLOW_GRADE) VIEW_CORNER=$* VIEW_DIR=$(INTERIM_VIEWS) VIEW_LIBS="$(VIEW_LIBS_$*)" \
	VIEW_LEF=$(if $(filter slow,$*),1,0) VIEW_CLOCKS=$(INTERIM_CLOCKS) TILE_DB=$(INTERIM_DB) TILE_SDC=$(INTERIM_SDC) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(COLUMN_PIN) $(PNR_EXE) -exit -no_init -threads $(COLUMN_THREADS) tools/column_abstract.tcl \
	    > $(INTERIM_VIEWS)/$*.log 2>&1 || { tail -20 $(INTERIM_VIEWS)/$*.log; exit 1; }

$(INTERIM_VIEWS)/icu_tile.lef: $(INTERIM_VIEWS)/icu_tile_slow.lib

.PHONY: column-interim-views column-tile-views
column-interim-views: $(foreach corner,slow typical fast,$(INTERIM_VIEWS)/icu_tile_$(corner).lib)
column-tile-views: $(TILE_LEF) $(call tile_lib,slow) $(call tile_lib,typical) $(call tile_lib,fast) $(TILE_CHAINS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The base is flattened into the column and the tile stays a hardened block,
# timed by its slow view, which comes last among the libraries.
COLUMN_SYNTH_DIR := $(COLUMN_BUILD)/synth
COLUMN_NETLIST   := $(COLUMN_SYNTH_DIR)/icu_column.v

$(COLUMN_NETLIST): $(COLUMN_RTL) $(COLUMN_SDC) $(FLOW_GRADE_FILE) $(call tile_lib,slow) tools/synth.tcl tools/column.mk
	mkdir -p $(COLUMN_SYNTH_DIR)
	SYNTH_TOP=icu_column SYNTH_OUT=$(COLUMN_SYNTH_DIR) SYNTH_THREADS=$(COLUMN_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(call tile_lib,slow)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES=icu_tile SYNTH_RTL="$(COLUMN_RTL)" SYNTH_SDC=$(COLUMN_SDC) ICU_MODE=flow ICU_GRADE=$(FLOW_GRADE) \
	$(COLUMN_PIN) gatesyn --run-record $(COLUMN_SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(COLUMN_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(COLUMN_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|SDC-0" $(COLUMN_SYNTH_DIR)/synth.log || true

.PHONY: column-synth
column-synth: $(COLUMN_NETLIST)

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

COLUMN_WORK      := $(abspath $(COLUMN_BUILD))/orfs
COLUMN_RESULTS   := $(COLUMN_WORK)/results/asap7/icu_column/base
COLUMN_REPORTS   := $(COLUMN_WORK)/reports/asap7/icu_column/base
COLUMN_FLOORPLAN := $(COLUMN_RESULTS)/2_floorplan.odb
COLUMN_PLACED_DB := $(COLUMN_RESULTS)/3_6_place_repair_timing.odb
COLUMN_CTS_DB    := $(COLUMN_RESULTS)/4_1_cts.odb
COLUMN_ROUTED_DB := $(COLUMN_RESULTS)/5_3_fillcell.odb
COLUMN_FINAL_DB  := $(COLUMN_RESULTS)/6_final.odb
COLUMN_PLACED_DEF:= $(COLUMN_BUILD)/icu_column_placed.def
COLUMN_PICTURE   := $(COLUMN_BUILD)/icu_column_placed.png

# The die follows the tile's outline, so it is worked out once the abstract
# exists.
column_die       = $$(echo 'source flow/column/outline.tcl; puts [column::plan {*}[column::tile_outline $(TILE_LEF)]]' | tclsh)

COLUMN_ORFS      = ICU_MODE=flow ICU_GRADE=$(FLOW_GRADE) $(COLUMN_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath flow/column/config.mk) \
                   WORK_HOME=$(COLUMN_WORK) \
                   FLOW_HOME=$(FLOW_HOME) \
                   OPENROAD_EXE=$(PNR_EXE) \
                   NUM_CORES=$(COLUMN_THREADS) \
                   TILE_LEF=$(abspath $(TILE_LEF)) \
                   TILE_LIB_SLOW=$(abspath $(call tile_lib,slow)) \
                   TILE_LIB_FAST=$(abspath $(call tile_lib,fast)) \
                   TILE_GDS="$(TILE_GDS)" \
                   $(foreach corner,slow fast,TILE_INSERTION_$(corner)=$(abspath $(TILE_COPY)/icu_tile_$(corner).insertion)) \
                   SYNTH_NETLIST_FILES=$(abspath $(COLUMN_NETLIST)) \
                   DONT_USE_CELLS="$(PNR_DONT_USE)" \
                   PRE_GLOBAL_ROUTE_TCL=$(abspath tools/column_route.tcl) \
                   ECO_OPTIONS_TCL=$(abspath tools/column_eco.tcl) \
                   DIE_AREA="$(column_die)" CORE_AREA="$(column_die)" \
                   -o $(COLUMN_RESULTS)/1_2_yosys.v -o $(COLUMN_RESULTS)/1_2_yosys.sdc

COLUMN_VIEW_FILES       := $(TILE_LEF) $(call tile_lib,slow) $(call tile_lib,fast)
COLUMN_SYNTH_INPUTS     := $(COLUMN_NETLIST) $(COLUMN_SDC) $(FLOW_GRADE_FILE) $(COLUMN_VIEW_FILES)
COLUMN_FLOORPLAN_INPUTS := flow/column/config.mk flow/column/outline.tcl flow/column/floorplan.tcl \
                           flow/common/scan_swap.tcl flow/common/dont_use.tcl
COLUMN_TAPCELL_INPUTS   := flow/column/tapcell.tcl
COLUMN_PDN_INPUTS       := flow/column/pdn.tcl flow/column/pins.tcl
COLUMN_PLACE_INPUTS     := flow/column/channels.tcl flow/column/legal.tcl
COLUMN_GLOBAL_INPUTS    := flow/column/global_place.tcl flow/column/strips.tcl flow/column/scan_stitch.tcl \
                           flow/column/legal.tcl
COLUMN_REPAIR_INPUTS    := flow/column/place_report.tcl
COLUMN_CTS_INPUTS       := flow/column/route.mk flow/column/clock_cells.tcl flow/column/clock_spine.tcl \
                           flow/column/clock_balance.tcl flow/column/cts_repair.tcl flow/column/legal.tcl \
                           flow/common/wire_rc.tcl
COLUMN_GRT_INPUTS       := tools/column_route.tcl

# The tile's insertion delay at each corner, which its routed views give
TILE_INSERTION          := $(if $(filter $(TILE_HANDOFF),$(TILE_SOURCE)), \
                             $(foreach corner,slow fast,$(TILE_COPY)/icu_tile_$(corner).insertion))
COLUMN_CTS_INPUTS       += $(TILE_INSERTION)

COLUMN_ECO_INPUTS       := flow/column/eco.tcl flow/common/hold_trim.tcl tools/column_eco.tcl

# The flow tracks neither the netlist beside it nor the hooks. Each stage
# keeps a digest of such inputs, and a stage whose inputs read differently
# loses its database, so that the flow restarts there.
column_restart = sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); stamp=$(COLUMN_RESULTS)/$(1).stamp; \
                 if [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
                   rm -f $(COLUMN_RESULTS)/$(1).odb; echo $$sum > $$stamp; \
                 fi

column_prepare = mkdir -p $(COLUMN_RESULTS); \
	$(call column_restart,1_synth,$(COLUMN_SYNTH_INPUTS)); \
	$(call column_restart,2_1_floorplan,$(COLUMN_FLOORPLAN_INPUTS)); \
	$(call column_restart,2_3_floorplan_tapcell,$(COLUMN_TAPCELL_INPUTS)); \
	$(call column_restart,2_4_floorplan_pdn,$(COLUMN_PDN_INPUTS)); \
	$(call column_restart,3_1_place_gp_skip_io,$(COLUMN_PLACE_INPUTS)); \
	$(call column_restart,3_3_place_gp,$(COLUMN_GLOBAL_INPUTS)); \
	$(call column_restart,3_6_place_repair_timing,$(COLUMN_REPAIR_INPUTS)); \
	$(call column_restart,4_1_cts,$(COLUMN_CTS_INPUTS)); \
	$(call column_restart,5_1_grt,$(COLUMN_GRT_INPUTS)); \
	$(call column_restart,5_3_fillcell,$(COLUMN_ECO_INPUTS)); \
	cmp -s $(COLUMN_NETLIST) $(COLUMN_RESULTS)/1_2_yosys.v || cp $(COLUMN_NETLIST) $(COLUMN_RESULTS)/1_2_yosys.v; \
	cmp -s $(COLUMN_SDC) $(COLUMN_RESULTS)/1_2_yosys.sdc || cp $(COLUMN_SDC) $(COLUMN_RESULTS)/1_2_yosys.sdc

COLUMN_ALL_INPUTS := $(COLUMN_SYNTH_INPUTS) $(COLUMN_FLOORPLAN_INPUTS) $(COLUMN_TAPCELL_INPUTS) \
                     $(COLUMN_PDN_INPUTS) $(COLUMN_PLACE_INPUTS) $(COLUMN_GLOBAL_INPUTS) \
                     $(COLUMN_REPAIR_INPUTS) $(COLUMN_CTS_INPUTS) $(COLUMN_GRT_INPUTS) $(COLUMN_ECO_INPUTS)

$(COLUMN_FLOORPLAN): $(COLUMN_ALL_INPUTS)
	$(column_prepare)
	$(COLUMN_ORFS) floorplan

$(COLUMN_PLACED_DB): $(COLUMN_FLOORPLAN) $(COLUMN_ALL_INPUTS)
	$(column_prepare)
	$(COLUMN_ORFS) place_repair_timing

$(COLUMN_CTS_DB): $(COLUMN_PLACED_DB) $(COLUMN_ALL_INPUTS)
	$(column_prepare)
	$(COLUMN_ORFS) 4_1_cts

# Global and detailed routing, then the repair of every mode and the fill
$(COLUMN_ROUTED_DB): $(COLUMN_CTS_DB) $(COLUMN_ALL_INPUTS)
	$(column_prepare)
	$(COLUMN_ORFS) 5_3_fillcell

$(COLUMN_FINAL_DB): $(COLUMN_ROUTED_DB) $(if $(TILE_GDS),$(TILE_COPY)/icu_tile.gds)
	$(column_prepare)
	$(COLUMN_ORFS) finish

$(COLUMN_PLACED_DEF): $(COLUMN_PLACED_DB)
	DB=$(COLUMN_PLACED_DB) DEF=$@ $(PNR_EXE) -exit -no_init -threads $(COLUMN_THREADS) flow/common/write_def.tcl \
	    > $(COLUMN_BUILD)/write_def.log 2>&1 || { cat $(COLUMN_BUILD)/write_def.log; exit 1; }

# The picture is drawn by OpenROAD from the DEF, since the placer draws none.
$(COLUMN_PICTURE): $(COLUMN_PLACED_DEF) flow/column/picture.tcl
	DEF=$(COLUMN_PLACED_DEF) TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE=$@ IMAGE_RESOLUTION=0.1 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(COLUMN_THREADS) flow/column/picture.tcl \
	    > $(COLUMN_BUILD)/picture.log 2>&1 || { tail -20 $(COLUMN_BUILD)/picture.log; exit 1; }

.PHONY: column-floorplan column-place column-cts column-route
column-floorplan: $(COLUMN_FLOORPLAN)
column-place: $(COLUMN_PLACED_DEF) $(COLUMN_PICTURE)
column-cts: $(COLUMN_CTS_DB)
column-route: $(COLUMN_ROUTED_DB)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The final DEF and the layout merged with the tile's, under the names that
# sign-off reads
COLUMN_DEF       := $(COLUMN_BUILD)/icu_column.def
COLUMN_GDS       := $(COLUMN_BUILD)/icu_column.gds
COLUMN_IMAGE     := doc/images/column.png

# Written from the final database, since the stock final DEF leaves out the
# M7 routing blockages over the keep-outs.
$(COLUMN_DEF): $(COLUMN_FINAL_DB) flow/common/write_def.tcl
	DB=$(COLUMN_FINAL_DB) DEF=$@ $(PNR_EXE) -exit -no_init flow/common/write_def.tcl \
	    > $(COLUMN_BUILD)/def.log 2>&1 || { cat $(COLUMN_BUILD)/def.log; exit 1; }

$(COLUMN_GDS): $(COLUMN_FINAL_DB) $(if $(TILE_GDS),$(TILE_COPY)/icu_tile.gds)
	$(COLUMN_ORFS) gds
	cp $(COLUMN_RESULTS)/6_final.gds $@

$(COLUMN_IMAGE): $(COLUMN_DEF) flow/column/picture.tcl
	mkdir -p $(dir $@)
	DEF=$(COLUMN_DEF) TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE=$@ IMAGE_RESOLUTION=0.5 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(COLUMN_THREADS) flow/column/picture.tcl \
	    > $(COLUMN_BUILD)/image.log 2>&1 || { tail -20 $(COLUMN_BUILD)/image.log; exit 1; }

.PHONY: column-gds column-image
column-gds: $(COLUMN_DEF) $(COLUMN_GDS)
column-image: $(COLUMN_IMAGE)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

COLUMN_VIEWS     := $(COLUMN_BUILD)/views
COLUMN_VIEW_SDC  := $(COLUMN_VIEWS)/icu_column_view.sdc
COLUMN_MODES     := func shift capture
COLUMN_SDC_MODES := $(COLUMN_MODES) func_1g2
COLUMN_CORNERS   := slow typical fast

# Liberty views come from an SDC without set_driving_cell, each in a session
# with one corner loaded.
$(COLUMN_VIEW_SDC): $(COLUMN_SDC)
	mkdir -p $(COLUMN_VIEWS)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } \
	     skip { if ($$0 !~ /\\$$/) skip = 0; next } { print }' $< > $@

view_environment = VIEW_DIR=$(COLUMN_VIEWS) FINAL_DB=$(COLUMN_FINAL_DB) \
                   TILE_LIB="$(call tile_lib,$(1))" VIEW_LIBS="$(VIEW_LIBS_$(1))" \
                   RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
                   PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# The tile's views of every corner must be copied first; a new tile changes
# the final database as well, which remakes these views.
#
# The model is written with nominal delay arcs and with check arcs that
# carry the column's OCV. Its delay arcs then take the derates of the same
# SDC, late and early, so that the chip times the column's instance without
# derates. A model left without them is deleted, since its date would pass
# it as done.
view_derate = $$(awk '$$1 == "set_timing_derate" && $$2 == "-$(1)" { print $$NF }' $(COLUMN_VIEW_SDC) | sort -u)

$(COLUMN_VIEWS)/icu_column_%.lib: $(COLUMN_FINAL_DB) $(COLUMN_VIEW_SDC) tools/column_views.tcl scripts/derate_liberty.tcl \
    | $(foreach corner,$(COLUMN_CORNERS),$(call tile_lib,$(corner)))
	$(call view_environment,$*) VIEW_CORNER=$* VIEW_SDC=$(COLUMN_VIEW_SDC) ICU_MODE=func \
	$(COLUMN_PIN) $(PNR_EXE) -exit -no_init -threads $(COLUMN_THREADS) tools/column_views.tcl \
	    > $(COLUMN_VIEWS)/$*.log 2>&1 || { tail -20 $(COLUMN_VIEWS)/$*.log; rm -f $@; exit 1; }
	tclsh scripts/derate_liberty.tcl $(call view_derate,late) $(call view_derate,early) $@ $@ \
	    > $(COLUMN_VIEWS)/derate_$*.log 2>&1 || { cat $(COLUMN_VIEWS)/derate_$*.log; rm -f $@; exit 1; }
	tail -1 $(COLUMN_VIEWS)/derate_$*.log

# Parasitics come with each corner's view, netlist and abstract with the
# slow one. The abstract gets the windows at its pins that the tile's got.
# The empty recipes make make look at these files' dates again once the slow
# view is written, so that a new abstract remakes the windowed one.
$(COLUMN_VIEWS)/icu_column.v $(COLUMN_VIEWS)/icu_column_blocked.lef: $(COLUMN_VIEWS)/icu_column_slow.lib ;

$(COLUMN_VIEWS)/icu_column.lef: $(COLUMN_VIEWS)/icu_column_blocked.lef flow/column/pin_windows.tcl
	tclsh flow/column/pin_windows.tcl icu_column $(TECH_LEF) $< $@
$(COLUMN_VIEWS)/icu_column_%.spef: $(COLUMN_VIEWS)/icu_column_%.lib ;

$(COLUMN_VIEWS)/icu_column_%.sdc: $(COLUMN_FINAL_DB) $(COLUMN_SDC) tools/column_views.tcl
	$(call view_environment,slow) VIEW_MODE=$* ICU_MODE=$(firstword $(subst _, ,$*)) \
	ICU_GRADE=$(if $(filter %_1g2,$*),1g2,1g0) VIEW_SDC=$(COLUMN_SDC) \
	$(COLUMN_PIN) $(PNR_EXE) -exit -no_init -threads $(COLUMN_THREADS) tools/column_views.tcl \
	    > $(COLUMN_VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(COLUMN_VIEWS)/sdc_$*.log; exit 1; }

$(COLUMN_VIEWS)/icu_column.chains: $(COLUMN_FINAL_DB) flow/column/scan_chains.tcl $(TILE_CHAINS)
	DB=$(COLUMN_FINAL_DB) TILE_CHAINS=$(TILE_CHAINS) CHAINS_FILE=$@ \
	$(PNR_EXE) -exit -no_init flow/column/scan_chains.tcl > $(COLUMN_VIEWS)/chains.log 2>&1 \
	    || { tail -20 $(COLUMN_VIEWS)/chains.log; exit 1; }
	tail -1 $(COLUMN_VIEWS)/chains.log

$(COLUMN_VIEWS)/icu_column.gds: $(COLUMN_GDS)
	mkdir -p $(COLUMN_VIEWS)
	cp $< $@

COLUMN_HANDOFF := $(addprefix $(COLUMN_VIEWS)/,icu_column.gds icu_column.lef icu_column.v icu_column.def \
                    icu_column.chains $(foreach corner,$(COLUMN_CORNERS),icu_column_$(corner).lib icu_column_$(corner).spef) \
                    $(foreach mode,$(COLUMN_SDC_MODES),icu_column_$(mode).sdc))

$(COLUMN_VIEWS)/icu_column.def: $(COLUMN_DEF)
	mkdir -p $(COLUMN_VIEWS)
	cp $< $@

$(COLUMN_VIEWS)/README: $(COLUMN_HANDOFF)
	{ echo "Hand-off views of the ICU column (icu_column), from the final database."; echo; \
	  echo "icu_column.gds              layout, merged with the tile's"; \
	  echo "icu_column.lef              abstract, supply pins on the M9 bump pads"; \
	  echo "icu_column.v                final netlist, scan inserted, without fill and taps"; \
	  echo "icu_column.def              final database as DEF"; \
	  echo "icu_column.chains           scan segments of every chain in shift order, one a line"; \
	  for corner in $(COLUMN_CORNERS); do \
	    printf "%-27s %s\n" icu_column_$$corner.lib "timing model, $$corner corner, written with that corner alone"; \
	    printf "%-27s %s\n" icu_column_$$corner.spef "parasitics, $$corner corner"; \
	  done; \
	  for mode in $(COLUMN_MODES); do printf "%-27s %s\n" icu_column_$$mode.sdc "constraints of mode $$mode, 1.0 GHz"; done; \
	  printf "%-27s %s\n" icu_column_func_1g2.sdc "constraints of mode func, 1.2 GHz grade"; \
	  echo; echo "Tile views used: $(TILE_SOURCE)"; } > $@

.PHONY: column-views
column-views: $(COLUMN_HANDOFF) $(COLUMN_VIEWS)/README

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: column-signoff column-signoff-shift
column-signoff: $(COLUMN_DEF) $(COLUMN_GDS)
	signoff run signoff/column.toml

column-signoff-shift: $(COLUMN_DEF) $(COLUMN_GDS)
	signoff run signoff/column.toml -D variant=shift
