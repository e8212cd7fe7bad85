# Testbench runs in Verilator, made from the repository root

VERILATOR ?= verilator
BENCH_BUILD ?= build/bench
BENCH_JOBS ?= $(if $(THREADS),$(THREADS),4)
BENCH_PERIOD_NS ?= 1.0

# Each entry is one run; commas separate its plusargs
BENCH_RUNS ?= \
  +test=workload \
  +test=rates,+seed=2 \
  +test=requests,+seed=3 \
  +test=values,+seed=4 \
  +test=forward,+seed=5 \
  +test=test_mode,+seed=13 \
  +test=reset_core,+seed=6 \
  +test=reset_fabric,+seed=7 \
  +test=reset_both,+seed=8 \
  +test=reset_sweep,+seed=9 \
  +test=random_start,+first_reset=core,+seed=10,+verilator+rand+reset+2,+verilator+seed+10 \
  +test=random_start,+first_reset=fabric,+seed=11,+verilator+rand+reset+2,+verilator+seed+11

BENCH_TEXT_ROWS_RUNS ?= +test=text_rows,+seed=12

# Reset sweeps over a cut image write and a cut result packet, and the cut request packets. Sign-off's
# list above is full, so these run from bench-reset-sweeps. The result sweep is split into three runs
# that go side by side.
BENCH_SWEEP_RUNS ?= \
  +test=reset_sweep_result,+part=0,+parts=3,+seed=16,+timeout_us=6000 \
  +test=reset_sweep_result,+part=1,+parts=3,+seed=17,+timeout_us=6000 \
  +test=reset_sweep_result,+part=2,+parts=3,+seed=18,+timeout_us=6000 \
  +test=reset_sweep_write,+seed=15,+timeout_us=3000 \
  +test=cut_requests,+seed=14

# The tile's own testbench, the tile's main bench in sign-off
BENCH_TILE_RUNS ?= \
  +test=workload \
  +test=mixed,+seed=1 \
  +test=mixed,+seed=2 \
  +test=resets,+seed=3

BENCH_TILE_RTL := rtl/sse_clock_gate.sv rtl/sse_tile_sequencer.sv rtl/sse_operand_rf.sv rtl/sse_dot_unit.sv rtl/sse_tile.sv

BENCH_PACKAGES := rtl/sse_pkg.sv rtl/sse_fit_pkg.sv
BENCH_RTL := $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := model/sse_model_pkg.sv tb/sse_top_tb.sv
BENCH_MODELS := tb/models/ICGx2_ASAP7_75t_R.v
BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique

.PHONY: bench bench-text-rows bench-model

# SRAM model: the kit's file with the write that ORs into the old word made a plain write
$(BENCH_BUILD)/models/fakeram7_256x256.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# $(1): build folder, $(2): package file
define bench_build
	mkdir -p $(1)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module sse_top_tb -Mdir $(1) -o sse_top_tb \
	  $(2) rtl/sse_fit_pkg.sv $(BENCH_RTL) $(BENCH_BUILD)/models/fakeram7_256x256.v $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(1)/verilator.log 2>&1 || { tail -40 $(1)/verilator.log; exit 1; }
endef

# $(1): build folder
define bench_build_tile
	mkdir -p $(1)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module sse_tile_tb -Mdir $(1) -o sse_tile_tb \
	  rtl/sse_pkg.sv rtl/sse_fit_pkg.sv $(BENCH_TILE_RTL) $(BENCH_MODELS) model/sse_model_pkg.sv tb/sse_tile_tb.sv \
	  > $(1)/verilator.log 2>&1 || { tail -40 $(1)/verilator.log; exit 1; }
endef

# $(1): build folder, $(2): run entries, $(3): testbench. Prints each run's result and time, and fails
# on any failure. BENCH_ONLY picks one run by name (for example test=rates,seed=2).
define bench_run
	@passed=0; failed=0; mkdir -p $(1)/logs; \
	for entry in $(2); do \
	  args=$$(echo $$entry | tr ',' ' '); \
	  name=$$(echo $$entry | tr -d '+' | tr ',' '_' | cut -c1-60); \
	  if [ -n "$(BENCH_ONLY)" ] && [ "$$(echo $$entry | tr -d '+')" != "$(BENCH_ONLY)" ]; then continue; fi; \
	  start=$$(date +%s%N); \
	  timeout 600 $(1)/$(3) $$args +period_ns=$(BENCH_PERIOD_NS) > $(1)/logs/$$name.log 2>&1; \
	  end=$$(date +%s%N); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", ($$end - $$start) / 1e9 }"); \
	  figures=$$(grep '^FIGURE' $(1)/logs/$$name.log | cut -d' ' -f2- | tr '\n' ' '); \
	  if [ "$$(grep -v '^- ' $(1)/logs/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/logs/$$name.log; then \
	    passed=$$((passed + 1)); echo "PASS $$args ($$seconds s) $$figures"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$args ($$seconds s) $$figures"; grep -m 5 '^ERROR' $(1)/logs/$$name.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

bench: bench-top bench-tile

.PHONY: bench-top bench-tile

bench-top: $(BENCH_BUILD)/models/fakeram7_256x256.v
	$(call bench_build,$(BENCH_BUILD)/package,rtl/sse_pkg.sv)
	$(call bench_run,$(BENCH_BUILD)/package,$(BENCH_RUNS),sse_top_tb)

bench-tile:
	$(call bench_build_tile,$(BENCH_BUILD)/tile)
	$(call bench_run,$(BENCH_BUILD)/tile,$(BENCH_TILE_RUNS),sse_tile_tb)

# The package copied with another TEXT_ROWS, and a short subset run against it
bench-text-rows: $(BENCH_BUILD)/models/fakeram7_256x256.v
	@set -e; for rows in 3 5; do \
	  mkdir -p $(BENCH_BUILD)/rows$$rows; \
	  sed 's/localparam int TEXT_ROWS = [0-9]*;/localparam int TEXT_ROWS = '$$rows';/' rtl/sse_pkg.sv \
	    > $(BENCH_BUILD)/rows$$rows/sse_pkg.sv; \
	  grep -q "TEXT_ROWS = $$rows;" $(BENCH_BUILD)/rows$$rows/sse_pkg.sv; \
	  $(MAKE) --no-print-directory -f tb/bench.mk BENCH_ROWS=$$rows bench-rows; \
	done

.PHONY: bench-rows
bench-rows:
	@echo "TEXT_ROWS = $(BENCH_ROWS)"
	$(call bench_build,$(BENCH_BUILD)/rows$(BENCH_ROWS),$(BENCH_BUILD)/rows$(BENCH_ROWS)/sse_pkg.sv)
	$(call bench_run,$(BENCH_BUILD)/rows$(BENCH_ROWS),$(BENCH_TEXT_ROWS_RUNS),sse_top_tb)

# Built once, then one run per job
.PHONY: bench-reset-sweeps
bench-reset-sweeps: $(BENCH_BUILD)/models/fakeram7_256x256.v
	$(call bench_build,$(BENCH_BUILD)/sweeps,rtl/sse_pkg.sv)
	@$(MAKE) --no-print-directory --output-sync=target -k -j $(BENCH_JOBS) -f tb/bench.mk \
	  $(addprefix bench-sweep-,$(shell seq $(words $(BENCH_SWEEP_RUNS))))

bench-sweep-%:
	$(call bench_run,$(BENCH_BUILD)/sweeps,$(word $*,$(BENCH_SWEEP_RUNS)),sse_top_tb)

# Reference model against numpy float32
bench-model:
	$(MAKE) -C tests/model_check check planted
