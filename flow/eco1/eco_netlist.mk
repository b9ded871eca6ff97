# ECO 1: NETLIST CHANGE
# The endpoints whose function differs between the frozen and the patched
# synthesized netlists take the patched cones in a copy of the frozen routed
# database, new registers and clock gates are added unplaced, and the gates
# left dead are swept. Placement and routing of the new cells come after.
DIR_eco1_netlist := $(BUILD)/eco1/netlist
ECO_ABC ?= yosys-abc
ECO_NETLIST_SCRIPTS := scripts/eco_cones.py scripts/eco_netlists.py flow/eco1/netlist.tcl \
                       flow/eco1/proof_netlist.tcl flow/open.tcl flow/tile/settings.tcl
eco_cones = python3 scripts/eco_cones.py --libs '$(SLOW_LIBS)' --macro-libs '$(MACRO_LIBS_tile)' \
  --patched $(DIR_eco1)/synth/bfs_tile.v --abc '$(ECO_ABC)'
HASH_eco1_netlist = $(call content_hash,$(DIR_tile)/synth/bfs_tile.v $(DIR_eco1)/synth/bfs_tile.v \
  $(DIR_tile)/final/bfs_tile.odb $(DIR_tile)/final/bfs_tile.v $(ECO_NETLIST_SCRIPTS) $(MACRO_LIBS_tile),\
  $(SLOW_LIBS) $(PNR_DONT_USE) $(PNR_RUN) $(ECO_ABC))

.PHONY: eco1-netlist eco1-netlist-equivalence

eco1-netlist: synth-eco1 tile-final
	$(call stage,$(DIR_eco1_netlist)/stamp.$(HASH_eco1_netlist))

$(DIR_eco1_netlist)/stamp.%:
	@echo "netlist change of ECO 1"
	@rm -rf $(DIR_eco1_netlist) && mkdir -p $(DIR_eco1_netlist)
	@$(call timed,eco1-cones) $(eco_cones) --frozen $(DIR_tile)/synth/bfs_tile.v \
	  --layout $(DIR_tile)/final/bfs_tile.v --out $(DIR_eco1_netlist) \
	  > $(DIR_eco1_netlist)/cones.log 2>&1 || { tail -20 $(DIR_eco1_netlist)/cones.log; exit 1; }
	@grep -h "^  \|take new\|joined\|warning\|elapsed" $(DIR_eco1_netlist)/cones.log
	@$(call flow_env,tile) FLOW_IN=$(DIR_tile)/final/bfs_tile.odb FLOW_OUT=$(DIR_eco1_netlist) \
	  ECO_PATCH=$(DIR_eco1_netlist)/patch.tsv $(call timed,eco1-netlist) $(PNR_RUN) flow/eco1/netlist.tcl \
	  > $(DIR_eco1_netlist)/netlist.log 2>&1 \
	  || { grep -v "^read \|ODB-0227" $(DIR_eco1_netlist)/netlist.log | tail -20; exit 1; }
	@grep -h "^eco netlist\|elapsed" $(DIR_eco1_netlist)/netlist.log
	@mkdir -p $(DIR_eco1_netlist)/check
	@$(call flow_env,tile) FLOW_IN=$(DIR_eco1_netlist)/bfs_tile.odb FLOW_OUT=$(DIR_eco1_netlist)/check \
	  ECO_RENAMES=$(DIR_eco1_netlist)/renames.tsv $(PNR_RUN) flow/eco1/proof_netlist.tcl > $(DIR_eco1_netlist)/check/export.log 2>&1 \
	  || { tail -20 $(DIR_eco1_netlist)/check/export.log; exit 1; }
	@$(call timed,eco1-check) $(eco_cones) --check $(DIR_eco1_netlist)/check/bfs_tile.v --out $(DIR_eco1_netlist)/check \
	  > $(DIR_eco1_netlist)/check/check.log 2>&1 || { tail -20 $(DIR_eco1_netlist)/check/check.log; exit 1; }
	@grep -h "^eco check\|elapsed" $(DIR_eco1_netlist)/check/check.log
	@touch $@

# EQUIVALENCE
# The new database's netlist as the stage checked it (scan outputs removed,
# the new clock sinks on the clock port) against the patched synthesized
# netlist without its scan outputs, register by register, with scan_en held
# low.
DIR_eco1_equivalence := $(BUILD)/eco1/netlist_equivalence
eco1-netlist-equivalence: eco1-netlist
	@rm -rf $(DIR_eco1_equivalence) && mkdir -p $(DIR_eco1_equivalence)/golden
	@$(call flow_env,tile) FLOW_NETLIST=$(DIR_eco1)/synth/bfs_tile.v FLOW_OUT=$(DIR_eco1_equivalence)/golden \
	  $(PNR_RUN) flow/eco1/proof_netlist.tcl > $(DIR_eco1_equivalence)/golden/export.log 2>&1 \
	  || { tail -20 $(DIR_eco1_equivalence)/golden/export.log; exit 1; }
	@EQ_THREADS=$(EQ_THREADS) $(call timed,eco1-netlist-equivalence) \
	  $(ECO_EQ_RUN) $(DIR_eco1_equivalence) bfs_tile $(DIR_eco1_equivalence)/golden/bfs_tile.v \
	  $(DIR_eco1_netlist)/check/bfs_tile.v '$(CLOCKS_eco1)' '$(SLOW_LIBS) $(MACRO_LIBS_eco1)'
