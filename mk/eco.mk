# DELIVERED TILE
# The delivered tile is release 1.3's RTL and testbench with the patches in
# eco/, laid out afresh by the tile's flow inside release 1.3's outline and
# pins. make applies the patches to a copy of the frozen sources, and joins
# the tile's constraints of each mode with the clock port offset into one
# SDC for the stages that read a single file.
DIR_eco1 := $(BUILD)/eco1
ECO_SOURCES := $(DIR_eco1)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SDC_OFFSET := constraints/bfs_tile.clock_offset.sdc
ECO_SDC_FILES = $(foreach mode,func shift,constraints/$(DESIGN_tile).$(mode).sdc) $(ECO_SDC_OFFSET)
HASH_eco1_sources = $(call content_hash,$(ECO_PATCHES) $(ECO_SDC_FILES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)),)

.PHONY: eco-sources synth-eco1

eco-sources:
	$(call stage,$(ECO_SOURCES)/stamp.$(HASH_eco1_sources))

$(ECO_SOURCES)/stamp.%:
	@echo "patched sources of the delivered tile"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/constraints
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@for mode in func shift; do \
	  cat constraints/$(DESIGN_tile).$$mode.sdc $(ECO_SDC_OFFSET) > $(ECO_SOURCES)/constraints/$(DESIGN_tile).$$mode.sdc; \
	done
	@touch $@

# SYNTHESIS
# The frozen settings and views, with the patched RTL and the joined SDC.
DESIGN_eco1 := $(DESIGN_tile)
FILES_eco1 = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(TILE_FILES))
PARAMS_eco1 = $(TILE_PARAMS)
RESETS_eco1 := $(RESETS_tile)
CLOCKS_eco1 := $(CLOCKS_tile)
MACRO_LIBS_eco1 = $(MACRO_LIBS_tile)
MACRO_LEFS_eco1 = $(MACRO_LEFS_tile)
SDC_eco1 := $(ECO_SOURCES)/constraints/$(DESIGN_tile).func.sdc

$(eval $(call synth_stage,eco1))

synth-eco1: eco-sources views-final-bank

# CHECKS OF THE DELIVERED TILE
# The checks of mk/own_checks.mk that judge a layout take level eco1 there.
# These judge the patched RTL, and the delivered layout against the floorplan.
.PHONY: roundtrip-eco1 xcheck-eco1 check-floorplan-eco1

roundtrip-eco1: eco-sources
	SIM_RUN='$(SIM_RUN)' tests/roundtrip/run.sh $(ECO_SOURCES)/rtl $(TEST_BUILD)/roundtrip_eco1

xcheck-eco1: eco-sources
	SIM_RUN='$(SIM_RUN)' tests/xcheck/run.sh $(ECO_SOURCES)/rtl $(TEST_BUILD)/xcheck_eco1

check-floorplan-eco1:
	@test -f $(DIR_eco1)/final/$(DESIGN_eco1).odb || { echo "check floorplan: FAIL, cannot run: no $(DIR_eco1)/final/$(DESIGN_eco1).odb"; exit 1; }
	@$(MAKE) --no-print-directory check-floorplan-tile CHECK_TILE_DB=$(DIR_eco1)/final/$(DESIGN_eco1).odb
