# ECO 1: LAYOUT
# The new cells of the patched netlist are placed, clocked, stitched into the
# scan chains and routed on the frozen routed tile, with every frozen cell
# locked. Each step is a hashed stage, as in the frozen flow, so that a new
# netlist or script reruns only what follows it.
ECO1_NETLIST_STAGE ?= eco1-netlist
ECO1_FROZEN_STAGE ?= tile-final
ECO1_NETLIST ?= $(DIR_eco1)/netlist/$(DESIGN_eco1).odb
ECO1_FROZEN := $(DIR_eco1)/frozen
ECO1_FROZEN_DB := $(DIR_tile)/final/$(DESIGN_tile).odb
ECO1_FROZEN_SPEF := $(DIR_tile)/eco/$(DESIGN_tile).spef
ECO1_COMMON := flow/tile/settings.tcl flow/eco1/layout_settings.tcl flow/eco1/layout_open.tcl \
               $(PNR_HOOKS)/eco.tcl $(SDC_eco1) $(MACRO_LEFS_eco1) $(MACRO_LIBS_eco1)

.PHONY: eco1-layout eco1-frozen eco1-place eco1-clock eco1-scan eco1-route eco1-final eco1-gds eco1-picture

# The router's result depends on its thread count, so the stages run at
# the count of the third attempt's recorded run (ECO_PNR_RUN).

# stage $(1) of the ECO's layout: script flow/eco1/$(2).tcl on database $(3),
# after target $(4), with $(5) in the hash too
define eco1_stage
HASH_eco1_$(1) = $$(call content_hash,$(3) $(5) flow/eco1/$(2).tcl $$(ECO1_COMMON),$$(SLOW_LIBS) $$(PNR_DONT_USE) $$(ECO_PNR_RUN))

$$(DIR_eco1)/$(1)/stamp.%:
	@echo "$(1) of ECO 1"
	@rm -rf $$(DIR_eco1)/$(1) && mkdir -p $$(DIR_eco1)/$(1)
	@$$(call flow_env,eco1) FLOW_IN=$(3) FLOW_OUT=$$(DIR_eco1)/$(1) ECO_FROZEN=$$(ECO1_FROZEN) \
	  ECO_FROZEN_SPEF=$$(ECO1_FROZEN_SPEF) \
	  $$(call timed,eco1-$(1)) $$(ECO_PNR_RUN) flow/eco1/$(2).tcl > $$(DIR_eco1)/$(1)/$(1).log 2>&1 \
	  || { grep -v "^read \|ODB-0227" $$(DIR_eco1)/$(1)/$(1).log | tail -20; exit 1; }
	@grep -h "^frozen:\|^eco \|^eco:\|^clock:\|^scan stitch:\|^route:\|^repair:\|^final:\|elapsed" $$(DIR_eco1)/$(1)/$(1).log || true
	@touch $$@

$(6): $(4)
	$$(call stage,$$(DIR_eco1)/$(1)/stamp.$$(HASH_eco1_$(1)))
endef

FROZEN_LIST := $(ECO1_FROZEN)/cells.txt $(ECO1_FROZEN)/nets.txt
$(eval $(call eco1_stage,frozen,layout_frozen,$(ECO1_FROZEN_DB),$(ECO1_FROZEN_STAGE),$(ECO1_FROZEN_SPEF),eco1-frozen))
$(eval $(call eco1_stage,layout,layout_place,$(ECO1_NETLIST),eco1-frozen $(ECO1_NETLIST_STAGE),$(FROZEN_LIST),eco1-place))
$(eval $(call eco1_stage,clock,layout_clock,$(DIR_eco1)/layout/$(DESIGN_eco1).odb,eco1-place,$(FROZEN_LIST),eco1-clock))
$(eval $(call eco1_stage,scan_stitch,layout_scan,$(DIR_eco1)/clock/$(DESIGN_eco1).odb,eco1-clock,$(FROZEN_LIST),eco1-scan))
$(eval $(call eco1_stage,route,layout_route,$(DIR_eco1)/scan_stitch/$(DESIGN_eco1).odb,eco1-scan,$(FROZEN_LIST),eco1-route))
$(eval $(call eco1_stage,final,layout_final,$(DIR_eco1)/route/$(DESIGN_eco1).odb,eco1-route,$(FROZEN_LIST),eco1-final))

eco1-layout: eco1-gds eco1-picture

# GDS
# As the frozen tile's: the banks' own GDS is merged with the cells'.
HASH_eco1_gds = $(call content_hash,$(DIR_eco1)/final/$(DESIGN_eco1).def $(DIR_bank)/final/bfs_bank.gds,$(GDS_CELLS) $(GDS_EMPTY))

eco1-gds: eco1-final gds-bank
	$(call stage,$(DIR_eco1)/final/gds.$(HASH_eco1_gds))

$(DIR_eco1)/final/gds.%:
	@echo "GDS of ECO 1"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(DIR_eco1)/final/klayout.lyt --reference-dir $(DIR_eco1)/final \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_eco1)
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(call timed,eco1-gds) klayout -zz -rd design_name=$(DESIGN_eco1) \
	  -rd in_def=$(DIR_eco1)/final/$(DESIGN_eco1).def -rd in_files='$(GDS_CELLS) $(DIR_bank)/final/bfs_bank.gds' \
	  -rd seal_file= -rd out_file=$(DIR_eco1)/final/$(DESIGN_eco1).gds -rd tech_file=$(DIR_eco1)/final/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(DIR_eco1)/final/gds.log 2>&1 \
	  || { tail -20 $(DIR_eco1)/final/gds.log; exit 1; }
	@grep -h "ERROR\|elapsed" $(DIR_eco1)/final/gds.log || true
	@touch $@

# PICTURE
# The spine of the ECO'd tile, with the ECO's cells picked out.
eco1-picture: eco1-final
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS_tile)' PICTURE_DEF=$(DIR_eco1)/final/$(DESIGN_eco1).def \
	  PICTURE_CELLS=$(DIR_eco1)/final/new_cells.txt PICTURE_PNG=$(DIR_eco1)/eco_cells.png \
	  openroad -no_init -exit scripts/eco_picture.tcl > $(DIR_eco1)/picture.log 2>&1 \
	  || { tail -5 $(DIR_eco1)/picture.log; exit 1; }
	@ls $(DIR_eco1)/eco_cells.png
