# BANK BACK END
# Clock tree and repair, routing, the ECO round on the routed bank and the
# final database, each a hashed stage after the placed bank.
$(eval $(call layout_stage,bank,cts,global_place))
$(eval $(call layout_stage,bank,route,cts))
$(eval $(call layout_stage,bank,eco,route))
$(eval $(call layout_stage,bank,final,eco))

.PHONY: route-bank gds-bank views-final-bank picture-routed-bank signoff-bank

route-bank: bank-eco

# GDS
# KLayout merges the cells' GDS into the final DEF. The technology file names
# its LEFs relative to the DEF's folder, or the merge loses the signal vias.
# The SRAM models have no GDS, so their cells stay empty.
GDS_CELLS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
GDS_EMPTY := fake.*
HASH_bank_gds = $(call content_hash,$(DIR_bank)/final/bfs_bank.def,$(GDS_CELLS) $(GDS_EMPTY))

gds-bank: bank-final
	$(call stage,$(DIR_bank)/final/gds.$(HASH_bank_gds))

$(DIR_bank)/final/gds.%:
	@echo "GDS of bfs_bank"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(DIR_bank)/final/klayout.lyt --reference-dir $(DIR_bank)/final \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_bank)
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(call timed,gds-bank) klayout -zz -rd design_name=bfs_bank \
	  -rd in_def=$(DIR_bank)/final/bfs_bank.def -rd in_files='$(GDS_CELLS)' -rd seal_file= \
	  -rd out_file=$(DIR_bank)/final/bfs_bank.gds -rd tech_file=$(DIR_bank)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(DIR_bank)/final/gds.log 2>&1 \
	  || { tail -20 $(DIR_bank)/final/gds.log; exit 1; }
	@grep -h "ERROR\|elapsed" $(DIR_bank)/final/gds.log || true
	@touch $@

# VIEWS OF THE ROUTED BANK
# One session a corner, from the routed database and extracted wires, with an
# SDC without driving cells.
HASH_bank_views_final = $(call content_hash,$(DIR_bank)/final/bfs_bank.odb flow/bank/final.tcl $(SDC_bank),$(CORNERS) $(PNR_RUN))

views-final-bank: bank-final
	$(call stage,$(DIR_bank)/views_final/stamp.$(HASH_bank_views_final))

$(DIR_bank)/views_final/stamp.%:
	@echo "views of the routed bfs_bank"
	@rm -rf $(DIR_bank)/views_final && mkdir -p $(DIR_bank)/views_final
	@sed '/set_driving_cell/d' $(SDC_bank) > $(DIR_bank)/views_final/bfs_bank.views.sdc
	@for corner in $(CORNERS); do \
	  $(call flow_env,bank) FLOW_SDC=$(DIR_bank)/views_final/bfs_bank.views.sdc FLOW_CORNER=$$corner \
	  FLOW_LIBS="$$(echo $(call cell_libs,CORNER) $(MACRO_LIBS_bank) | sed "s/_CORNER_/_$${corner}_/g")" \
	  FLOW_IN=$(DIR_bank)/final/bfs_bank.odb FLOW_OUT=$(DIR_bank)/views_final \
	    $(PNR_RUN) flow/bank/final.tcl > $(DIR_bank)/views_final/views_$$corner.log 2>&1 \
	    || { tail -20 $(DIR_bank)/views_final/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# PICTURE
picture-routed-bank: bank-final
	@$(call picture,bank) PICTURE_DEF=$(DIR_bank)/final/bfs_bank.def PICTURE_PNG=$(BUILD)/bfs_bank_routed.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(DIR_bank)/picture_routed.log 2>&1
	@ls $(BUILD)/bfs_bank_routed.png

# SIGN-OFF
# SIGNOFF_OUT names another output folder, SIGNOFF_ONLY a list of checks.
signoff-bank: gds-bank views-final-bank
	signoff run signoff/bfs_bank.toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))
