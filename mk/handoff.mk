# HAND-OFF
# The views that chip integration takes, from the final layout and views of
# both levels, in build/handoff: GDS, the bank's abstract and port budgets,
# netlists, parasitics, constraints by mode, the floorplan figures of both
# layouts and a manifest. The stage is redone when the content of a layout,
# view, constraint or script changes.
# HANDOFF_BUILD names the targets that bring the levels up to date first.
# Left empty, the views are taken as they stand, and the stage fails where
# a level's GDS, views or final layout is older than its inputs.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := gds-bank views-final-bank eco1-gds
# The tile's views are those of the delivered tile.
HANDOFF_DIR_bank := $(DIR_bank)
HANDOFF_DIR_tile := $(DIR_eco1)
HANDOFF_CONFIG_bank := $(DESIGN_bank)
HANDOFF_CONFIG_tile := $(DESIGN_tile)_eco1
HANDOFF_BUILD ?= $(HANDOFF_LEVELS)
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_bank := $(HANDOFF)/$(DESIGN_bank)
HANDOFF_tile := $(HANDOFF)/$(DESIGN_tile)

.PHONY: handoff handoff-check handoff-faults handoff-unchanged picture-units

# VIEWS
# Paths under build/handoff. The kit's extraction rules have one corner, so
# each level has one SPEF, which serves SS, TT and FF.
handoff_level_views = $(DESIGN_$(1))/$(DESIGN_$(1)).gds $(DESIGN_$(1))/$(DESIGN_$(1)).v \
  $(DESIGN_$(1))/$(DESIGN_$(1)).spef $(foreach mode,$(HANDOFF_MODES),$(DESIGN_$(1))/$(DESIGN_$(1)).$(mode).sdc)
HANDOFF_VIEWS := $(call handoff_level_views,bank) \
  $(DESIGN_bank)/$(DESIGN_bank).lef $(foreach corner,$(CORNERS),$(DESIGN_bank)/$(DESIGN_bank)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN_bank)/$(DESIGN_bank).budget.$(mode).sdc) \
  $(DESIGN_bank)/port_budgets.rst \
  $(call handoff_level_views,tile) \
  $(foreach level,bank tile,$(DESIGN_$(level))/floorplan.txt)

# Stages whose outputs the hand-off takes, as make stamps them.
HANDOFF_CURRENT = $(DIR_bank)/final/stamp.$(HASH_bank_final) $(DIR_bank)/final/gds.$(HASH_bank_gds) \
  $(DIR_bank)/views_final/stamp.$(HASH_bank_views_final) \
  $(DIR_eco1)/final/stamp.$(HASH_eco1_final) $(DIR_eco1)/final/gds.$(HASH_eco1_gds)

HASH_handoff = $(call content_hash,$(DIR_bank)/final/$(DESIGN_bank).def $(DIR_bank)/final/$(DESIGN_bank).gds \
  $(DIR_bank)/final/$(DESIGN_bank).v $(wildcard $(DIR_bank)/views_final/$(DESIGN_bank)*) \
  $(HANDOFF_DIR_tile)/final/$(DESIGN_tile).def $(HANDOFF_DIR_tile)/final/$(DESIGN_tile).gds $(HANDOFF_DIR_tile)/final/$(DESIGN_tile).v \
  $(foreach level,bank tile,$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_file,$(level),$(mode)))) \
  flow/open.tcl $(wildcard scripts/handoff_*) mk/handoff.mk,$(CORNERS) $(HANDOFF_MODES) $(PNR_RUN) $(GDS_EMPTY))

handoff: $(HANDOFF_BUILD)
	@for stamp in $(HANDOFF_CURRENT); do \
	  test -f $$stamp || { echo "handoff: FAIL, $$(dirname $$stamp) is older than its inputs; make $(HANDOFF_LEVELS) first"; exit 1; }; \
	done
	$(call stage,$(HANDOFF)/stamp.$(HASH_handoff))
	@$(MAKE) --no-print-directory handoff-check
	@+$(MAKE) --no-print-directory handoff-timing

$(HANDOFF)/stamp.%: PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/stamp.%:
	@echo "hand-off views"
	@rm -rf $(HANDOFF_bank) $(HANDOFF_tile) $(HANDOFF_LOGS) $(HANDOFF)/stamp.* $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_bank) $(HANDOFF_tile) $(HANDOFF_LOGS)

# bank: layout, abstract and parasitics of its final views
	@cp $(DIR_bank)/final/$(DESIGN_bank).gds $(DIR_bank)/final/$(DESIGN_bank).v $(DIR_bank)/views_final/$(DESIGN_bank).lef \
	  $(foreach corner,$(CORNERS),$(DIR_bank)/views_final/$(DESIGN_bank)_$(corner).lib) $(HANDOFF_bank)/
	@cp $(DIR_bank)/views_final/$(DESIGN_bank)_$(firstword $(CORNERS)).spef $(HANDOFF_bank)/$(DESIGN_bank).spef
	@python3 scripts/handoff_gds.py check --top $(HANDOFF_bank)/$(DESIGN_bank).gds --top-cell $(DESIGN_bank) \
	  --allow-empty '$(GDS_EMPTY)'

# tile: the GDS with the bank in it, the netlist and the parasitics
	@python3 scripts/handoff_gds.py merge --top $(HANDOFF_DIR_tile)/final/$(DESIGN_tile).gds \
	  --block $(HANDOFF_bank)/$(DESIGN_bank).gds --out $(HANDOFF_tile)/$(DESIGN_tile).gds
	@python3 scripts/handoff_gds.py check --top $(HANDOFF_tile)/$(DESIGN_tile).gds --top-cell $(DESIGN_tile) \
	  --block $(HANDOFF_bank)/$(DESIGN_bank).gds --allow-empty '$(GDS_EMPTY)'
	@cp $(HANDOFF_DIR_tile)/final/$(DESIGN_tile).v $(HANDOFF_tile)/
	@cp $(foreach level,bank tile,$(HANDOFF_DIR_$(level))/final/$(DESIGN_$(level)).odb) $(HANDOFF_LOGS)/
	@$(call flow_env,tile) FLOW_IN=$(HANDOFF_LOGS)/$(DESIGN_tile).odb HANDOFF_SPEF=$(HANDOFF_tile)/$(DESIGN_tile).spef \
	  $(PNR_RUN) scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_tile.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/spef_tile.log; exit 1; }

# constraints of both levels and modes, four sessions side by side
	@+$(MAKE) -s --no-print-directory $(TIMING_CELLS)
	@sessions=""; \
	$(foreach level,bank tile,$(foreach mode,$(HANDOFF_MODES),{ $(call handoff_sdc,$(level),$(mode)); } & sessions="$$sessions $$!";)) \
	failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
	grep -H "^worst slack\|handoff sdc" $(HANDOFF_LOGS)/sdc_*.log | sed 's|^.*/sdc_||; s|\.log:| |'; \
	test $$failed = 0
	@python3 scripts/handoff_budgets.py --design $(DESIGN_bank) --modes $(HANDOFF_MODES) \
	  --ports $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/$(DESIGN_bank).$(mode).ports.sdc) \
	  --resolved $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_bank)/$(DESIGN_bank).$(mode).sdc) \
	  --budget-sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_bank)/$(DESIGN_bank).budget.$(mode).sdc) \
	  --table $(HANDOFF_bank)/port_budgets.rst

# floorplan figures of both final layouts
	@$(foreach level,bank tile,$(call flow_env,$(level)) FLOW_IN=$(HANDOFF_LOGS)/$(DESIGN_$(level)).odb \
	  $(PNR_RUN) scripts/handoff_floorplan.tcl > $(HANDOFF_LOGS)/floorplan_$(level).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/floorplan_$(level).log; exit 1; }; \
	  grep "^floorplan figure:" $(HANDOFF_LOGS)/floorplan_$(level).log | cut -d' ' -f3- > $(HANDOFF_$(level))/floorplan.txt;)

	@python3 scripts/handoff_manifest.py write --root $(HANDOFF) --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with local changes')" \
	  --signoff $(foreach level,bank tile,$(HANDOFF_CONFIG_$(level))=$(BUILD)/signoff/$(HANDOFF_CONFIG_$(level))/report.json=$(HANDOFF_DIR_$(level))/final/$(DESIGN_$(level)).def) \
	  --note "parasitics: one extraction corner, as the kit's rules have one; each SPEF serves SS, TT and FF" \
	  --note "empty cells: the SRAM macros ($(GDS_EMPTY)), which have abstract views only" \
	  --note "clock ports: each rising edge of axi_clk within $(OFFSET_BUDGET_PS) ps of the rising edge of clk on which it falls, either way; the tile's SDC carries it as inter-clock uncertainty" \
	  $(HANDOFF_VIEWS)
	@rm $(foreach level,bank tile,$(HANDOFF_LOGS)/$(DESIGN_$(level)).odb)
	@+$(MAKE) -s --no-print-directory handoff-unchanged HANDOFF_STAMP=$*
	@touch $@

# The levels' outputs must be those that the stage started from, or the
# views would mix two layouts.
handoff-unchanged:
	@test "$(HASH_handoff)" = "$(HANDOFF_STAMP)" \
	  || { echo "handoff: FAIL, a layout or view of a level changed while the views were built; make handoff again"; exit 1; }

# CONSTRAINTS
# The tile's constraints are the delivered tile's joined SDC of each mode.
handoff_sdc_file = $(if $(filter tile,$(1)),$(call sdc_of,eco1,$(2)),constraints/$(DESIGN_$(1)).$(2).sdc)

# The project's SDC of level $(1) in mode $(2), with its reference registers
# named from the delivered netlist and parasitics, and for the bank one line
# a port for the budget table, in timing libraries as the project's own
# checks read them.
handoff_sdc = HANDOFF_TOP=$(DESIGN_$(1)) HANDOFF_CORNERS='$(CORNERS)' \
  $(foreach corner,$(CORNERS),HANDOFF_LIBS_$(corner)='$(call timing_libs,$(1),$(corner))') \
  HANDOFF_NETLIST=$(HANDOFF_$(1))/$(DESIGN_$(1)).v HANDOFF_SPEF=$(HANDOFF_$(1))/$(DESIGN_$(1)).spef \
  HANDOFF_SDC=$(call handoff_sdc_file,$(1),$(2)) HANDOFF_OUT=$(HANDOFF_$(1))/$(DESIGN_$(1)).$(2).sdc \
  HANDOFF_PORTS=$(if $(filter bank,$(1)),$(HANDOFF_LOGS)/$(DESIGN_$(1)).$(2).ports.sdc) \
  $(OWN_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1

# CHECK
# Every view is there, not empty, of its kind and as the manifest lists it.
handoff-check:
	@python3 scripts/handoff_manifest.py check --root $(HANDOFF) $(HANDOFF_VIEWS)

# TIMING OF THE VIEWS
# Each level is timed as delivered, on its own netlist, SPEF and SDC of each
# mode, one corner to a session, with the bank's hand-off Liberty under the
# tile. Setup and hold must not be negative at any corner, every clock must
# be propagated and every driven net annotated. Sessions run side by side;
# each leaves its verdict in its log, which the summary reads.
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_TIMING_JOBS := 6
HANDOFF_TIMING_SESSIONS := $(foreach level,bank tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(level)-$(mode)-$(corner))))

# Libraries of level $(1) at corner $(2) under the hand-off: the tile takes
# the bank's hand-off view of that corner.
handoff_timing_libs = $(filter-out %/$(DESIGN_bank)_$(2).lib,$(call timing_libs,$(1),$(2))) \
  $(if $(filter tile,$(1)),$(HANDOFF_bank)/$(DESIGN_bank)_$(2).lib)

# Level $(1) in mode $(2) at corner $(3), its view files under $(4), logged to $(5).
handoff_timing = HANDOFF_TOP=$(DESIGN_$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_LIBS='$(call handoff_timing_libs,$(1),$(3))' \
  HANDOFF_NETLIST=$(4)/$(DESIGN_$(1)).v HANDOFF_SPEF=$(4)/$(DESIGN_$(1)).spef HANDOFF_SDC=$(4)/$(DESIGN_$(1)).$(2).sdc \
  $(OWN_TIMER) scripts/handoff_timing.tcl > $(5) 2>&1

.PHONY: handoff-timing $(addprefix handoff-timing-,$(HANDOFF_TIMING_SESSIONS))

handoff-timing:
	@+$(MAKE) -s --no-print-directory $(TIMING_CELLS)
	@rm -rf $(HANDOFF_TIMING) && mkdir -p $(HANDOFF_TIMING)
	@+$(MAKE) -s -j$(HANDOFF_TIMING_JOBS) --no-print-directory $(addprefix handoff-timing-,$(HANDOFF_TIMING_SESSIONS))
	@failed=0; \
	for session in $(HANDOFF_TIMING_SESSIONS); do \
	  log=$(HANDOFF_TIMING)/$$session.log; \
	  line=$$(grep "^handoff timing " $$log 2>/dev/null | tail -1); \
	  if [ -z "$$line" ]; then echo "handoff timing $$session: FAIL, cannot run, see $$log"; failed=1; \
	  else echo "$$line"; case "$$line" in *": PASS, "*) ;; *) failed=1;; esac; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "handoff timing: PASS"; else echo "handoff timing: FAIL"; exit 1; fi

$(addprefix handoff-timing-,$(HANDOFF_TIMING_SESSIONS)): handoff-timing-%:
	@$(call handoff_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(HANDOFF_$(word 1,$(subst -, ,$*))),$(HANDOFF_TIMING)/$*.log) || true

# Each check must fail on a bad copy of the hand-off: one view missing, one
# empty, a tile GDS whose bank cell holds nothing, and a bank SDC that
# leaves its clock ideal.
HANDOFF_FAULTS := $(HANDOFF)/faults

handoff-faults:
	@+$(MAKE) -s --no-print-directory $(TIMING_CELLS)
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	@for case in missing empty; do \
	  mkdir -p $(HANDOFF_FAULTS)/$$case/$(DESIGN_bank) $(HANDOFF_FAULTS)/$$case/$(DESIGN_tile); \
	  for view in MANIFEST $(HANDOFF_VIEWS); do ln -s $(HANDOFF)/$$view $(HANDOFF_FAULTS)/$$case/$$view; done; \
	done
	@rm $(HANDOFF_FAULTS)/missing/$(DESIGN_tile)/$(DESIGN_tile).spef
	@rm $(HANDOFF_FAULTS)/empty/$(DESIGN_bank)/$(DESIGN_bank)_TT.lib && touch $(HANDOFF_FAULTS)/empty/$(DESIGN_bank)/$(DESIGN_bank)_TT.lib
	@$(call must_fail,hand-off check (missing SPEF),python3 scripts/handoff_manifest.py check --root $(HANDOFF_FAULTS)/missing $(HANDOFF_VIEWS))
	@$(call must_fail,hand-off check (empty Liberty),python3 scripts/handoff_manifest.py check --root $(HANDOFF_FAULTS)/empty $(HANDOFF_VIEWS))
	@python3 -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF_tile)/$(DESIGN_tile).gds'); \
	  layout.cell('$(DESIGN_bank)').clear(); layout.write('$(HANDOFF_FAULTS)/$(DESIGN_tile).gds')"
	@$(call must_fail,tile GDS check (empty bank cell),python3 scripts/handoff_gds.py check --top $(HANDOFF_FAULTS)/$(DESIGN_tile).gds \
	  --top-cell $(DESIGN_tile) --block $(HANDOFF_bank)/$(DESIGN_bank).gds --allow-empty '$(GDS_EMPTY)')
	@mkdir -p $(HANDOFF_FAULTS)/ideal
	@ln -s $(HANDOFF_bank)/$(DESIGN_bank).v $(HANDOFF_bank)/$(DESIGN_bank).spef $(HANDOFF_FAULTS)/ideal/
	@grep -v "^set_propagated_clock" $(HANDOFF_bank)/$(DESIGN_bank).func.sdc > $(HANDOFF_FAULTS)/ideal/$(DESIGN_bank).func.sdc
	@$(call must_fail,hand-off timing (SDC without propagated clocks),$(call handoff_timing,bank,func,TT,$(HANDOFF_FAULTS)/ideal,$(HANDOFF_FAULTS)/ideal/timing.log) \
	  ; grep "^handoff timing" $(HANDOFF_FAULTS)/ideal/timing.log; grep -q ": PASS" $(HANDOFF_FAULTS)/ideal/timing.log)

# PICTURE
# The placed tile for the README, of the layouts that the hand-off takes:
# banks, SRAMs and the top's cells coloured by unit, without routing or
# power grid.
picture-units: $(HANDOFF_BUILD)
	@mkdir -p $(HANDOFF)
	@python3 scripts/layout_picture_units.py --def $(HANDOFF_DIR_tile)/final/$(DESIGN_tile).def \
	  --block-def $(DIR_bank)/final/$(DESIGN_bank).def --lefs $(PICTURE_LEFS_tile) $(MACRO_LEFS_bank) \
	  --png $(HANDOFF)/$(DESIGN_tile)_units.png
