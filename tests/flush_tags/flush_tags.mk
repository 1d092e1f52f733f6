# flush tag cases after a reset of clk_rx, a testbench of their own
FLUSH_TAGS_BUILD ?= $(BENCH_BUILD)/flush_tags
FLUSH_TAGS ?= $(shell cat tests/cases/flush_tags.txt)
FLUSH_TAGS_THREADS ?= 3
export FLUSH_TAGS FLUSH_TAGS_THREADS

FLUSH_TAGS_SOURCES = $(filter-out tb/elbaite_rbs_tb.sv tb/exception_checks.sv,$(BENCH_SOURCES)) \
  tests/flush_tags/tb_flush_tags.sv

.PHONY: bench-flush-tags bench-flush-tags-event

bench-flush-tags:
	@tests/flush_tags/run.sh verilator $(FLUSH_TAGS_BUILD) $(FLUSH_TAGS_SOURCES)

bench-flush-tags-event:
	@tests/flush_tags/run.sh event $(FLUSH_TAGS_BUILD)/event $(FLUSH_TAGS_SOURCES)
