# ============================================================================
# tile.mk : tool commands of the tile flow
# ============================================================================

THREADS      ?= 6
FLOW_HOME    ?= /opt/orfs/flow
ASAP7_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PNR_EXE      := /usr/local/bin/laypnr

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Every stage keeps a checksum of what decides it beside its result: its
# input files, its own section of the tile settings and any make values it
# passes on. The stamp is rewritten only when that content changes, so a
# stage reruns on a changed input and never on a newer date alone.
.PHONY: tile-always
tile-always:

TILE_CONFIG  := flow/tile/config.mk

# Lines of the settings sections whose ruled titles begin with these words
config_sections = awk -v titles='$(1)' 'BEGIN { split(titles, wanted, " ") } \
                    /^\# =+$$/ { ruler = NR; next } \
                    NR == ruler + 1 && /^\# / { split(substr($$0, 3), words, " "); current = words[1]; next } \
                    { for (i in wanted) if (wanted[i] == current) print }' $(TILE_CONFIG)

# $(1) stamp, $(2) files, $(3) settings sections, $(4) make values
write_stamp = mkdir -p $(dir $(1)); \
              { sha256sum $(2) | cut -c1-64; $(if $(3),$(call config_sections,$(3));) echo '$(4)'; } \
                  | sha256sum > $(1).new; \
              if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# SS libraries of every threshold flavour, RVT first for the time unit
VT_TAGS      := R L SL
VT_NAMES     := RVT LVT SLVT
SLOW_LIBS    := $(foreach vt,$(VT_NAMES), \
                  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The platform's own bars, the scan flops and clock gates (kept for the swap
# and the RTL's wrappers) and DFFHQx4, which has no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                  DFFASRHQN* DFFLQN* DHL* DLL*

TILE_SYNTH_DIR := $(BUILD)/flow_tile/synth
TILE_NETLIST   := $(TILE_SYNTH_DIR)/icu_tile.v

$(TILE_SYNTH_DIR)/inputs.sum: tile-always
	@$(call write_stamp,$@,$(TILE_RTL) constraints/tile.sdc tools/synth.tcl,,$(SLOW_LIBS) $(SYNTH_DONT_USE) $(FLOW_GRADE))

$(TILE_NETLIST): $(TILE_SYNTH_DIR)/inputs.sum
	mkdir -p $(TILE_SYNTH_DIR)
	SYNTH_TOP=icu_tile SYNTH_OUT=$(TILE_SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=constraints/tile.sdc ICU_MODE=flow ICU_GRADE=$(FLOW_GRADE) \
	gatesyn --run-record $(TILE_SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(TILE_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(TILE_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|SDC-0" $(TILE_SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

TILE_WORK      := $(abspath $(BUILD))/flow_tile/orfs
TILE_RESULTS   := $(TILE_WORK)/results/asap7/icu_tile/base
TILE_ECO       := $(TILE_WORK)/results/asap7/icu_tile/eco
TILE_REPORTS   := $(TILE_WORK)/reports/asap7/icu_tile

# The platform sets DONT_USE_CELLS itself, so it is given on the command line
# with the scan flops and clock gates freed for repair to size.
PNR_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* \
                  DFFASRHQN* DFFLQN* DHL* DLL*

# The stages are called by their do- targets, which check no dates, so that
# the stamps alone decide what runs.
TILE_ORFS       = ICU_MODE=flow ICU_GRADE=$(FLOW_GRADE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
                  WORK_HOME=$(TILE_WORK) \
                  FLOW_HOME=$(FLOW_HOME) \
                  OPENROAD_EXE=$(PNR_EXE) \
                  NUM_CORES=$(THREADS) \
                  SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
                  DONT_USE_CELLS="$(PNR_DONT_USE)"

# $(1) result, $(2) input files, $(3) settings sections, $(4) recipe
define tile_stage
$(1).sum: tile-always $(2)
	@$$(call write_stamp,$$@,$(2),$(3),$(PNR_DONT_USE) $(THREADS) $(FLOW_GRADE))
$(1).odb: $(1).sum
	$(4)
endef

TILE_SYNTH_DB   := $(TILE_RESULTS)/1_synth
TILE_FLOORPLAN  := $(TILE_RESULTS)/2_floorplan
TILE_PLACE      := $(TILE_RESULTS)/3_place
TILE_CTS        := $(TILE_RESULTS)/4_cts
TILE_GRT        := $(TILE_RESULTS)/5_1_grt
TILE_ROUTE      := $(TILE_RESULTS)/5_route
TILE_ROUTE_ECO  := $(TILE_ECO)/5_route
TILE_FINAL      := $(TILE_ECO)/6_final

# Each stage writes its SDC beside its database
$(TILE_SYNTH_DB).sdc: $(TILE_SYNTH_DB).odb ;
$(TILE_FLOORPLAN).sdc: $(TILE_FLOORPLAN).odb ;
$(TILE_PLACE).sdc: $(TILE_PLACE).odb ;
$(TILE_CTS).sdc: $(TILE_CTS).odb ;
$(TILE_GRT).sdc: $(TILE_GRT).odb ;
$(TILE_ROUTE).sdc: $(TILE_ROUTE).odb ;

$(eval $(call tile_stage,$(TILE_SYNTH_DB),$(TILE_NETLIST) constraints/tile.sdc,config.mk Libraries,\
	mkdir -p $(TILE_RESULTS) && \
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v && \
	cp constraints/tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc && \
	$(TILE_ORFS) do-1_synth))

$(eval $(call tile_stage,$(TILE_FLOORPLAN),$(TILE_SYNTH_DB).odb $(TILE_RESULTS)/1_synth.sdc \
	flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl flow/common/scan_swap.tcl \
	flow/common/dont_use.tcl flow/common/tapcell.tcl,Floorplan,\
	$(TILE_ORFS) do-floorplan))

# The stock copy to 3_place takes the placement before repair, so the
# repaired one is copied over it.
$(eval $(call tile_stage,$(TILE_PLACE),$(TILE_FLOORPLAN).odb $(TILE_FLOORPLAN).sdc \
	flow/tile/scan_stitch.tcl flow/common/place_report.tcl flow/common/dont_use.tcl,Placement,\
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing && \
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_PLACE).odb))

$(eval $(call tile_stage,$(TILE_CTS),$(TILE_PLACE).odb $(TILE_PLACE).sdc constraints/tile.sdc \
	flow/common/wire_rc.tcl flow/common/cts_repair.tcl flow/common/place_report.tcl,Clock,\
	$(TILE_ORFS) do-4_1_cts do-4_cts))

$(eval $(call tile_stage,$(TILE_GRT),$(TILE_CTS).odb $(TILE_CTS).sdc,,\
	$(TILE_ORFS) do-5_1_grt))

$(eval $(call tile_stage,$(TILE_ROUTE),$(TILE_GRT).odb $(TILE_GRT).sdc,Detailed,\
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# The ECO works on the routed database of the base flow and writes its result
# under the same name in a flow variant of its own, which the final report and
# the GDS merge then take up.
$(eval $(call tile_stage,$(TILE_ROUTE_ECO),$(TILE_ROUTE).odb $(TILE_ROUTE).sdc constraints/tile.sdc \
	flow/tile/eco.tcl flow/common/hold_trim.tcl,Detailed,\
	$(TILE_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/tile/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_START=../base/5_route.odb ECO_START_SDC=../base/5_route.sdc run))

$(eval $(call tile_stage,$(TILE_FINAL),$(TILE_ROUTE_ECO).odb,,\
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

TILE_FINAL_GDS := $(TILE_ECO)/6_final.gds

$(TILE_FINAL_GDS): $(TILE_FINAL).odb
	$(TILE_ORFS) FLOW_VARIANT=eco do-gds

# Names that other includes and the top Makefile use
TILE_PLACED_DB  := $(TILE_PLACE).odb
TILE_ROUTED_DB  := $(TILE_ROUTE).odb
TILE_FINAL_DB   := $(TILE_FINAL).odb
TILE_PLACED_DEF := $(BUILD)/flow_tile/icu_tile_placed.def

$(TILE_PLACED_DEF): $(TILE_PLACED_DB)
	DB=$(TILE_PLACED_DB) DEF=$@ $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl \
	    > $(BUILD)/flow_tile/write_def.log 2>&1 || { cat $(BUILD)/flow_tile/write_def.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

TILE_VIEWS_DIR := $(BUILD)/flow_tile/views
TILE_DEF       := $(TILE_VIEWS_DIR)/icu_tile.def
TILE_CHAIN_DEFS    := $(TILE_VIEWS_DIR)/icu_tile.chains

corner_libs     = $(foreach vt,$(VT_NAMES), \
                    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TILE_CORNER_slow    := SS
TILE_CORNER_typical := TT
TILE_CORNER_fast    := FF

TILE_VIEW_CORNERS := slow typical fast
TILE_VIEW_MODES   := func shift capture
TILE_SDC_MODES    := $(TILE_VIEW_MODES) func_1g2

TILE_VIEW_STAMP   := $(TILE_VIEWS_DIR)/inputs.sum

$(TILE_VIEW_STAMP): tile-always $(TILE_FINAL_DB) $(TILE_FINAL_GDS)
	@$(call write_stamp,$@,$(TILE_FINAL_DB) $(TILE_ECO)/6_final.v $(TILE_FINAL_GDS) constraints/tile.sdc \
	    flow/tile/views.tcl flow/common/scan_chains.tcl flow/common/write_def.tcl,,$(THREADS))

# The final database keeps the keep-out's routing blockage, which the stock
# final DEF leaves out.
$(TILE_DEF): $(TILE_VIEW_STAMP)
	mkdir -p $(TILE_VIEWS_DIR)
	DB=$(TILE_FINAL_DB) DEF=$@ $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl \
	    > $(TILE_VIEWS_DIR)/def.log 2>&1 || { cat $(TILE_VIEWS_DIR)/def.log; exit 1; }

$(TILE_VIEWS_DIR)/icu_tile.gds: $(TILE_VIEW_STAMP)
	mkdir -p $(TILE_VIEWS_DIR)
	cp $(TILE_FINAL_GDS) $@

$(TILE_VIEWS_DIR)/icu_tile.v: $(TILE_VIEW_STAMP)
	mkdir -p $(TILE_VIEWS_DIR)
	cp $(TILE_ECO)/6_final.v $@

$(TILE_CHAIN_DEFS): $(TILE_VIEW_STAMP)
	mkdir -p $(TILE_VIEWS_DIR)
	DB=$(TILE_FINAL_DB) CHAINS_FILE=$@ $(PNR_EXE) -exit -no_init flow/common/scan_chains.tcl \
	    > $(TILE_VIEWS_DIR)/chains.log 2>&1 || { cat $(TILE_VIEWS_DIR)/chains.log; exit 1; }
	grep "^scan_chains" $(TILE_VIEWS_DIR)/chains.log

# The views of one corner are written in a session with that corner alone, so
# that the fast model keeps its own clock-to-output times.
$(TILE_VIEWS_DIR)/icu_tile_%.lib: $(TILE_VIEW_STAMP)
	mkdir -p $(TILE_VIEWS_DIR)
	VIEW_CORNER=$* VIEW_DIR=$(TILE_VIEWS_DIR) VIEW_LIBS="$(call corner_libs,$(TILE_CORNER_$*))" \
	VIEW_MODES="$(TILE_VIEW_MODES)" VIEW_LEF=$(if $(filter slow,$*),1,0) \
	DB=$(TILE_FINAL_DB) FLOW_SDC=constraints/tile.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_EXE) -exit -no_init -threads $(THREADS) flow/tile/views.tcl \
	    > $(TILE_VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(TILE_VIEWS_DIR)/$*.log; exit 1; }

$(TILE_VIEWS_DIR)/icu_tile.lef: $(TILE_VIEWS_DIR)/icu_tile_slow.lib
$(TILE_VIEWS_DIR)/icu_tile_%.spef $(TILE_VIEWS_DIR)/icu_tile_%.insertion: $(TILE_VIEWS_DIR)/icu_tile_%.lib ;

# The constraints of each mode as the final database resolves them, with the
# port budgets counted from the slow corner's mean clock arrival; func_1g2 is
# func at the 1.2 GHz grade.
$(TILE_VIEWS_DIR)/icu_tile_%.sdc: $(TILE_VIEWS_DIR)/icu_tile_slow.lib
	VIEW_MODE=$* ICU_GRADE=$(if $(filter %_1g2,$*),1g2,1g0) VIEW_DIR=$(TILE_VIEWS_DIR) VIEW_LIBS="$(call corner_libs,SS)" \
	VIEW_SPEF=$(TILE_VIEWS_DIR)/icu_tile_slow.spef DB=$(TILE_FINAL_DB) FLOW_SDC=constraints/tile.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_EXE) -exit -no_init -threads $(THREADS) flow/tile/views.tcl \
	    > $(TILE_VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(TILE_VIEWS_DIR)/$*.log; exit 1; }

TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS_DIR)/,icu_tile.gds icu_tile.lef icu_tile.v icu_tile.def icu_tile.chains \
                     $(foreach corner,$(TILE_VIEW_CORNERS),icu_tile_$(corner).lib icu_tile_$(corner).spef) \
                     $(foreach mode,$(TILE_SDC_MODES),icu_tile_$(mode).sdc))

$(TILE_VIEWS_DIR)/README: tile-always $(TILE_VIEW_FILES)
	{ echo "Hand-off views of the superlane tile (icu_tile), from the final database."; \
	  echo ""; \
	  echo "icu_tile.gds              layout, cells merged"; \
	  echo "icu_tile.lef              abstract, pins on M3 to M6, supply pins on the M6 straps"; \
	  echo "icu_tile.v                final netlist, scan inserted, without fill and taps"; \
	  echo "icu_tile.def              final database as DEF, with the keep-out's blockages"; \
	  echo "icu_tile.chains           scan segments in shift order, one a line"; \
	  for corner in $(TILE_VIEW_CORNERS); do \
	    printf "%-25s %s\n" icu_tile_$$corner.lib "timing model, $$corner corner, written with that corner alone"; \
	    printf "%-25s %s\n" icu_tile_$$corner.spef "parasitics, $$corner corner"; \
	  done; \
	  for mode in $(TILE_VIEW_MODES); do \
	    printf "%-25s %s\n" icu_tile_$$mode.sdc "constraints of mode $$mode, 1.0 GHz"; \
	  done; \
	  printf "%-25s %s\n" icu_tile_func_1g2.sdc "constraints of mode func, 1.2 GHz grade"; \
	  echo ""; \
	  echo "Mean clock insertion delay of the registers from the clk pin, with routed parasitics and an"; \
	  echo "ideal edge at the pin (ps):"; \
	  for corner in $(TILE_VIEW_CORNERS); do \
	    printf "%-25s %s\n" $$corner "$$(cat $(TILE_VIEWS_DIR)/icu_tile_$$corner.insertion)"; \
	  done; } > $@

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
TILE_EQUIV     := $(BUILD)/flow_tile/equiv
TILE_EQUIV_JOB := $(TILE_EQUIV)/job.yaml

# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides leave them out.
$(TILE_EQUIV)/ref.sum: tile-always
	@$(call write_stamp,$@,$(TILE_RTL),,$(SLOW_LIBS) scan_up_out scan_down_out)

$(TILE_EQUIV)/ref/ref.v: $(TILE_EQUIV)/ref.sum
	mkdir -p $(TILE_EQUIV)/ref
	gatesyn ref --top icu_tile $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_up_out --remove-port scan_down_out \
	    --findings $(TILE_EQUIV)/ref/findings.txt -o $@ $(TILE_RTL) > $(TILE_EQUIV)/ref/ref.log 2>&1 \
	    || { cat $(TILE_EQUIV)/ref/ref.log; exit 1; }

$(TILE_EQUIV)/net.sum: tile-always $(TILE_PLACED_DB)
	@$(call write_stamp,$@,$(TILE_PLACED_DB) flow/common/equiv_netlist.tcl,,)

$(TILE_EQUIV)/net/net.v: $(TILE_EQUIV)/net.sum
	mkdir -p $(TILE_EQUIV)/net
	DB=$(TILE_PLACED_DB) NETLIST=$(abspath $@) $(PNR_EXE) -exit -no_init flow/common/equiv_netlist.tcl \
	    > $(TILE_EQUIV)/net/net.log 2>&1 || { cat $(TILE_EQUIV)/net/net.log; exit 1; }

# Registers are matched by function (registers: free), since the paired mode
# leaves the placed flip-flops unpaired with the reference's registers.
# scan_en_in and test_mode_in are held at their func values.
$(TILE_EQUIV_JOB): $(TILE_EQUIV)/ref.sum
	mkdir -p $(TILE_EQUIV)
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'icu_tile'"; \
	  echo "verilog_design2_top: 'icu_tile'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "registers: free"; \
	  echo "mode: settled"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en_in: 0, test_mode_in: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $@

space := $(subst ,, )
comma := ,

.PHONY: tile-equiv-run
tile-equiv-run: $(TILE_EQUIV)/ref/ref.v $(TILE_EQUIV)/net/net.v $(TILE_EQUIV_JOB)
	cd "$$(realpath $(TILE_EQUIV))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log; exit $$status
