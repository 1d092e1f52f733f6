# bench cases of the listed model misses, kept out of the sign-off bench
KNOWN_MISSES_BUILD ?= $(BENCH_BUILD)/known_misses
KNOWN_MISSES ?= $(shell cat tests/cases/known_misses.txt)
KNOWN_MISSES_THREADS ?= 3
export KNOWN_MISSES KNOWN_MISSES_THREADS

KNOWN_MISSES_SOURCES = $(filter-out tb/elbaite_rbs_tb.sv tb/exception_checks.sv,$(BENCH_SOURCES)) \
  tests/known_misses/tb_flush_tags.sv

.PHONY: bench-known-misses bench-known-misses-event

# both fail while a case still fails on the RTL
bench-known-misses:
	@tests/known_misses/run.sh verilator $(KNOWN_MISSES_BUILD) $(KNOWN_MISSES_SOURCES)

bench-known-misses-event:
	@tests/known_misses/run.sh event $(KNOWN_MISSES_BUILD)/event $(KNOWN_MISSES_SOURCES)
