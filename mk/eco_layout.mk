# DELIVERED TILE: LAYOUT
# The tile's own stages and settings, from the patched netlist to GDS, in
# build/eco1.
FLOW_OF_eco1 := tile
SETTINGS_eco1 := flow/tile/delivered.tcl
PICTURE_LEFS_eco1 = $(PICTURE_LEFS_tile)

# PINS
# The frozen tile's pins, as its floorplan placed them, for the delivered
# tile's floorplan.
ECO_PINS := $(DIR_eco1)/pins/$(DESIGN_tile).pins
INPUTS_eco1 = $(ECO_PINS) $(PNR_HOOKS)/clock_routes.tcl
FLOW_ENV_eco1 = FLOW_PIN_FILE=$(ECO_PINS)
HASH_eco1_pins = $(call content_hash,$(DIR_tile)/floorplan/$(DESIGN_tile).def scripts/def_pins.py,)

.PHONY: eco1-pins

eco1-pins: tile-floorplan
	$(call stage,$(DIR_eco1)/pins/stamp.$(HASH_eco1_pins))

$(DIR_eco1)/pins/stamp.%:
	@rm -rf $(DIR_eco1)/pins && mkdir -p $(DIR_eco1)/pins
	@python3 scripts/def_pins.py $(DIR_tile)/floorplan/$(DESIGN_tile).def --out $(ECO_PINS)
	@touch $@

eco1-floorplan: eco1-pins

$(eval $(call layout_stage,eco1,floorplan,synth))
$(eval $(call layout_stage,eco1,pdn,floorplan))
$(eval $(call layout_stage,eco1,scan_swap,pdn))
$(eval $(call layout_stage,eco1,place,scan_swap))
$(eval $(call layout_stage,eco1,scan_stitch,place))
$(eval $(call layout_stage,eco1,global_place,scan_stitch))
$(eval $(call layout_stage,eco1,cts,global_place))
$(eval $(call layout_stage,eco1,route,cts))
$(eval $(call layout_stage,eco1,eco,route))
$(eval $(call layout_stage,eco1,final,eco))

.PHONY: eco1-layout eco1-gds eco1-picture

eco1-layout: eco1-gds eco1-picture

# GDS
# As the frozen tile's: the banks' own GDS is merged with the cells'.
HASH_eco1_gds = $(call content_hash,$(DIR_eco1)/final/$(DESIGN_eco1).def $(DIR_bank)/final/bfs_bank.gds,$(GDS_CELLS) $(GDS_EMPTY))

eco1-gds: eco1-final gds-bank
	$(call stage,$(DIR_eco1)/final/gds.$(HASH_eco1_gds))

$(DIR_eco1)/final/gds.%:
	@echo "GDS of the delivered tile"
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
eco1-picture: eco1-final
	@$(call picture,eco1) PICTURE_DEF=$(DIR_eco1)/final/$(DESIGN_eco1).def PICTURE_PNG=$(BUILD)/bfs_tile_eco1_routed.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(DIR_eco1)/picture_routed.log 2>&1
	@ls $(BUILD)/bfs_tile_eco1_routed.png
