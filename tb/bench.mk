BENCH_BUILD := build/bench
BENCH_RUNS ?= $(shell cat tests/cases/bench_runs.txt)
BENCH_EPOCH_ENTRIES ?= 32 48
export BENCH_RUNS BENCH_EPOCH_ENTRIES

# the files of the bench in design.json, which sign-off compiles after the RTL
BENCH_FILES = model/rbs_model_pkg.sv tb/rbs_bench_pkg.sv tb/exception_checks.sv tb/elbaite_rbs_tb.sv

BENCH_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/macros/*.sv)) \
  $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(BENCH_FILES)

TEST_MODE_SOURCES = $(filter-out $(BENCH_FILES),$(BENCH_SOURCES)) tb/exception_checks.sv tests/test_mode/tb_test_mode.sv

.PHONY: bench bench-poppy bench-epochs bench-xcheck bench-test-mode

bench:
	@tb/bench_runs.sh verilator $(BENCH_BUILD) $(BENCH_SOURCES)

bench-poppy:
	@tb/bench_runs.sh event $(BENCH_BUILD)/event $(BENCH_SOURCES)

bench-epochs:
	@tb/bench_runs.sh epochs $(BENCH_BUILD)/epochs $(BENCH_SOURCES)

# short four-state run: no control output may be unknown once reset has acted
bench-xcheck:
	@tb/bench_runs.sh xcheck $(BENCH_BUILD)/xcheck $(BENCH_SOURCES)

# shift and capture with the fast clocks running and the AXI4-Lite port on scan_clk
bench-test-mode:
	@tb/bench_runs.sh test_mode $(BENCH_BUILD)/test_mode $(TEST_MODE_SOURCES)

