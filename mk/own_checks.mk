# OWN CHECKS
# Checks that sign-off does not make, on each level's final layout and on the
# parasitics that sign-off extracted from it. Each prints PASS or FAIL with
# its figure, and fails when it cannot run.
OWN_BUILD := $(BUILD)/own_checks
OWN_THREADS := 4
OWN_TIMER ?= sta -no_splash -exit
OWN_MODES := func shift
OWN_LEVELS := bank tile eco1
CONFIG_bank := $(DESIGN_bank)
CONFIG_tile := $(DESIGN_tile)
CONFIG_eco1 := $(DESIGN_tile)_eco1
SIGNED_bank := $(BUILD)/signoff/$(CONFIG_bank)
SIGNED_tile := $(BUILD)/signoff/$(CONFIG_tile)
SIGNED_eco1 := $(BUILD)/signoff/$(CONFIG_eco1)

.PHONY: $(foreach level,$(OWN_LEVELS),scan-chains-$(level) clock-slew-$(level) clock-tree-$(level) vt-share-$(level)) \
        flat-timing flat-timing-eco1 crossing-skew crossing-skew-eco1 own-checks signoff own-faults

# Constraints of level $(1) in mode $(2): the delivered tile's joined SDC
# holds the clock port offset too.
sdc_of = $(if $(filter eco1,$(1)),$(ECO_SOURCES)/constraints/$(DESIGN_tile).$(2).sdc,constraints/$(DESIGN_$(1)).$(2).sdc)

# LIBERTY FOR TIMING
# OpenSTA passes no rising edge through the clock gate while its SE is held
# at 1 (shift mode), so the gated registers would go untimed. The run-time
# copies of the sequential libraries drop that arc's condition.
$(OWN_BUILD)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

timing_cells = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(OWN_BUILD)/liberty/asap7sc7p5t_SEQ_%,$(call cell_libs,$(1)))
TIMING_CELLS := $(foreach corner,$(CORNERS),$(call timing_cells,$(corner)))

# Libraries of level $(1) at corner $(2): the bank's own view follows the corner.
timing_libs = $(call timing_cells,$(2)) $(subst _SS.lib,_$(2).lib,$(MACRO_LIBS_$(1)))

# A level's sign-off outputs must be newer than its final layout.
define signed_off
test -f $(DIR_$(1))/final/$(DESIGN_$(1)).def || { echo "$(2): FAIL, cannot run: no final layout $(DIR_$(1))/final/$(DESIGN_$(1)).def"; exit 1; }; \
test $(SIGNED_$(1))/layout/final.v -nt $(DIR_$(1))/final/$(DESIGN_$(1)).def \
  || { echo "$(2): FAIL, cannot run: sign-off outputs in $(SIGNED_$(1)) are missing or older than the final layout"; exit 1; }
endef

# SCAN CHAINS
# Each chain shifts random bits with scan_en high, in the final netlist with
# cell models from Liberty. Chain lengths come from the scan stitch log; the
# tile's chains 0 to 31 run through the banks, four to a bank.
SCAN_MODELS_bank := tb/cells/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS_bank),tb/macros/$(macro).sv)
SCAN_MODELS_tile := $(SCAN_MODELS_bank) tb/cells/ICGx2_ASAP7_75t_R.sv tb/macros/fakeram7_64x256.sv
SCAN_BLOCKS_tile := --netlist-blocks $(DIR_bank)/final/$(DESIGN_bank).v \
                    --block-log $(DIR_bank)/scan_stitch/scan_stitch.log --block-copies 8
SCAN_MODELS_eco1 := $(SCAN_MODELS_tile)
SCAN_BLOCKS_eco1 := $(SCAN_BLOCKS_tile)

$(foreach level,$(OWN_LEVELS),scan-chains-$(level)): scan-chains-%:
	@python3 scripts/check_scan_chains.py --label "scan chains $*" --top $(DESIGN_$*) \
	  --netlist $(DIR_$*)/final/$(DESIGN_$*).v $(SCAN_BLOCKS_$*) --clocks $(CLOCKS_$*) \
	  --stitch-log $(DIR_$*)/scan_stitch/scan_stitch.log --libs $(call cell_libs,TT) --models $(SCAN_MODELS_$*) \
	  --bench tests/scan/scan_tb.sv --out $(OWN_BUILD)/$*/scan --threads $(OWN_THREADS)

# CLOCK SLEW
# No SDC sets a clock-path transition limit, so the specification's 60 ps
# for clock-tree pins binds every pin of the tree at the typical corner,
# where sign-off holds the clock pins to it, and at the slow corner, where
# the specification wants the tree built to meet it. The fast corner is
# reported.
clock_slew = CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIMIT_CORNERS='TT SS' CHECK_LIMIT_PS=$(or $(6),60) \
  CHECK_LIBS='$(call timing_libs,$(1),$(3))' CHECK_TOP=$(DESIGN_$(1)) \
  CHECK_NETLIST=$(SIGNED_$(1))/layout/final.v CHECK_SPEF=$(SIGNED_$(1))/parasitics/$(3).spef \
  CHECK_SDC=$(or $(4),$(call sdc_of,$(1),$(2))) \
  $(OWN_TIMER) scripts/check_clock_slew.tcl > $(OWN_BUILD)/$(1)/clock_slew_$(2)_$(3)$(5).log 2>&1

# Run $(2) must exit 0 and print PASS on its line starting with $(3); it logs to $(1).
define judged
if $(2) && grep -q "^$(3).*: PASS" $(1); then \
  grep "^$(3)" $(1); \
else \
  grep "^$(3)" $(1) || echo "$(3): FAIL, cannot run, see $(1)"; failed=1; \
fi
endef

$(foreach level,$(OWN_LEVELS),clock-slew-$(level)): clock-slew-%: $(TIMING_CELLS)
	@mkdir -p $(OWN_BUILD)/$*
	@$(call signed_off,$*,clock slew $*)
	@failed=0; \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(CORNERS),\
	  $(call judged,$(OWN_BUILD)/$*/clock_slew_$(mode)_$(corner).log,$(call clock_slew,$*,$(mode),$(corner)),clock slew $(mode) $(corner));)) \
	worst=$$(awk '/^clock slew/ { corner = $$4; sub(":", "", corner); \
	  for (i = 1; i < NF; i++) if ($$i == "worst" && $$(i + 1) > most[corner]) most[corner] = $$(i + 1) } \
	  END { printf "worst %s ps at TT, %s at SS (limit 60 at both), %s at FF", most["TT"], most["SS"], most["FF"] }' \
	  $(OWN_BUILD)/$*/clock_slew_*_??.log); \
	if [ $$failed = 0 ]; then echo "clock slew $*: PASS, $$worst"; else echo "clock slew $*: FAIL, $$worst"; exit 1; fi

# CLOCK TREES
# Insertion delay and skew of each clock in functional mode, at the typical
# and slow corners, on sign-off's parasitics. A figure to record, with no
# limit of its own; the run fails only when it cannot read them.
CLOCK_TREE_CORNERS := TT SS
clock_tree = CHECK_LABEL='$(1) $(2)' CHECK_OUT=$(OWN_BUILD)/$(1) CHECK_LIBS='$(call timing_libs,$(1),$(2))' \
  CHECK_TOP=$(DESIGN_$(1)) CHECK_NETLIST=$(SIGNED_$(1))/layout/final.v CHECK_SPEF=$(SIGNED_$(1))/parasitics/$(2).spef \
  CHECK_SDC=$(or $(3),$(call sdc_of,$(1),func)) \
  $(OWN_TIMER) scripts/clock_tree_report.tcl > $(OWN_BUILD)/$(1)/clock_tree_$(2)$(4).log 2>&1

$(foreach level,$(OWN_LEVELS),clock-tree-$(level)): clock-tree-%: $(TIMING_CELLS)
	@mkdir -p $(OWN_BUILD)/$*
	@$(call signed_off,$*,clock tree $*)
	@failed=0; \
	$(foreach corner,$(CLOCK_TREE_CORNERS),\
	  $(call judged,$(OWN_BUILD)/$*/clock_tree_$(corner).log,$(call clock_tree,$*,$(corner)),clock tree $* $(corner));) \
	if [ $$failed = 0 ]; then echo "clock tree $*: PASS, figures above"; else echo "clock tree $*: FAIL"; exit 1; fi

# SLVT SHARE
$(foreach level,$(OWN_LEVELS),vt-share-$(level)): vt-share-%:
	@python3 scripts/check_vt_share.py --label "SLVT share $*" --limit 35 $(DIR_$*)/final/$(DESIGN_$*).v

# FLAT TIMING
# Both levels' netlists, the tile's parasitics and the bank's for each copy;
# the mirrored copies share the bank's netlist and parasitics. Setup at the
# slow corner, hold at the slow and fast ones.
FLAT_CHECKS_SS := setup hold
FLAT_CHECKS_FF := hold
flat_libs = $(call timing_cells,$(1)) $(filter-out %/$(DESIGN_bank)_SS.lib,$(MACRO_LIBS_tile)) $(MACRO_LIBS_bank)
# The top level is the frozen tile or, with level eco1, the delivered one.
flat_timing = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_CHECKS='$(FLAT_CHECKS_$(2))' CHECK_LIBS='$(call flat_libs,$(2))' \
  CHECK_TOP=$(DESIGN_tile) CHECK_NETLIST='$(SIGNED_$(3))/layout/final.v $(SIGNED_bank)/layout/final.v' \
  CHECK_SPEF=$(SIGNED_$(3))/parasitics/$(2).spef CHECK_BLOCK=$(DESIGN_bank) CHECK_BLOCK_COPIES=8 \
  CHECK_BLOCK_SPEF=$(SIGNED_bank)/parasitics/$(2).spef CHECK_SDC=$(call sdc_of,$(3),$(1)) \
  CHECK_TYPICAL_ONLY='*/fakeram* */fakeregfile*' \
  $(OWN_TIMER) scripts/flat_timing.tcl > $(OWN_BUILD)/$(3)/flat_timing_$(1)_$(2).log 2>&1

define flat_timing_target
$(1): $$(TIMING_CELLS)
	@mkdir -p $$(OWN_BUILD)/$(2)
	@$$(call signed_off,$(2),$(3))
	@$$(call signed_off,bank,$(3))
	@failed=0; \
	$$(foreach mode,$$(OWN_MODES),$$(foreach corner,SS FF,\
	  $$(call judged,$$(OWN_BUILD)/$(2)/flat_timing_$$(mode)_$$(corner).log,$$(call flat_timing,$$(mode),$$(corner),$(2)),$(3) $$(mode) $$(corner));)) \
	worst=$$$$(awk '/^flat timing/ { for (i = 1; i < NF; i++) if ($$$$(i + 1) == "WNS") { \
	    value = $$$$(i + 2) + 0; if (!($$$$i in least) || value < least[$$$$i]) least[$$$$i] = value } } \
	  END { printf "setup WNS %s ps, hold WNS %s ps", least["setup"], least["hold"] }' \
	  $$(OWN_BUILD)/$(2)/flat_timing_*.log); \
	if [ $$$$failed = 0 ]; then echo "$(3): PASS, $$$$worst"; else echo "$(3): FAIL, $$$$worst"; exit 1; fi
endef

$(eval $(call flat_timing_target,flat-timing,tile,flat timing))
$(eval $(call flat_timing_target,flat-timing-eco1,eco1,flat timing))

# CROSSING SKEW
# Clock latency at both registers of each path through a bank's ports, in the
# flat setup above, with up to 100 paths into each endpoint. A figure to
# record: skew past 30 ps is counted, and the run fails only when it cannot
# measure.
CROSSING_CORNERS := SS TT
CROSSING_PATHS := 100
CROSSING_SKEW_PS := 30
crossing_skew = CHECK_MODE=func CHECK_CORNER=$(1) CHECK_LIBS='$(call flat_libs,$(1))' \
  CHECK_TOP=$(DESIGN_tile) CHECK_NETLIST='$(SIGNED_$(2))/layout/final.v $(SIGNED_bank)/layout/final.v' \
  CHECK_SPEF=$(SIGNED_$(2))/parasitics/$(1).spef CHECK_BLOCK=$(DESIGN_bank) CHECK_BLOCK_COPIES=8 \
  CHECK_BLOCK_SPEF=$(SIGNED_bank)/parasitics/$(1).spef CHECK_SDC=$(call sdc_of,$(2),func) \
  CHECK_TYPICAL_ONLY='*/fakeram* */fakeregfile*' CHECK_ENDPOINT_PATHS=$(CROSSING_PATHS) \
  CHECK_SKEW_PS=$(CROSSING_SKEW_PS) CHECK_THREADS=$(OWN_THREADS) \
  $(OWN_TIMER) scripts/crossing_skew.tcl > $(OWN_BUILD)/$(2)/crossing_skew_$(1).log 2>&1

define crossing_skew_target
$(1): $$(TIMING_CELLS)
	@mkdir -p $$(OWN_BUILD)/$(2)
	@$$(call signed_off,$(2),crossing skew)
	@$$(call signed_off,bank,crossing skew)
	@failed=0; \
	$$(foreach corner,$$(CROSSING_CORNERS),\
	  $$(call judged,$$(OWN_BUILD)/$(2)/crossing_skew_$$(corner).log,$$(call crossing_skew,$$(corner),$(2)),crossing skew func $$(corner));) \
	worst=$$$$(awk '/^crossing skew func [A-Z][A-Z]: / { corner = $$$$4; sub(":", "", corner); \
	    if ($$$$5 != "PASS,") { text = text sep "none at " corner; sep = ", "; next } \
	    for (i = 1; i < NF; i++) { if ($$$$i == "skew" && $$$$(i - 1) == "worst") skew = $$$$(i + 1); if ($$$$i == "banks") over = $$$$(i - 3) } \
	    text = text sprintf("%s%s ps at %s (%s banks over $$(CROSSING_SKEW_PS) ps)", sep, skew, corner, over); sep = ", " } \
	  END { printf "worst skew %s", text }' \
	  $$(foreach corner,$$(CROSSING_CORNERS),$$(OWN_BUILD)/$(2)/crossing_skew_$$(corner).log)); \
	if [ $$$$failed = 0 ]; then echo "crossing skew: PASS, $$$$worst"; else echo "crossing skew: FAIL, $$$$worst"; exit 1; fi
endef

$(eval $(call crossing_skew_target,crossing-skew,tile))
$(eval $(call crossing_skew_target,crossing-skew-eco1,eco1))

# CLOCK PORT OFFSET
# The delivered tile's crossings between clk and axi_clk, timed on its own
# constraints without the offset budget, in both modes at SS and FF. Each
# crossing's worst slack is the offset that it allows, and the check fails
# when either direction allows less than the budget that the offset SDC sets.
OFFSET_BUDGET_PS = $(shell sed -n 's/^set port_offset \([0-9.]*\).*/\1/p' $(ECO_SDC_OFFSET))
OFFSET_CORNERS := SS FF
clock_offset = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS='$(call timing_libs,eco1,$(2))' CHECK_TOP=$(DESIGN_tile) \
  CHECK_NETLIST=$(SIGNED_eco1)/layout/final.v CHECK_SPEF=$(SIGNED_eco1)/parasitics/$(2).spef \
  CHECK_SDC=constraints/$(DESIGN_tile).$(1).sdc CHECK_TYPICAL_ONLY= CHECK_BUDGET_PS=$(or $(3),$(OFFSET_BUDGET_PS)) \
  $(OWN_TIMER) scripts/clock_offset.tcl > $(OWN_BUILD)/eco1/clock_offset_$(1)_$(2)$(4).log 2>&1

.PHONY: clock-offset-eco1

clock-offset-eco1: $(TIMING_CELLS)
	@mkdir -p $(OWN_BUILD)/eco1
	@$(call signed_off,eco1,clock offset)
	@test -n "$(OFFSET_BUDGET_PS)" || { echo "clock offset: FAIL, cannot run: no port_offset in $(ECO_SDC_OFFSET)"; exit 1; }
	@failed=0; \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(OFFSET_CORNERS),\
	  $(call judged,$(OWN_BUILD)/eco1/clock_offset_$(mode)_$(corner).log,$(call clock_offset,$(mode),$(corner)),clock offset $(mode) $(corner));)) \
	allowed=$$(awk '/^clock offset .*(PASS|FAIL), lead/ { for (i = 1; i < NF; i++) { \
	    if ($$i == "lead" && (!seen || $$(i + 1) < lead)) lead = $$(i + 1); if ($$i == "lag" && (!seen || $$(i + 1) < lag)) lag = $$(i + 1) } seen = 1 } \
	  END { if (seen) printf "axi_clk may lead clk by %s ps and lag it by %s ps", lead, lag; else printf "no figure" }' \
	  $(OWN_BUILD)/eco1/clock_offset_*_??.log); \
	if [ $$failed = 0 ]; then echo "clock offset: PASS, $$allowed (budget $(OFFSET_BUDGET_PS) ps each way)"; \
	else echo "clock offset: FAIL, $$allowed (budget $(OFFSET_BUDGET_PS) ps each way)"; exit 1; fi

# ALL CHECKS
# Every check runs, each into a log of its own, and a summary line is printed
# for each. The target fails if any check fails.
OWN_CHECKS := $(foreach level,$(OWN_LEVELS),scan-chains-$(level) clock-slew-$(level) clock-tree-$(level) vt-share-$(level)) \
              flat-timing crossing-skew roundtrip xcheck check-floorplan check-floorplan-tile \
              flat-timing-eco1 crossing-skew-eco1 clock-offset-eco1 roundtrip-eco1 xcheck-eco1 check-floorplan-eco1 \
              workload-draws-eco1

# Records $(2) as PASS or FAIL in the summary, with the last line of its log $(1).
define summarize
if { $(3); } > $(1) 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $(2): $$(grep -v '^make' $(1) | tail -1)" >> $(OWN_BUILD)/summary.txt
endef

own-checks:
	@mkdir -p $(OWN_BUILD) && rm -f $(OWN_BUILD)/summary.txt
	@$(foreach check,$(OWN_CHECKS),$(call summarize,$(OWN_BUILD)/$(check).log,$(check),$(MAKE) --no-print-directory $(check));)
	@cat $(OWN_BUILD)/summary.txt
	@! grep -q '^FAIL' $(OWN_BUILD)/summary.txt

# SIGN-OFF
# Each level is built and signed off, the bank first, since the tile reads its
# views, and the delivered tile last, since its frozen table reads the tile's
# layout. Only SIGNOFF PASS counts: an open item fails here too. The tile's
# back end names its last target in SIGNOFF_BUILD_tile. SIGNOFF_ARGS adds
# options to each level's run, such as --release or --record.
SIGNOFF_BUILD_bank ?= gds-bank views-final-bank
SIGNOFF_BUILD_tile ?= gds-tile
SIGNOFF_BUILD_eco1 ?= eco1-gds
SIGNOFF_ARGS ?=

define signoff_level
$(call summarize,$(OWN_BUILD)/build-$(1).log,build $(CONFIG_$(1)),$(MAKE) --no-print-directory $(SIGNOFF_BUILD_$(1))); \
$(call summarize,$(OWN_BUILD)/signoff-$(1).log,signoff $(CONFIG_$(1)),\
  signoff run signoff/$(CONFIG_$(1)).toml $(SIGNOFF_ARGS) --out build/signoff/$(CONFIG_$(1)) && grep -q '^SIGNOFF PASS' $(OWN_BUILD)/signoff-$(1).log)
endef

signoff:
	@mkdir -p $(OWN_BUILD) && rm -f $(OWN_BUILD)/summary.txt
	@$(foreach level,$(OWN_LEVELS),$(call signoff_level,$(level));)
	@$(foreach check,$(OWN_CHECKS),$(call summarize,$(OWN_BUILD)/$(check).log,$(check),$(MAKE) --no-print-directory $(check));)
	@cat $(OWN_BUILD)/summary.txt
	@! grep -q '^FAIL' $(OWN_BUILD)/summary.txt

# FAULTS
# Each check must fail on a bad copy of the bank: two chains cut (one inside,
# one at its scan_in port), a clock-path transition limit of 20 ps in the
# SDC, the tree's own limit at SS lowered to 40 ps, an SDC without clocks for
# the clock tree report, RVT cells turned into SLVT ones, and a clock period
# of 800 ps. The tile's floorplan check must fail when the crossbar's cells
# move one pair pitch south, where they stood in release 1.2. The clock
# offset check must fail on the delivered tile against a budget of 500 ps.
FAULTS := $(OWN_BUILD)/faults

# Passes when the command $(2), a check of $(1), fails.
define must_fail
if $(2); then echo "$(1): the check passed a bad input"; exit 1; else echo "$(1): failed, as it must"; fi
endef

own-faults: $(TIMING_CELLS)
	@mkdir -p $(FAULTS)/bank
	@$(call flow_env,tile) FLOW_IN=$(DIR_tile)/global_place/$(DESIGN_tile).odb MOVE_OUT=$(FAULTS)/$(DESIGN_tile).moved.odb \
	  MOVE_UNIT=u_probe_xbar MOVE_X=0 MOVE_Y=-69.5 $(PNR_RUN) scripts/move_unit.tcl > $(FAULTS)/move_unit.log 2>&1 \
	  || { tail -5 $(FAULTS)/move_unit.log; exit 1; }
	@$(call must_fail,crossbar place,$(call flow_env,tile) FLOW_IN=$(FAULTS)/$(DESIGN_tile).moved.odb \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(FAULTS)/check_floorplan_tile.log 2>&1 \
	  ; grep "check floorplan: crossbar\|centroid" $(FAULTS)/check_floorplan_tile.log; \
	  ! grep -q "FAIL the crossbar's centroid" $(FAULTS)/check_floorplan_tile.log)
	@sed -e '0,/\.SI([^)]*)/s//.SI(scan_en)/' -e 's/\.A(scan_in\[3\])/.A(scan_en)/' \
	  $(DIR_bank)/final/bfs_bank.v > $(FAULTS)/bfs_bank.scan.v
	@$(call must_fail,scan chains,python3 scripts/check_scan_chains.py --label "scan chains (cut)" --top bfs_bank \
	  --netlist $(FAULTS)/bfs_bank.scan.v --clocks $(CLOCKS_bank) --stitch-log $(DIR_bank)/scan_stitch/scan_stitch.log \
	  --libs $(call cell_libs,TT) --models $(SCAN_MODELS_bank) --bench tests/scan/scan_tb.sv \
	  --out $(FAULTS)/scan --threads $(OWN_THREADS))
	@{ cat $(SDC_bank); echo 'set_max_transition -clock_path 20 [get_clocks clk]'; } > $(FAULTS)/bfs_bank.slew.sdc
	@$(call must_fail,clock slew,$(call clock_slew,bank,func,TT,$(FAULTS)/bfs_bank.slew.sdc,_limit20) \
	  ; grep "^clock slew" $(OWN_BUILD)/bank/clock_slew_func_TT_limit20.log; \
	  grep -q ": PASS" $(OWN_BUILD)/bank/clock_slew_func_TT_limit20.log)
	@$(call must_fail,clock slew at SS,$(call clock_slew,bank,func,SS,,_limit40,40) \
	  ; grep "^clock slew" $(OWN_BUILD)/bank/clock_slew_func_SS_limit40.log; \
	  grep -q ": PASS" $(OWN_BUILD)/bank/clock_slew_func_SS_limit40.log)
	@grep -v 'create_clock\|create_generated_clock' $(SDC_bank) > $(FAULTS)/bfs_bank.noclock.sdc
	@$(call must_fail,clock tree,$(call clock_tree,bank,TT,$(FAULTS)/bfs_bank.noclock.sdc,_noclock) \
	  ; grep "^clock tree" $(OWN_BUILD)/bank/clock_tree_TT_noclock.log; \
	  grep -q ": PASS" $(OWN_BUILD)/bank/clock_tree_TT_noclock.log)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(DIR_bank)/final/bfs_bank.v > $(FAULTS)/bfs_bank.slvt.v
	@$(call must_fail,SLVT share,python3 scripts/check_vt_share.py --label "SLVT share (all SLVT)" $(FAULTS)/bfs_bank.slvt.v)
	@sed 's/-period 943/-period 800/' $(SDC_bank) > $(FAULTS)/bfs_bank.period.sdc
	@$(call must_fail,flat timing,CHECK_MODE=func CHECK_CORNER=SS CHECK_CHECKS='setup hold' \
	  CHECK_LIBS='$(call timing_libs,bank,SS)' CHECK_TOP=bfs_bank CHECK_NETLIST=$(SIGNED_bank)/layout/final.v \
	  CHECK_SPEF=$(SIGNED_bank)/parasitics/SS.spef CHECK_BLOCK= CHECK_BLOCK_COPIES=0 CHECK_BLOCK_SPEF= \
	  CHECK_SDC=$(FAULTS)/bfs_bank.period.sdc CHECK_TYPICAL_ONLY='*/fakeram* */fakeregfile*' \
	  $(OWN_TIMER) scripts/flat_timing.tcl > $(FAULTS)/flat_timing.log 2>&1 \
	  ; grep "^flat timing" $(FAULTS)/flat_timing.log; grep -q ": PASS" $(FAULTS)/flat_timing.log)
	@mkdir -p $(OWN_BUILD)/eco1
	@$(call must_fail,clock offset,$(call clock_offset,func,SS,500,_budget500) \
	  ; grep "^clock offset" $(OWN_BUILD)/eco1/clock_offset_func_SS_budget500.log; \
	  grep -q ": PASS" $(OWN_BUILD)/eco1/clock_offset_func_SS_budget500.log)
