# Testbench build and runs

VERILATOR ?= verilator
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 1
BENCH_JOBS ?= 4
CELL_MODELS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# sources, packages first
RTL_ALL := $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/assembler/*.sv rtl/top/*.sv)
RTL_SOURCES ?= rtl/common/harderwijk_pkg.sv \
  $(filter-out rtl/common/harderwijk_pkg.sv,$(filter %_pkg.sv,$(RTL_ALL))) \
  $(filter-out %_pkg.sv,$(RTL_ALL)) \
  $(wildcard rtl/models/*.v) $(wildcard views/thermal_sensor_model.v)
TB_SOURCES := tb/harderwijk_tb_pkg.sv tb/slice_model_pkg.sv tb/lane_fabric.sv tb/egress_sink.sv \
  tb/register_host.sv tb/harderwijk_scoreboard.sv tb/harderwijk_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/harderwijk_tb

# one entry per run: name and plusargs
BENCH_RUNS := \
  workload:+test=workload+seed=1 \
  latency:+test=latency+seed=2 \
  review_merge:+test=review_merge+seed=3 \
  review_window:+test=review_window+seed=4 \
  review_reset:+test=review_reset+seed=5 \
  review_state:+test=review_state+seed=6 \
  resets:+test=resets+seed=7 \
  registers:+test=registers+seed=8 \
  replays:+test=replays+seed=9 \
  stalls:+test=stalls+seed=10 \
  fills:+test=fills+seed=11 \
  window_pairs:+test=window_pairs+seed=12

BENCH_MISSES := \
  overhead_holes:+test=overhead_holes+seed=21 \
  long_gaps:+test=long_gaps+seed=22 \
  lost_runs:+test=lost_runs+seed=23

.PHONY: bench bench-build bench-run bench-misses bench-clean

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(RTL_SOURCES) $(TB_SOURCES)
	@echo "bench: building with $(BENCH_THREADS) thread(s)"
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --threads $(BENCH_THREADS) -j $(BENCH_JOBS) --top-module harderwijk_tb \
	  -Mdir $(BENCH_DIR)/obj -o harderwijk_tb \
	  $(RTL_SOURCES) $(CELL_MODELS) $(TB_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m 20 "%Error" $(BENCH_DIR)/build.log; exit 1)
	@echo "bench: built $(BENCH_BINARY)"

# Run each entry of a list, or RUN=name for one. Every run's last line must be BENCH PASS.
define run_list
@failed=0; total_start=$$(date +%s.%N); \
	for entry in $(1); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | sed 's/+/ +/g'); \
	  if [ -n "$(RUN)" ] && [ "$(RUN)" != "$$name" ]; then continue; fi; \
	  echo "bench: run $$name ($$args)"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=0.709 > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench: $$name passed in $$seconds s"; \
	  else \
	    echo "bench: $$name FAILED in $$seconds s, see $(BENCH_DIR)/$$name.log"; \
	    grep -m 10 "BENCH ERROR" $(BENCH_DIR)/$$name.log; failed=1; \
	  fi; \
	  grep "^FIGURE" $(BENCH_DIR)/$$name.log || true; \
	done; \
	echo "bench: all runs took $$(echo "$$(date +%s.%N) - $$total_start" | bc) s"; \
	exit $$failed
endef

bench: $(BENCH_BINARY)
	$(call run_list,$(BENCH_RUNS))

# The runs of BENCH_MISSES check the three shortfalls that the specification lists against the
# unit's requirement. They fail until the RTL is fixed, so they stay out of the bench and sign-off.
bench-misses: $(BENCH_BINARY)
	$(call run_list,$(BENCH_MISSES))

bench-run: RUN ?= workload
bench-run: bench

bench-clean:
	rm -rf $(BENCH_DIR)
