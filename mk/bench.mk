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

# one entry per run, plusargs joined by commas
BENCH_RUNS := test=smoke test=hazards test=coates test=workload test=hold test=relabel \
              test=resets test=reset_min,verilator+rand+reset+2,verilator+seed+7 test=axi \
              test=random,seed=1 test=frame

# runs whose design starts from a random state in the simulator
BENCH_RANDOM_START := test=reset_min,verilator+rand+reset+2,verilator+seed+7

BENCH_BINARY := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-sim bench-build

# both simulators run to the end before a failure is reported
bench:
	@status=0; \
	$(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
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
	  extra=""; \
	  for random in $(BENCH_RANDOM_START); do \
	    if [ "$$run" = "$$random" ]; then extra="$(call sim_random_start,7)"; fi; \
	  done; \
	  log=$(BENCH_BUILD)/logs/sim-$${run//[,+=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(BENCH_BUILD)/files.f,$(BENCH_TOP),1,$$extra,$$args) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v -e "$(SIM_LOG_NOTE)" -e "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-60s %6.1f s\n' "$$run" $$seconds; \
	  else \
	    printf 'FAIL  %-60s %6.1f s\n' "$$run" $$seconds; failed=1; \
	  fi; \
	done; \
	exit $$failed
