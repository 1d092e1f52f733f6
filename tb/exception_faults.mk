EXCEPTION_FAULTS = $(BENCH_BUILD)/exception_faults
EXCEPTION_COPY = $(EXCEPTION_FAULTS)/copy

# planted violation and the check that must stop its run
EXCEPTION_PLANTS := two_pulses:two_pulses_still_in_capture reset_in_capture:reset_still_in_capture \
  reset_after_edge:reset_clear_of_edge reset_before_edge:reset_clear_of_edge \
  scan_in:scan_in_still_outside_shift scan_en_near_edge:scan_en_clear_of_edge early_shift:scan_out_after_capture
EXCEPTION_TEST_MODE_CHECK := scan_out_after_capture

EXCEPTION_BENCH_SOURCES = $(filter-out tb/exception_checks.sv tb/elbaite_rbs_tb.sv,$(BENCH_SOURCES)) \
  tb/exception_checks.sv $(EXCEPTION_COPY)/tb/elbaite_rbs_tb.sv
EXCEPTION_TEST_MODE_SOURCES = $(filter-out tb/exception_checks.sv tests/test_mode/tb_test_mode.sv,$(TEST_MODE_SOURCES)) \
  tb/exception_checks.sv $(EXCEPTION_COPY)/tests/test_mode/tb_test_mode.sv

.PHONY: exception-checks-test

# Both benches run from a patched copy. A run that passes, or that stops on
# anything but its own check, fails the test.
exception-checks-test:
	@rm -rf $(EXCEPTION_FAULTS)
	@mkdir -p $(EXCEPTION_COPY)/tb $(EXCEPTION_COPY)/tests/test_mode
	@cp tb/elbaite_rbs_tb.sv $(EXCEPTION_COPY)/tb/
	@cp tests/test_mode/tb_test_mode.sv $(EXCEPTION_COPY)/tests/test_mode/
	@patch -s -p1 -d $(EXCEPTION_COPY) < tests/cases/exception_violations.patch \
	  || { echo "exception-checks-test: FAIL, the patch does not apply"; exit 1; }
	@BENCH_RUNS="$(foreach plant,$(EXCEPTION_PLANTS),test=capture,plant=$(firstword $(subst :, ,$(plant))))" \
	  tb/bench_runs.sh verilator $(EXCEPTION_FAULTS)/bench $(EXCEPTION_BENCH_SOURCES) || true
	@tb/bench_runs.sh test_mode $(EXCEPTION_FAULTS)/test_mode $(EXCEPTION_TEST_MODE_SOURCES) || true
	@status=0; \
	for plant in $(EXCEPTION_PLANTS) test_mode:$(EXCEPTION_TEST_MODE_CHECK); do \
	  name=$${plant%%:*}; check=$${plant#*:}; \
	  log=$(EXCEPTION_FAULTS)/bench/run.test=capture,plant=$$name.log; \
	  if [ $$name = test_mode ]; then log=$(EXCEPTION_FAULTS)/test_mode/run.log; fi; \
	  first=$$(grep -m1 'BENCH FAIL' $$log 2>/dev/null); \
	  case "$$first" in \
	    *"exception check $$check:"*) echo "exception-checks-test: $$name stopped by $$check";; \
	    *) echo "exception-checks-test: FAIL, $$name did not stop on $$check: $${first:-no failure in $$log}"; status=1;; \
	  esac; \
	done; \
	if [ $$status = 0 ]; then echo "exception-checks-test: PASS, every planted violation stopped its run"; fi; \
	exit $$status
