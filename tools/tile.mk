# ============================================================================
# tile.mk : tool commands of the tile flow
# ============================================================================

THREADS      ?= 6
FLOW_HOME    ?= /opt/orfs/flow
ASAP7_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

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

$(TILE_NETLIST): $(TILE_RTL) constraints/tile.sdc tools/synth.tcl tools/tile.mk
	mkdir -p $(TILE_SYNTH_DIR)
	SYNTH_TOP=icu_tile SYNTH_OUT=$(TILE_SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=constraints/tile.sdc ICU_MODE=flow \
	gatesyn --run-record $(TILE_SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(TILE_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(TILE_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|SDC-0" $(TILE_SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PNR_EXE        := /usr/local/bin/laypnr
TILE_WORK      := $(abspath $(BUILD))/flow_tile/orfs
TILE_RESULTS   := $(TILE_WORK)/results/asap7/icu_tile/base
TILE_PLACED_DB := $(TILE_RESULTS)/3_6_place_repair_timing.odb
TILE_PLACED_DEF:= $(BUILD)/flow_tile/icu_tile_placed.def

# The platform sets DONT_USE_CELLS itself, so it is given on the command line
# with the scan flops and clock gates freed for repair to size.
PNR_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* \
                  DFFASRHQN* DFFLQN* DHL* DLL*

# -o keeps the flow from redoing synthesis over the netlist placed beside it
TILE_ORFS       = ICU_MODE=flow $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
                  WORK_HOME=$(TILE_WORK) \
                  FLOW_HOME=$(FLOW_HOME) \
                  OPENROAD_EXE=$(PNR_EXE) \
                  NUM_CORES=$(THREADS) \
                  SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
                  DONT_USE_CELLS="$(PNR_DONT_USE)" \
                  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# The flow tracks its own scripts but neither the netlist beside it nor the
# hooks, so a stage whose such inputs are newer than its database is removed
# first, and the flow restarts there.
SYNTH_INPUTS     := $(TILE_NETLIST) constraints/tile.sdc
FLOORPLAN_INPUTS := flow/tile/config.mk flow/tile/floorplan.tcl flow/common/scan_swap.tcl flow/common/dont_use.tcl
PINS_INPUTS      := flow/tile/pins.tcl
REPAIR_INPUTS    := flow/common/place_report.tcl

restart = for input in $(2); do \
            if [ $$input -nt $(TILE_RESULTS)/$(1).odb ]; then rm -f $(TILE_RESULTS)/$(1).odb; fi; \
          done

$(TILE_PLACED_DB): $(SYNTH_INPUTS) $(FLOORPLAN_INPUTS) $(PINS_INPUTS) $(REPAIR_INPUTS) \
                   flow/tile/pdn.tcl flow/common/tapcell.tcl
	mkdir -p $(TILE_RESULTS)
	$(call restart,1_synth,$(SYNTH_INPUTS))
	$(call restart,2_1_floorplan,$(FLOORPLAN_INPUTS))
	$(call restart,2_4_floorplan_pdn,$(PINS_INPUTS))
	$(call restart,3_6_place_repair_timing,$(REPAIR_INPUTS))
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) place_repair_timing

$(TILE_PLACED_DEF): $(TILE_PLACED_DB)
	DB=$(TILE_PLACED_DB) DEF=$@ $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl \
	    > $(BUILD)/flow_tile/write_def.log 2>&1 || { cat $(BUILD)/flow_tile/write_def.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
TILE_EQUIV     := $(BUILD)/flow_tile/equiv
TILE_EQUIV_JOB := $(TILE_EQUIV)/job.yaml

$(TILE_EQUIV)/ref/ref.v: $(TILE_RTL)
	mkdir -p $(TILE_EQUIV)/ref
	gatesyn ref --top icu_tile $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --findings $(TILE_EQUIV)/ref/findings.txt -o $@ $(TILE_RTL) > $(TILE_EQUIV)/ref/ref.log 2>&1 \
	    || { cat $(TILE_EQUIV)/ref/ref.log; exit 1; }

$(TILE_EQUIV)/net/net.v: $(TILE_PLACED_DB) flow/common/equiv_netlist.tcl
	mkdir -p $(TILE_EQUIV)/net
	DB=$(TILE_PLACED_DB) NETLIST=$(abspath $@) $(PNR_EXE) -exit -no_init flow/common/equiv_netlist.tcl \
	    > $(TILE_EQUIV)/net/net.log 2>&1 || { cat $(TILE_EQUIV)/net/net.log; exit 1; }

# Registers are matched by function (registers: free), since the paired mode
# leaves the placed flip-flops unpaired with the reference's registers.
# scan_en_in and test_mode_in are held at their func values.
$(TILE_EQUIV_JOB): tools/tile.mk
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
