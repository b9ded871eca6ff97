# TILE BACK END
# Clock tree and repair, routing, the ECO round and the final database of
# the top, each a hashed stage after the placed top, as for the bank.
$(eval $(call layout_stage,tile,cts,global_place))
$(eval $(call layout_stage,tile,route,cts))
$(eval $(call layout_stage,tile,eco,route))
$(eval $(call layout_stage,tile,final,eco))

.PHONY: route-tile gds-tile picture-routed-tile signoff-tile

route-tile: tile-eco

# GDS
# The banks' own GDS is merged with the cells'. The page buffers have no
# GDS, so their cells stay empty.
HASH_tile_gds = $(call content_hash,$(DIR_tile)/final/bfs_tile.def $(DIR_bank)/final/bfs_bank.gds,$(GDS_CELLS) $(GDS_EMPTY))

gds-tile: tile-final gds-bank
	$(call stage,$(DIR_tile)/final/gds.$(HASH_tile_gds))

$(DIR_tile)/final/gds.%:
	@echo "GDS of bfs_tile"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(DIR_tile)/final/klayout.lyt --reference-dir $(DIR_tile)/final \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_tile)
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(call timed,gds-tile) klayout -zz -rd design_name=bfs_tile \
	  -rd in_def=$(DIR_tile)/final/bfs_tile.def -rd in_files='$(GDS_CELLS) $(DIR_bank)/final/bfs_bank.gds' \
	  -rd seal_file= -rd out_file=$(DIR_tile)/final/bfs_tile.gds -rd tech_file=$(DIR_tile)/final/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(DIR_tile)/final/gds.log 2>&1 \
	  || { tail -20 $(DIR_tile)/final/gds.log; exit 1; }
	@grep -h "ERROR\|elapsed" $(DIR_tile)/final/gds.log || true
	@touch $@

# PICTURE
picture-routed-tile: tile-final
	@$(call picture,tile) PICTURE_DEF=$(DIR_tile)/final/bfs_tile.def PICTURE_PNG=$(BUILD)/bfs_tile_routed.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(DIR_tile)/picture_routed.log 2>&1
	@ls $(BUILD)/bfs_tile_routed.png

# SIGN-OFF
# SIGNOFF_CONFIG names another configuration, SIGNOFF_OUT another output
# folder, SIGNOFF_ONLY a list of checks.
SIGNOFF_CONFIG ?= signoff/bfs_tile.toml
signoff-tile: gds-tile
	signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))
