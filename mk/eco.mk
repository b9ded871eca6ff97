# ECO 1: REMOTE MAP
# The remote map is a functional ECO on the frozen routed tile. The patches
# in eco/ are applied to a copy of the frozen RTL and testbench, the copy is
# synthesized with the frozen settings, and the ECO stage changes the frozen
# routed database to match that netlist.
DIR_eco1 := $(BUILD)/eco1
ECO_SOURCES := $(DIR_eco1)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
HASH_eco1_sources = $(call content_hash,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)),)

.PHONY: eco-sources synth-eco1

eco-sources:
	$(call stage,$(ECO_SOURCES)/stamp.$(HASH_eco1_sources))

$(ECO_SOURCES)/stamp.%:
	@echo "patched sources of ECO 1"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# SYNTHESIS
# The frozen settings, constraints and views, with the patched RTL.
DESIGN_eco1 := $(DESIGN_tile)
FILES_eco1 = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(TILE_FILES))
PARAMS_eco1 = $(TILE_PARAMS)
RESETS_eco1 := $(RESETS_tile)
CLOCKS_eco1 := $(CLOCKS_tile)
MACRO_LIBS_eco1 = $(MACRO_LIBS_tile)
MACRO_LEFS_eco1 = $(MACRO_LEFS_tile)
SDC_eco1 := $(SDC_tile)

$(eval $(call synth_stage,eco1))

synth-eco1: eco-sources views-final-bank

# CHECKS OF THE ECO'D TILE
# The checks of mk/own_checks.mk that judge a layout take level eco1 there.
# These judge the patched RTL, and the ECO'd layout against the floorplan.
.PHONY: roundtrip-eco1 xcheck-eco1 check-floorplan-eco1

roundtrip-eco1: eco-sources
	SIM_RUN='$(SIM_RUN)' tests/roundtrip/run.sh $(ECO_SOURCES)/rtl $(TEST_BUILD)/roundtrip_eco1

xcheck-eco1: eco-sources
	SIM_RUN='$(SIM_RUN)' tests/xcheck/run.sh $(ECO_SOURCES)/rtl $(TEST_BUILD)/xcheck_eco1

check-floorplan-eco1:
	@test -f $(DIR_eco1)/final/$(DESIGN_eco1).odb || { echo "check floorplan: FAIL, cannot run: no $(DIR_eco1)/final/$(DESIGN_eco1).odb"; exit 1; }
	@$(MAKE) --no-print-directory check-floorplan-tile CHECK_TILE_DB=$(DIR_eco1)/final/$(DESIGN_eco1).odb

# FROZEN TABLE
# The except list of the configuration's [frozen] table, written again from
# the gates that the netlist stage swept. Commit the configuration after.
.PHONY: eco1-frozen-except
eco1-frozen-except: eco1-netlist
	@python3 scripts/eco_frozen_except.py --removed $(DIR_eco1)/netlist/removed.txt --config signoff/bfs_tile_eco1.toml
