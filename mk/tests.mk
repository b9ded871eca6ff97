# BANK TESTBENCH
# The bench runs at each accepted pending table depth, in Verilator as sign-off builds it and in the
# project simulator. The runs match the bench's plusargs in designs/bfs_bank.json.
TEST_BUILD ?= $(CURDIR)/build/bank_tb
BANK_FILES ?= rtl/bfs_pkg.sv rtl/clock_gate.sv rtl/sram_bitmap.sv rtl/sram_frontier.sv rtl/sram_record.sv \
              $(sort $(wildcard rtl/bank_*.sv)) rtl/bfs_bank.sv
BANK_MODELS := tb/macros/fakeregfile_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv \
               $(wildcard tb/cells/*.sv)
BANK_TB_FILES := tb/bank_model.sv tb/bfs_bank_tb.sv
BANK_TB_DEPTHS := 4 8 16
BANK_TB_RUNS := test=directed test=evict test=backpressure test=backpressure_mixed test=reset \
                test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4
BANK_TB_PERIOD := +period_ns=0.943
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -j 4

.PHONY: test-bank $(addprefix test-bank-,$(BANK_TB_DEPTHS))

test-bank: $(addprefix test-bank-,$(BANK_TB_DEPTHS))

# Each run goes from zeros and from a random start state in Verilator, and once in four states in the simulator.
$(addprefix test-bank-,$(BANK_TB_DEPTHS)): test-bank-%:
	mkdir -p $(TEST_BUILD)/depth$*
	$(VERILATOR_BENCH) -DBANK_PENDING_DEPTH=$* --top-module bfs_bank_tb -Mdir $(TEST_BUILD)/depth$*/obj -o bench \
	  $(BANK_FILES) $(BANK_MODELS) $(BANK_TB_FILES) > $(TEST_BUILD)/depth$*/build.log 2>&1 \
	  || { grep -m10 '%Error' $(TEST_BUILD)/depth$*/build.log; exit 1; }
	failed=0; \
	for run in $(BANK_TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  name=$$(echo $$run | tr '=,' '__'); \
	  for start in zeros random; do \
	    log=$(TEST_BUILD)/depth$*/$$name.$$start.log; \
	    extra=""; \
	    [ $$start = random ] && extra="+verilator+rand+reset+2 +verilator+seed+$*"; \
	    $(TEST_BUILD)/depth$*/obj/bench $$args $$extra $(BANK_TB_PERIOD) > $$log 2>&1 || true; \
	    if grep -q '^BENCH PASS' $$log && ! grep -qE '^BENCH FAIL|%Error|%Fatal' $$log; then \
	      echo "depth $* $$args from $$start: BENCH PASS"; \
	    else \
	      echo "depth $* $$args from $$start: FAIL, see $$log"; grep -m5 '^ERROR' $$log; failed=1; \
	    fi; \
	  done; \
	  log=$(TEST_BUILD)/depth$*/$$name.simulator.log; \
	  $(SIM_RUN) -D BANK_PENDING_DEPTH=$* $(BANK_FILES) $(BANK_MODELS) $(BANK_TB_FILES) --top bfs_bank_tb \
	    $$args $(BANK_TB_PERIOD) > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "depth $* $$args in the simulator: BENCH PASS"; \
	  else \
	    echo "depth $* $$args in the simulator: FAIL, see $$log"; grep -m5 '^ERROR' $$log; failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ]

# ROUND TRIP
# The farthest-bank probe round trip on the whole tile, and the same bench on a copy whose crossbar holds
# each probe five cycles longer, which takes the planned 8 cycles over the limit of 12.
ROUNDTRIP_FAULT := tests/faults/roundtrip_extra_stages.patch

.PHONY: roundtrip roundtrip-fault

roundtrip:
	SIM_RUN='$(SIM_RUN)' tests/roundtrip/run.sh rtl $(TEST_BUILD)/roundtrip

roundtrip-fault:
	rm -rf $(TEST_BUILD)/roundtrip_fault && mkdir -p $(TEST_BUILD)/roundtrip_fault
	cp -r rtl $(TEST_BUILD)/roundtrip_fault/rtl
	patch -s -d $(TEST_BUILD)/roundtrip_fault -p1 < $(ROUNDTRIP_FAULT)
	if SIM_RUN='$(SIM_RUN)' tests/roundtrip/run.sh $(TEST_BUILD)/roundtrip_fault/rtl $(TEST_BUILD)/roundtrip_fault; then \
	  echo "roundtrip-fault: the bench passed a tile with an extra register"; exit 1; \
	else \
	  echo "roundtrip-fault: the bench failed, as it must"; \
	fi

# FOUR-STATE CHECK
# No control output of the tile may be unknown after reset, and a copy with one register left unreset must fail.
XCHECK_FAULT := tests/faults/xcheck_unreset_register.patch

.PHONY: xcheck xcheck-fault

xcheck:
	SIM_RUN='$(SIM_RUN)' tests/xcheck/run.sh rtl $(TEST_BUILD)/xcheck

xcheck-fault:
	rm -rf $(TEST_BUILD)/xcheck_fault && mkdir -p $(TEST_BUILD)/xcheck_fault
	cp -r rtl $(TEST_BUILD)/xcheck_fault/rtl
	patch -s -d $(TEST_BUILD)/xcheck_fault -p1 < $(XCHECK_FAULT)
	if SIM_RUN='$(SIM_RUN)' tests/xcheck/run.sh $(TEST_BUILD)/xcheck_fault/rtl $(TEST_BUILD)/xcheck_fault; then \
	  echo "xcheck-fault: the check passed a tile with an unreset register"; exit 1; \
	else \
	  echo "xcheck-fault: the check failed, as it must"; \
	fi

# WORKLOAD DRAWS
# The rated search at seeds 1 to 48 on one bench build, DRAWS_JOBS runs side by side. Every draw must reach
# 5.5 probes a cycle, and a run that fails, times out or prints no figure fails the target. The fault copy of
# the testbench prints no rate figure, so the target must fail on it.
DRAWS_RTL ?= rtl
DRAWS_TB ?= tb
DRAWS_JOBS ?= 6

.PHONY: workload-draws workload-draws-eco1 workload-draws-fault

workload-draws:
	BENCH_BUILD='$(VERILATOR_BENCH)' tests/workload_draws/run.sh $(DRAWS_RTL) $(DRAWS_TB) \
	  $(TEST_BUILD)/workload_draws $(DRAWS_JOBS)

workload-draws-eco1: eco-sources
	BENCH_BUILD='$(VERILATOR_BENCH)' tests/workload_draws/run.sh $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb \
	  $(TEST_BUILD)/workload_draws_eco1 $(DRAWS_JOBS)

workload-draws-fault:
	grep -q 'FIGURE %sprobes_per_cycle' $(DRAWS_TB)/bfs_tile_tb.sv
	rm -rf $(TEST_BUILD)/workload_draws_fault && mkdir -p $(TEST_BUILD)/workload_draws_fault
	cp -r $(DRAWS_TB) $(TEST_BUILD)/workload_draws_fault/tb
	sed -i '/"FIGURE %sprobes_per_cycle/d' $(TEST_BUILD)/workload_draws_fault/tb/bfs_tile_tb.sv
	! grep -q 'FIGURE %sprobes_per_cycle' $(TEST_BUILD)/workload_draws_fault/tb/bfs_tile_tb.sv
	if BENCH_BUILD='$(VERILATOR_BENCH)' tests/workload_draws/run.sh $(DRAWS_RTL) $(TEST_BUILD)/workload_draws_fault/tb \
	  $(TEST_BUILD)/workload_draws_fault $(DRAWS_JOBS); then \
	  echo "workload-draws-fault: the run passed a bench that prints no rate"; exit 1; \
	else \
	  echo "workload-draws-fault: the run failed, as it must"; \
	fi
