# ============================================================================
# sim.mk : testbench and four-state reset check recipes
# ============================================================================

BUILD         ?= build
BENCH_BUILD   := $(BUILD)/bench
BENCH_THREADS ?= 4

BENCH_RTL     := rtl/icu_pkg.sv rtl/icu_sync_cell.sv rtl/icu_reset_sync.sv \
                 rtl/icu_clock_gate.sv rtl/icu_clock_mux.sv rtl/icu_cdc_handshake.sv \
                 rtl/icu_intake.sv rtl/icu_queue.sv rtl/icu_channel_issue.sv \
                 rtl/icu_sync_release.sv rtl/icu_apb_regs.sv rtl/icu_base.sv \
                 rtl/icu_slice.sv rtl/icu_tile.sv rtl/icu_column.sv
BENCH_FILES   := model/icu_model.sv tb/icu_bench_pkg.sv tb/icu_tb.sv
BENCH_RUNS    := workload nop sync credit reset_skew core_reset reset_sweep apb_reset inject apb shift random
BENCH_PERIOD  := 1

# Kit cells that the RTL instantiates, from the platform's behavioural models
KIT_VERILOG   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS    := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v \
                 $(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v \
                 $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# ----------------------------------------------------------------------------
# Testbench in Verilator, as sign-off builds it
# ----------------------------------------------------------------------------

BENCH_PROGRAM := $(BENCH_BUILD)/obj/bench

# The bench's processes are long, so the C++ is built at -O1 as sign-off does.
$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --cc --exe --main --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
	  --x-initial unique --x-assign unique \
	  --top-module icu_tb --Mdir $(BENCH_BUILD)/obj -o bench \
	  $(BENCH_RTL) $(addprefix -v ,$(KIT_MODELS)) $(BENCH_FILES) \
	  > $(BENCH_BUILD)/build.log 2>&1
	$(MAKE) -s -C $(BENCH_BUILD)/obj -f Vicu_tb.mk -j $(BENCH_THREADS) \
	  OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(BENCH_BUILD)/build.log 2>&1

.PHONY: bench
bench: $(BENCH_PROGRAM)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  $(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/run.$$run.log 2>&1; \
	  verdict=$$(grep -h "^BENCH" $(BENCH_BUILD)/run.$$run.log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_BUILD)/run.$$run.log); \
	  printf '%-12s %-40s %s s\n' $$run "$${verdict:-no verdict}" "$$seconds"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Tile testbench, which drives one tile directly
# ----------------------------------------------------------------------------

TILE_BENCH_RTL   := rtl/icu_pkg.sv rtl/icu_slice.sv rtl/icu_tile.sv
TILE_BENCH_FILES := model/icu_model.sv tb/icu_tile_tb.sv
TILE_BENCH_SEEDS := 1 2
TILE_PROGRAM     := $(BENCH_BUILD)/tile_obj/bench

$(TILE_PROGRAM): $(TILE_BENCH_RTL) $(TILE_BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --cc --exe --main --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module icu_tile_tb --Mdir $(BENCH_BUILD)/tile_obj -o bench \
	  $(TILE_BENCH_RTL) $(TILE_BENCH_FILES) > $(BENCH_BUILD)/tile_build.log 2>&1
	$(MAKE) -s -C $(BENCH_BUILD)/tile_obj -f Vicu_tile_tb.mk -j $(BENCH_THREADS) \
	  OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(BENCH_BUILD)/tile_build.log 2>&1

.PHONY: bench-tile
bench-tile: $(TILE_PROGRAM)
	@status=0; \
	for seed in $(TILE_BENCH_SEEDS); do \
	  $(TILE_PROGRAM) +seed=$$seed +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/tile.seed$$seed.log 2>&1; \
	  verdict=$$(grep -h "^BENCH" $(BENCH_BUILD)/tile.seed$$seed.log | tail -1); \
	  printf 'tile seed %-3s %s\n' $$seed "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Testbench in the four-state simulator
# ----------------------------------------------------------------------------

POPPY_RUNS ?= $(BENCH_RUNS)

$(BENCH_BUILD)/bench.f: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_RTL) $(addprefix -v ,$(KIT_MODELS)) $(BENCH_FILES) > $@

$(BENCH_BUILD)/tile_bench.f: $(TILE_BENCH_RTL) $(TILE_BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(TILE_BENCH_RTL) $(TILE_BENCH_FILES) > $@

.PHONY: bench-poppy
bench-poppy: $(BENCH_BUILD)/bench.f $(BENCH_BUILD)/tile_bench.f
	@status=0; \
	for run in $(POPPY_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  poppy sim -f $(BENCH_BUILD)/bench.f -nospecify --top icu_tb --seed 1 $$args +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/poppy.$$run.log 2>&1 || status=1; \
	  verdict=$$(grep -h "^BENCH" $(BENCH_BUILD)/poppy.$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	for seed in $(TILE_BENCH_SEEDS); do \
	  poppy sim -f $(BENCH_BUILD)/tile_bench.f --top icu_tile_tb --seed $$seed +seed=$$seed +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/poppy.tile.seed$$seed.log 2>&1 || status=1; \
	  verdict=$$(grep -h "^BENCH" $(BENCH_BUILD)/poppy.tile.seed$$seed.log | tail -1); \
	  printf 'tile seed %-3s %s\n' $$seed "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_FILES := tb/icu_xcheck_tb.sv

$(BENCH_BUILD)/xcheck.f: $(BENCH_RTL) $(XCHECK_FILES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_RTL) $(addprefix -v ,$(KIT_MODELS)) $(XCHECK_FILES) > $@

.PHONY: xcheck
xcheck: $(BENCH_BUILD)/xcheck.f
	poppy sim -f $(BENCH_BUILD)/xcheck.f -nospecify --top icu_xcheck_tb --seed 1 \
	  > $(BENCH_BUILD)/xcheck.log 2>&1; \
	status=$$?; tail -3 $(BENCH_BUILD)/xcheck.log; \
	grep -q "^XCHECK PASS" $(BENCH_BUILD)/xcheck.log && [ $$status -eq 0 ]

# With the reset skipped, the check must see unknown outputs and fail.
.PHONY: xcheck-selftest
xcheck-selftest: $(BENCH_BUILD)/xcheck.f
	poppy sim -f $(BENCH_BUILD)/xcheck.f -nospecify --top icu_xcheck_tb --seed 1 +skip_reset \
	  > $(BENCH_BUILD)/xcheck_selftest.log 2>&1; \
	status=$$?; tail -3 $(BENCH_BUILD)/xcheck_selftest.log; \
	if [ $$status -ne 0 ] && grep -q "^XCHECK FAIL" $(BENCH_BUILD)/xcheck_selftest.log; then \
	  echo "xcheck-selftest: the check failed as it must without a reset"; \
	else \
	  echo "xcheck-selftest: the check passed without a reset"; exit 1; \
	fi
