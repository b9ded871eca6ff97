include tools/tools.mk
PNR_HOOKS ?= tools/hooks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-bank

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
CORNERS := SS TT FF

# Standard cells of one corner, the first threshold giving the flops. The
# clock gate wrapper names the RVT gate, so RVT's sequential file is read too.
cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
SLOW_LIBS := $(call cell_libs,SS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)

# DFFHQx4 has no scan twin, and flops and latches come from the first threshold.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
            DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R

# The layout may size flops and use scan flops, but keeps to the first
# threshold for them and leaves the instantiated clock gates as they are.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R

# BUILD FOLDERS
# The equivalence checker refuses paths through links, so build paths are real.
BUILD := $(or $(realpath $(CURDIR)/build),$(CURDIR)/build)
DIR_bank := $(BUILD)/bank
DIR_tile := $(BUILD)/tile

# BANK
DESIGN_bank := bfs_bank
MACROS_bank := fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64
BANK_FILES ?= rtl/bfs_pkg.sv rtl/clock_gate.sv rtl/sram_bitmap.sv rtl/sram_frontier.sv rtl/sram_record.sv \
              $(sort $(wildcard rtl/bank_*.sv)) rtl/bfs_bank.sv
BANK_PARAMS ?=
FILES_bank = $(BANK_FILES)
PARAMS_bank = $(BANK_PARAMS)
RESETS_bank := rst_n
CLOCKS_bank := clk
MACRO_LIBS_bank := $(foreach m,$(MACROS_bank),$(LIB_DIR)/$(m).lib)
MACRO_LEFS_bank := $(foreach m,$(MACROS_bank),$(LEF_DIR)/$(m).lef)
SDC_bank := constraints/bfs_bank.func.sdc

# TILE
# The bank is a hardened macro here, by the views of the routed bank.
DESIGN_tile := bfs_tile
TILE_FILES ?= rtl/bfs_pkg.sv $(filter-out rtl/bfs_pkg.sv rtl/bfs_bank.sv rtl/bank_%,$(sort $(wildcard rtl/*.sv)))
TILE_PARAMS ?=
FILES_tile = $(TILE_FILES)
PARAMS_tile = $(TILE_PARAMS)
RESETS_tile := rst_n axi_rst_n
CLOCKS_tile := clk axi_clk
MACRO_LIBS_tile := $(LIB_DIR)/fakeram7_64x256.lib $(DIR_bank)/views_final/bfs_bank_SS.lib
MACRO_LEFS_tile := $(LEF_DIR)/fakeram7_64x256.lef $(DIR_bank)/views_final/bfs_bank.lef
SDC_tile := constraints/bfs_tile.func.sdc

flow_env = FLOW_DESIGN=$(DESIGN_$(1)) FLOW_LEVEL=$(call flow_of,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_TECH_LEF='$(TECH_LEF)' FLOW_LEFS='$(CELL_LEFS) $(MACRO_LEFS_$(1))' \
  FLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS_$(1))' FLOW_SDC=$(abspath $(SDC_$(1))) \
  FLOW_DONT_USE='$(PNR_DONT_USE)' FLOW_HOOKS=$(CURDIR)/$(PNR_HOOKS) \
  $(if $(SETTINGS_$(1)),FLOW_SETTINGS=$(CURDIR)/$(SETTINGS_$(1))) $(FLOW_ENV_$(1))

# STAGES
# A stage runs when the hash of its inputs' contents and settings is new, not
# when their dates change. Each stage is a make of its own, called after the
# one before it, so that its hash reads what that stage has just written.
content_hash = $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum | cut -c1-16)
stage = +@$(MAKE) -s --no-print-directory $(1)
timed = /usr/bin/time -f '$(1) elapsed %e s'

# synthesis of level $(1)
define synth_stage
HASH_$(1)_synth = $$(call content_hash,$$(FILES_$(1)) $$(SDC_$(1)) $$(MACRO_LIBS_$(1)) tools/synth.tcl tools/tools.mk,\
  $$(PARAMS_$(1)) $$(SLOW_LIBS) $$(DONT_USE) $$(SYNTH_RUN))

$$(DIR_$(1))/synth/stamp.%:
	@echo "synthesis of $(DESIGN_$(1))"
	@rm -rf $$(DIR_$(1))/synth && mkdir -p $$(DIR_$(1))/synth
	@SYNTH_TOP=$(DESIGN_$(1)) SYNTH_RESETS='$(RESETS_$(1))' SYNTH_OUT=$$(DIR_$(1))/synth SYNTH_THREADS=$$(SYNTH_THREADS) \
	  SYNTH_LIBS='$$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$$(MACRO_LIBS_$(1))' SYNTH_DONT_USE='$$(DONT_USE)' \
	  SYNTH_PARAMS='$$(PARAMS_$(1))' SYNTH_FILES='$$(FILES_$(1))' SYNTH_SDC=$$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	  $$(call timed,synth-$(1)) $$(SYNTH_RUN) > $$(DIR_$(1))/synth/synth.log 2>&1 \
	  || { tail -20 $$(DIR_$(1))/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|elapsed" $$(DIR_$(1))/synth/synth.log
	@touch $$@

synth-$(1):
	$$(call stage,$$(DIR_$(1))/synth/stamp.$$(HASH_$(1)_synth))
endef

# layout stage $(2) of level $(1), reading stage $(3); the level's own
# script wins over the shared one. A level laid out by another level's
# scripts names that level in FLOW_OF_level, its own settings on top of
# that level's in SETTINGS_level, and the files that those settings read in
# INPUTS_level.
flow_of = $(or $(FLOW_OF_$(1)),$(1))
script_of = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
define layout_stage
HASH_$(1)_$(2) = $$(call content_hash,$$(DIR_$(1))/$(3)/$(DESIGN_$(1)).$(if $(filter synth,$(3)),v,odb) \
  flow/open.tcl flow/$(call flow_of,$(1))/settings.tcl $$(SETTINGS_$(1)) $$(INPUTS_$(1)) $$(wildcard flow/$(call flow_of,$(1))/units.tcl) $$(call script_of,$(call flow_of,$(1)),$(2)) $$(wildcard $(PNR_HOOKS)/$(2).tcl) $$(SDC_$(1)) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)),\
  $$(SLOW_LIBS) $$(PNR_DONT_USE) $$(PNR_RUN))

$$(DIR_$(1))/$(2)/stamp.%:
	@echo "$(2) of $(DESIGN_$(1))"
	@rm -rf $$(DIR_$(1))/$(2) && mkdir -p $$(DIR_$(1))/$(2)
	@$$(call flow_env,$(1)) FLOW_OUT=$$(DIR_$(1))/$(2) \
	  $(if $(filter synth,$(3)),FLOW_NETLIST=$$(DIR_$(1))/synth/$(DESIGN_$(1)).v,FLOW_IN=$$(DIR_$(1))/$(3)/$(DESIGN_$(1)).odb) \
	  $$(call timed,$(2)-$(1)) $$(PNR_RUN) $$(call script_of,$(call flow_of,$(1)),$(2)) > $$(DIR_$(1))/$(2)/$(2).log 2>&1 \
	  || { grep -v "^read \|ODB-0227" $$(DIR_$(1))/$(2)/$(2).log | tail -20; exit 1; }
	@grep -h "^floorplan:\|^scan \|^global placement:\|^legalized:\|^worst slack\|^tns\|^Design area\|elapsed" $$(DIR_$(1))/$(2)/$(2).log || true
	@touch $$@

$(1)-$(2): $(if $(filter synth,$(3)),synth-$(1),$(1)-$(3))
	$$(call stage,$$(DIR_$(1))/$(2)/stamp.$$(HASH_$(1)_$(2)))
endef

$(foreach level,bank tile,$(eval $(call synth_stage,$(level))))
$(foreach level,bank tile,$(eval $(call layout_stage,$(level),floorplan,synth)))
$(foreach level,bank tile,$(eval $(call layout_stage,$(level),pdn,floorplan)))
$(foreach level,bank tile,$(eval $(call layout_stage,$(level),scan_swap,pdn)))
$(foreach level,bank tile,$(eval $(call layout_stage,$(level),place,scan_swap)))
$(foreach level,bank tile,$(eval $(call layout_stage,$(level),scan_stitch,place)))
$(foreach level,bank tile,$(eval $(call layout_stage,$(level),global_place,scan_stitch)))

.PHONY: synth-bank place-bank views-bank picture-bank equivalence-bank flow-check check-floorplan clean-bank \
        synth-tile place-tile picture-tile check-floorplan-tile clean-tile

# BANK TARGETS
place-bank: bank-global_place

# Timing views and the abstract of the placed bank, one session a corner, from
# an SDC without driving cells, which the model would count into every arc.
HASH_bank_views = $(call content_hash,$(DIR_bank)/global_place/bfs_bank.odb flow/bank/views.tcl $(SDC_bank),$(CORNERS) $(PNR_RUN))
views-bank: place-bank
	$(call stage,$(DIR_bank)/views/stamp.$(HASH_bank_views))

$(DIR_bank)/views/stamp.%:
	@echo "views of bfs_bank"
	@rm -rf $(DIR_bank)/views && mkdir -p $(DIR_bank)/views
	@sed '/set_driving_cell/d' $(SDC_bank) > $(DIR_bank)/views/bfs_bank.views.sdc
	@for corner in $(CORNERS); do \
	  $(call flow_env,bank) FLOW_SDC=$(DIR_bank)/views/bfs_bank.views.sdc FLOW_CORNER=$$corner \
	  FLOW_LIBS="$$(echo $(call cell_libs,CORNER) $(MACRO_LIBS_bank) | sed "s/_CORNER_/_$${corner}_/g")" \
	  FLOW_IN=$(DIR_bank)/global_place/bfs_bank.odb FLOW_OUT=$(DIR_bank)/views \
	    $(PNR_RUN) flow/bank/views.tcl > $(DIR_bank)/views/views_$$corner.log 2>&1 \
	    || { tail -20 $(DIR_bank)/views/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# Placed layout and its estimated routing congestion, drawn from the DEF.
PICTURE_LEFS_bank = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_bank)
PICTURE_LEFS_tile = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_tile)
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS_$(1))' PICTURE_DEF=$(DIR_$(1))/global_place/$(DESIGN_$(1)).def

picture-bank: place-bank
	@$(call picture,bank) PICTURE_PNG=$(BUILD)/bfs_bank_placed.png openroad -no_init -exit scripts/layout_picture.tcl > $(DIR_bank)/picture.log 2>&1
	@$(call picture,bank) PICTURE_PNG=$(BUILD)/bfs_bank_congestion.png PICTURE_HEATMAP='Estimated Congestion (RUDY)' \
	  openroad -no_init -exit scripts/layout_picture.tcl >> $(DIR_bank)/picture.log 2>&1
	@ls $(BUILD)/bfs_bank_*.png

# EQUIVALENCE
# The placed netlist, without the scan outputs that the RTL ties low, against
# the RTL, with scan_en held low.
equivalence-bank: place-bank
	@rm -rf $(DIR_bank)/equivalence && mkdir -p $(DIR_bank)/equivalence/netlist
	@$(call flow_env,bank) FLOW_IN=$(DIR_bank)/global_place/bfs_bank.odb FLOW_OUT=$(DIR_bank)/equivalence/netlist \
	  $(PNR_RUN) flow/scan_free_netlist.tcl > $(DIR_bank)/equivalence/netlist/export.log 2>&1
	@EQ_THREADS=$(EQ_THREADS) $(call timed,equivalence-bank) \
	  $(EQ_RUN) $(DIR_bank)/equivalence bfs_bank $(DIR_bank)/equivalence/netlist/bfs_bank.v $(DIR_bank)/synth/stages \
	  '$(CLOCKS_bank)' '$(SLOW_LIBS)' '$(MACRO_LIBS_bank)' '$(FILES_bank)' '$(PARAMS_bank)'

# CHECKS
# CHECK_DB and CHECK_SDC name another database or SDC to check.
CHECK_DB ?= $(DIR_bank)/global_place/bfs_bank.odb
CHECK_SDC ?= $(CURDIR)/$(SDC_bank)

flow-check: place-bank
	@$(call flow_env,bank) FLOW_IN=$(CHECK_DB) FLOW_SDC=$(CHECK_SDC) \
	  $(PNR_RUN) scripts/flow_check.tcl > $(DIR_bank)/flow_check.log 2>&1 \
	  || { grep "flow check" $(DIR_bank)/flow_check.log; tail -3 $(DIR_bank)/flow_check.log; exit 1; }
	@grep "flow check" $(DIR_bank)/flow_check.log
	@$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	@$(call flow_env,bank) FLOW_IN=$(CHECK_DB) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(DIR_bank)/check_floorplan.log 2>&1 \
	  || { grep "check floorplan" $(DIR_bank)/check_floorplan.log; tail -3 $(DIR_bank)/check_floorplan.log; exit 1; }
	@grep "check floorplan" $(DIR_bank)/check_floorplan.log

clean-bank:
	rm -rf $(DIR_bank)

# TILE TARGETS
synth-tile: views-final-bank

place-tile: tile-global_place

picture-tile: place-tile
	@$(call picture,tile) PICTURE_PNG=$(BUILD)/bfs_tile_placed.png openroad -no_init -exit scripts/layout_picture.tcl > $(DIR_tile)/picture.log 2>&1
	@$(call picture,tile) PICTURE_PNG=$(BUILD)/bfs_tile_congestion.png PICTURE_HEATMAP='Estimated Congestion (RUDY)' \
	  openroad -no_init -exit scripts/layout_picture.tcl >> $(DIR_tile)/picture.log 2>&1
	@ls $(BUILD)/bfs_tile_*.png

# CHECK_TILE_DB names another stage's database, such as the clock tree's.
CHECK_TILE_DB ?= $(DIR_tile)/global_place/bfs_tile.odb
check-floorplan-tile:
	@$(call flow_env,tile) FLOW_IN=$(CHECK_TILE_DB) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(DIR_tile)/check_floorplan.log 2>&1 \
	  || { grep "check floorplan" $(DIR_tile)/check_floorplan.log; tail -3 $(DIR_tile)/check_floorplan.log; exit 1; }
	@grep "check floorplan" $(DIR_tile)/check_floorplan.log

clean-tile:
	rm -rf $(DIR_tile)

-include $(wildcard mk/*.mk)

# The environment of a level's layout scripts, for a session by hand:
# eval "$(make -s env-bank) FLOW_IN=..." before the command.
env-%:
	@echo "$(call flow_env,$*)"
