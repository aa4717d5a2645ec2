# ============================================================================
# handoff.mk : hand-off views of the tile and the column
# ============================================================================

HANDOFF          := $(BUILD)/handoff
HANDOFF_TILE     := $(HANDOFF)/tile
HANDOFF_COLUMN   := $(HANDOFF)/column
HANDOFF_LOGS     := $(HANDOFF)/logs
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# Shift clocks of the chain definitions
# ----------------------------------------------------------------------------

# Both chain writers read each segment's shift clock from timing in shift
# mode, so their rules get the slow libraries and the constraints here.
# The variables are private, so that the stages behind a chain file never
# see them.
$(TILE_CHAIN_DEFS): private export CHAINS_LIBS = $(call corner_libs,SS)
$(TILE_CHAIN_DEFS): private export CHAINS_SDC  = constraints/tile.sdc

COLUMN_CHAIN_DEFS := $(COLUMN_VIEWS)/icu_column.chains

$(COLUMN_CHAIN_DEFS): private export CHAINS_LIBS = $(VIEW_LIBS_slow) $(call tile_lib,slow)
$(COLUMN_CHAIN_DEFS): private export CHAINS_SDC  = $(COLUMN_SDC)
$(COLUMN_CHAIN_DEFS): $(COLUMN_SDC) $(call tile_lib,slow)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift capture func_1g2
HANDOFF_RAILS   := VDD VSS

# Liberty corners by name in the manifest
corner_name_slow    := SS
corner_name_typical := TT
corner_name_fast    := FF

# $(1) level
handoff_views = $(1).gds $(1).lef $(1).v $(1).chains \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

HANDOFF_TILE_VIEWS   := $(addprefix $(HANDOFF_TILE)/,$(call handoff_views,icu_tile))
HANDOFF_COLUMN_VIEWS := $(addprefix $(HANDOFF_COLUMN)/,$(call handoff_views,icu_column))

$(HANDOFF_TILE_VIEWS): $(HANDOFF_TILE)/%: $(TILE_VIEWS_DIR)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_COLUMN_VIEWS): $(HANDOFF_COLUMN)/%: $(COLUMN_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------

# The maps are drawn again from the sign-off runs that give the worst drop,
# so that each picture and its figure come from one run.
# $(1) level
define handoff_ir
HANDOFF_IR_$(1) := $$(foreach mode,func shift,$$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF)/$(1)/ir_$(1)_$$(mode)_$$(rail).png)) \
                   $(HANDOFF)/$(1)/icu_$(1)_ir.txt

$$(HANDOFF_IR_$(1)) &: $(IR_RUN_$(1)_func)/report.json $(IR_RUN_$(1)_shift)/report.json \
    scripts/ir_maps.tcl scripts/handoff_manifest.py
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	for mode in func shift; do \
	    case $$$$mode in func) run=$(IR_RUN_$(1)_func) ;; shift) run=$(IR_RUN_$(1)_shift) ;; esac; \
	    tclsh scripts/ir_maps.tcl $$$$run $(1) $$$$mode $(HANDOFF)/$(1) > $(HANDOFF_LOGS)/ir_$(1)_$$$$mode.log 2>&1 \
	        || { cat $(HANDOFF_LOGS)/ir_$(1)_$$$$mode.log; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py ir --out $(HANDOFF)/$(1)/icu_$(1)_ir.txt \
	    func=$(IR_RUN_$(1)_func) shift=$(IR_RUN_$(1)_shift)
endef

$(eval $(call handoff_ir,tile))
$(eval $(call handoff_ir,column))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# Each file as path,view,corner or mode,run. The run is the sign-off
# configuration whose report covers the view, or the make target that wrote
# it where no sign-off check reads the view itself. The layout also names
# the sign-off input that it copies, whose checksum the report holds.
# $(1) level, $(2) func run, $(3) shift run, $(4) GDS that sign-off reads
handoff_entries = $(1)/icu_$(1).gds,gds,-,$(2),$(4) \
                  $(1)/icu_$(1).lef,lef,-,make:$(1)-views \
                  $(1)/icu_$(1).v,netlist,-,$(2) \
                  $(1)/icu_$(1).chains,chains,shift,make:$(1)-views \
                  $(foreach corner,$(HANDOFF_CORNERS), \
                      $(1)/icu_$(1)_$(corner).lib,liberty,$(corner_name_$(corner)),make:$(1)-views \
                      $(1)/icu_$(1)_$(corner).spef,spef,$(corner_name_$(corner)),make:$(1)-views) \
                  $(1)/icu_$(1)_func.sdc,sdc,func,$(2) \
                  $(1)/icu_$(1)_shift.sdc,sdc,shift,$(3) \
                  $(1)/icu_$(1)_capture.sdc,sdc,capture,$(2) \
                  $(1)/icu_$(1)_func_1g2.sdc,sdc,func_1g2,$(1)_1g2 \
                  $(foreach rail,$(HANDOFF_RAILS),$(1)/ir_$(1)_func_$(rail).png,ir_map_$(rail),func,$(2)) \
                  $(foreach rail,$(HANDOFF_RAILS),$(1)/ir_$(1)_shift_$(rail).png,ir_map_$(rail),shift,$(3)) \
                  $(1)/icu_$(1)_ir.txt,ir_drop,func+shift,$(2)+$(3)

run_name         = $(notdir $(IR_RUN_$(1)))
HANDOFF_ENTRIES := $(call handoff_entries,tile,$(call run_name,tile_func),$(call run_name,tile_shift),$(TILE_VIEWS_DIR)/icu_tile.gds) \
                   $(call handoff_entries,column,$(call run_name,column_func),$(call run_name,column_shift),$(COLUMN_GDS))

.PHONY: handoff
handoff: tile-views column-views $(HANDOFF_TILE_VIEWS) $(HANDOFF_COLUMN_VIEWS) $(HANDOFF_IR_tile) $(HANDOFF_IR_column)
	python3 scripts/handoff_manifest.py manifest --root $(HANDOFF) --runs $(BUILD)/signoff \
	    --out $(HANDOFF_MANIFEST) $(HANDOFF_ENTRIES)
