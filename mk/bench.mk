# Testbench of srr_top: every run in Verilator and in the simulator of tools/sim.mk.

BENCH_BUILD := $(BUILD)/bench
BENCH_TOP := srr_tb
BENCH_PERIOD := 9.259
BENCH_THREADS := 3
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_RTL := rtl/srr_pkg.sv $(sort $(filter-out rtl/srr_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/sram_trace_pkg.sv tb/srr_ref_pkg.sv $(sort $(wildcard tb/models/*.sv)) \
                 $(BENCH_RTL) tb/srr_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)
BENCH_CELLS := $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v

# one entry per run, plusargs joined by commas. The sign-off command takes
# at most 12 runs, so its list in signoff/designs leaves out smoke, which
# runs here and, with one lane, in CI.
# Four runs begin with one reset alone from a random start state (the
# reset_alone start of the bench). A run with verilator+rand+reset+2 starts
# from a random state drawn from its own verilator+seed, in both simulators,
# and one with verilator+rand+reset+1 from all ones.
BENCH_ALONE_CORE_3 := test=hazards,reset_alone=core,verilator+rand+reset+2,verilator+seed+3
BENCH_ALONE_CORE_13 := test=coates,reset_alone=core,verilator+rand+reset+2,verilator+seed+13
BENCH_ALONE_AXI_5 := test=axi,reset_alone=axi,verilator+rand+reset+2,verilator+seed+5
BENCH_ALONE_AXI_11 := test=random,seed=1,reset_alone=axi,verilator+rand+reset+2,verilator+seed+11
BENCH_RUNS := test=smoke $(BENCH_ALONE_CORE_3) $(BENCH_ALONE_CORE_13) test=workload test=hold test=relabel \
              test=resets test=reset_min,verilator+rand+reset+2,verilator+seed+7 $(BENCH_ALONE_AXI_5) \
              $(BENCH_ALONE_AXI_11) test=relabel_settings test=frame test=reset_edges,verilator+rand+reset+1

BENCH_BINARY := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-sim bench-build

# both simulators and the partition bench run to the end before a failure is reported
bench:
	@status=0; \
	$(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
	$(MAKE) --no-print-directory bench-partition || status=1; \
	exit $$status

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_HEADERS)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  +incdir+tb --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator \
	  $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/verilator.log; exit 1)

# A run passes when its last line is BENCH PASS and nothing reports an error.
bench-verilator: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD)"; \
	  log=$(BENCH_BUILD)/logs/verilator-$${run//[,+=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e '^%Error' -e 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-60s %6.1f s\n' "$$run" $$seconds; \
	  else \
	    printf 'FAIL  %-60s %6.1f s\n' "$$run" $$seconds; failed=1; \
	  fi; \
	done; \
	exit $$failed

bench-sim: $(BENCH_SOURCES) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_BUILD)/logs $(SIM_CACHE)
	@printf '%s\n' +incdir+tb $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_BUILD)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD)"; \
	  seed=1; \
	  extra=""; \
	  case "$$run" in \
	    *verilator+rand+reset+2*) \
	      seed=$$(echo "$$run" | sed -n 's/.*verilator+seed+\([0-9][0-9]*\).*/\1/p'); \
	      if [ -z "$$seed" ]; then \
	        printf 'FAIL  %-60s no verilator+seed for its random start\n' "$$run"; failed=1; continue; \
	      fi; \
	      extra="$(call sim_random_start,$$seed)";; \
	    *verilator+rand+reset+1*) \
	      extra="$(sim_ones_start)";; \
	  esac; \
	  log=$(BENCH_BUILD)/logs/sim-$${run//[,+=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(BENCH_BUILD)/files.f,$(BENCH_TOP),$$seed,$$extra,$$args) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v -e "$(SIM_LOG_NOTE)" -e "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-60s %6.1f s\n' "$$run" $$seconds; \
	  else \
	    printf 'FAIL  %-60s %6.1f s\n' "$$run" $$seconds; failed=1; \
	  fi; \
	done; \
	exit $$failed

# BENCH CHECK CASES
# Each case runs the bench in the simulator on a copy of the RTL with one
# fault from tests/cases, and every run must fail with the check's own
# message. The last case leaves out the seed of a random start.
# A response flop kept through the AXI reset starts at 1 from all ones and
# fails so early that the bench prints no later error, so that case starts
# reset_edges from the random state of seed 2, where it starts at 0.
BENCH_CASES_BUILD := $(BUILD)/bench-cases
comma := ,

# $(call bench_case,NAME,PATCH,FILE,RUNS,MESSAGE)
bench_case = \
	mkdir -p $(BENCH_CASES_BUILD)/$(1)/rtl; \
	patch -s -o $(BENCH_CASES_BUILD)/$(1)/rtl/$(3) rtl/$(3) tests/cases/$(2).patch || exit 1; \
	$(MAKE) --no-print-directory bench-sim BENCH_BUILD=$(BENCH_CASES_BUILD)/$(1) \
	  SIM_CACHE=$(BENCH_CASES_BUILD)/$(1)/sim-cache BENCH_RUNS="$(4)" \
	  BENCH_RTL="$(filter-out rtl/$(3),$(BENCH_RTL)) $(BENCH_CASES_BUILD)/$(1)/rtl/$(3)" \
	  > $(BENCH_CASES_BUILD)/$(1).log 2>&1; \
	if grep -q '^PASS' $(BENCH_CASES_BUILD)/$(1).log; then \
	  cat $(BENCH_CASES_BUILD)/$(1).log; echo "bench-reset-cases: $(1) passes a run"; exit 1; fi; \
	for run in $(4); do \
	  grep -q -e "$(strip $(5))" $(BENCH_CASES_BUILD)/$(1)/logs/sim-$${run//[,+=]/_}.log || \
	    { echo "bench-reset-cases: $(1) fails $$run for another reason"; exit 1; }; \
	done; \
	echo "bench-reset-cases: $(1) fails every run with \"$(strip $(5))\", as it must"

.PHONY: bench-reset-cases

bench-reset-cases:
	@$(call bench_case,ready_join_axi_alone,bench_ready_join_axi_reset,srr_top.sv,\
	  $(BENCH_ALONE_CORE_3) $(BENCH_ALONE_AXI_11),cycles in and after axi_rst_n alone)
	@$(call bench_case,ready_join_axi_traffic,bench_ready_join_axi_reset,srr_top.sv,test=resets,\
	  outside a core reset and its clear)
	@$(call bench_case,skipped_kept,bench_skipped_kept,bank_ctrl.sv,test=resets,\
	  read of 0x03[0-9A-Fa-f] after .* under the core-reset rule)
	@$(call bench_case,bvalid_kept,bench_bvalid_kept,axi_regs.sv,\
	  test=reset_edges$(comma)verilator+rand+reset+2$(comma)verilator+seed+2,\
	  response after both resets across a FILTER write)
	@mkdir -p $(BENCH_CASES_BUILD)
	@if $(MAKE) --no-print-directory bench-sim BENCH_BUILD=$(BENCH_CASES_BUILD)/no_seed \
	    SIM_CACHE=$(BENCH_CASES_BUILD)/no_seed/sim-cache BENCH_RUNS="test=reset_min,verilator+rand+reset+2" > $(BENCH_CASES_BUILD)/no_seed.log 2>&1 \
	    || ! grep -q "no verilator+seed for its random start" $(BENCH_CASES_BUILD)/no_seed.log; then \
	  cat $(BENCH_CASES_BUILD)/no_seed.log; echo "bench-reset-cases: a random start with no seed is not refused"; exit 1; fi
	@echo "bench-reset-cases: a random start with no seed is refused, as it must"

# LANE TESTBENCH
# corr_lane alone, every case of the lane case file, in both simulators.
LANE_BUILD := $(BENCH_BUILD)/lane
LANE_TOP := lane_tb
LANE_CASES := tests/cases/lane_cases.txt
LANE_RTL := rtl/clock_gate.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/corr_lane.sv
LANE_SOURCES := tb/srr_ref_pkg.sv $(LANE_RTL) tb/lane_tb.sv
LANE_BINARY := $(LANE_BUILD)/verilator/V$(LANE_TOP)
LANE_ARGS = +cases_file=$(LANE_CASES) +cases=$$(grep -c '^C ' $(LANE_CASES)) +period_ns=$(BENCH_PERIOD)

# A run passes when its last line is BENCH PASS and nothing reports an error.
lane_judge = \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && [ "$$(grep -v -e "$(SIM_LOG_NOTE)" -e "^- " $(1) | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q -e '^%Error' -e 'BENCH FAIL' $(1); then \
	  printf 'PASS  %-60s %6.1f s\n' "$(2)" $$seconds; \
	else \
	  printf 'FAIL  %-60s %6.1f s\n' "$(2)" $$seconds; \
	  grep -e '^FAIL' -e '^ERROR' $(1) | head -n 20; \
	  exit 1; \
	fi

.PHONY: bench-lane bench-lane-verilator bench-lane-sim

bench-lane:
	@status=0; \
	$(MAKE) --no-print-directory bench-lane-verilator || status=1; \
	$(MAKE) --no-print-directory bench-lane-sim || status=1; \
	exit $$status

$(LANE_BINARY): $(LANE_SOURCES)
	mkdir -p $(LANE_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(LANE_TOP) -Mdir $(LANE_BUILD)/verilator \
	  $(BENCH_CELLS) $(LANE_SOURCES) > $(LANE_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(LANE_BUILD)/verilator.log; exit 1)

bench-lane-verilator: $(LANE_BINARY)
	@mkdir -p $(LANE_BUILD)
	@log=$(LANE_BUILD)/verilator.run.log; \
	start=$$(date +%s.%N); \
	$(LANE_BINARY) $(LANE_ARGS) > $$log 2>&1; \
	status=$$?; \
	$(call lane_judge,$$log,verilator lane_tb)

bench-lane-sim: $(LANE_SOURCES)
	@mkdir -p $(LANE_BUILD) $(SIM_CACHE)
	@printf '%s\n' $(BENCH_CELLS) $(LANE_SOURCES) > $(LANE_BUILD)/files.f
	@log=$(LANE_BUILD)/sim.run.log; \
	start=$$(date +%s.%N); \
	$(call sim_run,$(LANE_BUILD)/files.f,$(LANE_TOP),1,,$(LANE_ARGS)) > $$log 2>&1; \
	status=$$?; \
	$(call lane_judge,$$log,simulator lane_tb)

# PARTITION TESTBENCH
# srr_partition alone, with its result credits returned one at a time.
PARTITION_BUILD := $(BENCH_BUILD)/partition
PARTITION_TOP := partition_tb
PARTITION_RTL := rtl/srr_pkg.sv rtl/clock_gate.sv rtl/sram_2p_512x32.sv rtl/ts_ingress.sv rtl/bank_ctrl.sv \
                 rtl/hist_bank.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/corr_lane.sv rtl/result_out.sv \
                 rtl/srr_partition.sv
PARTITION_SOURCES := tb/sram_trace_pkg.sv tb/srr_ref_pkg.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
                     $(PARTITION_RTL) tb/partition_tb.sv
PARTITION_BINARY := $(PARTITION_BUILD)/verilator/V$(PARTITION_TOP)
PARTITION_RUNS := test=credits,seed=1 test=credits,seed=2 test=credits,seed=3

.PHONY: bench-partition bench-partition-verilator bench-partition-sim

bench-partition:
	@status=0; \
	$(MAKE) --no-print-directory bench-partition-verilator || status=1; \
	$(MAKE) --no-print-directory bench-partition-sim || status=1; \
	exit $$status

$(PARTITION_BINARY): $(PARTITION_SOURCES)
	mkdir -p $(PARTITION_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(PARTITION_TOP) -Mdir $(PARTITION_BUILD)/verilator \
	  $(BENCH_CELLS) $(PARTITION_SOURCES) > $(PARTITION_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(PARTITION_BUILD)/verilator.log; exit 1)

bench-partition-verilator: $(PARTITION_BINARY)
	@failed=0; \
	for run in $(PARTITION_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD)"; \
	  log=$(PARTITION_BUILD)/verilator-$${run//[,+=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(PARTITION_BINARY) $$args > $$log 2>&1; \
	  status=$$?; \
	  ( $(call lane_judge,$$log,verilator $$run) ) || failed=1; \
	done; \
	exit $$failed

bench-partition-sim: $(PARTITION_SOURCES)
	@mkdir -p $(PARTITION_BUILD) $(SIM_CACHE)
	@printf '%s\n' $(BENCH_CELLS) $(PARTITION_SOURCES) > $(PARTITION_BUILD)/files.f
	@failed=0; \
	for run in $(PARTITION_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD)"; \
	  log=$(PARTITION_BUILD)/sim-$${run//[,+=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(PARTITION_BUILD)/files.f,$(PARTITION_TOP),1,,$$args) > $$log 2>&1; \
	  status=$$?; \
	  ( $(call lane_judge,$$log,simulator $$run) ) || failed=1; \
	done; \
	exit $$failed

# ONE-LANE BENCH
# The bench is built a second time against a copy of the package with one
# lane. The RTL keeps two lanes, so the copy is made under build/ and rtl/ is
# never edited.
ONE_LANE_BUILD := $(BUILD)/bench-one-lane
ONE_LANE_PACKAGE := $(ONE_LANE_BUILD)/rtl/srr_pkg.sv
ONE_LANE_RUNS := test=smoke,lanes=1,drain_bound test=workload,lanes=1,drain_bound \
                 test=relabel_settings,lanes=1,drain_bound

.PHONY: bench-one-lane

$(ONE_LANE_PACKAGE): rtl/srr_pkg.sv
	mkdir -p $(@D)
	sed 's/^\(\s*localparam int LANES\s*=\s*\)2;/\11;/' $< > $@
	grep -q '^\s*localparam int LANES = 1;' $@ || (echo "LANES not found in $<"; rm -f $@; exit 1)

bench-one-lane: $(ONE_LANE_PACKAGE)
	@status=0; \
	for target in bench-verilator bench-sim; do \
	  $(MAKE) --no-print-directory $$target BENCH_BUILD=$(ONE_LANE_BUILD) \
	    BENCH_RTL="$(ONE_LANE_PACKAGE) $(filter-out rtl/srr_pkg.sv,$(BENCH_RTL))" \
	    BENCH_RUNS="$(ONE_LANE_RUNS)" SIM_CACHE=$(ONE_LANE_BUILD)/sim-cache || status=1; \
	done; \
	exit $$status
