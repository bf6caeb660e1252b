MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)

SHELL := /bin/bash
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread
TIME_LIMIT := 300

# a configuration is a model with at most one constant changed, and the
# failure it must show when it is expected to fail
PASSING := ownership rmw rmw_drain3
FAILING := ownership_bist_clear ownership_bist_hold ownership_bist_start \
  ownership_close_wait rmw_history1 rmw_match_set rmw_drain2

ownership_source := ownership

ownership_bist_clear_source := ownership
ownership_bist_clear_constant := BIST_STOPS_CLEAR_PASS : false
ownership_bist_clear_failure := invariant "BIST shares the macros with nobody" failed

ownership_bist_hold_source := ownership
ownership_bist_hold_constant := BIST_HOLDS_DATAPATH : false
ownership_bist_hold_failure := invariant "BIST shares the macros with nobody" failed

ownership_bist_start_source := ownership
ownership_bist_start_constant := BIST_WAITS_FOR_HOLD : false
ownership_bist_start_failure := Assertion failed: .*BIST start while a window is in flight

ownership_close_wait_source := ownership
ownership_close_wait_constant := CLOSE_WAIT : DRAIN_CYCLES + SCAN_EDGES - 2
ownership_close_wait_failure := Assertion failed: .*close deferred too long

rmw_source := rmw

rmw_drain3_source := rmw
rmw_drain3_constant := DRAIN_CYCLES : 3

rmw_history1_source := rmw
rmw_history1_constant := HISTORY_STAGES : 1
rmw_history1_failure := Assertion failed: .*write (drops a bit already in memory|sets a bit that no event set)

rmw_match_set_source := rmw
rmw_match_set_constant := MATCH_SET : false
rmw_match_set_failure := Assertion failed: .*write (drops a bit already in memory|sets a bit that no event set)

rmw_drain2_source := rmw
rmw_drain2_constant := DRAIN_CYCLES : 2
rmw_drain2_failure := Assertion failed: .*(writer writes a set it does not own|scanner reads a word written at the same edge)

# expected failures run on one thread and without symmetry reduction, so that
# their traces repeat and name every set and bit plainly
options = $(if $($(1)_failure),--threads 1 --symmetry-reduction off,--threads 4)

.PHONY: model tools clean
.NOTPARALLEL:
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier

model: $(BUILD)/summary.txt
	@cat $<

$(BUILD)/summary.txt: $(foreach config,$(PASSING) $(FAILING),$(BUILD)/$(config).result)
	cat $^ > $@

tools:
	@for tool in $(RUMUR) $(CC) timeout; do \
	  command -v $$tool > /dev/null || { echo "model: $$tool not found" >&2; exit 1; }; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $(MODEL_DIR)/$$($$*_source).m $(MODEL_DIR)/Makefile | $(BUILD)
	@if [ -z '$($*_source)' ]; then echo "model: no configuration $*" >&2; exit 1; fi
	@if [ -z '$($*_constant)' ]; then \
	  cp $< $@; \
	else \
	  sed -E 's/^  $(firstword $($*_constant)) : [^;]*;$$/  $($*_constant);/' $< > $@; \
	  if [ "$$(grep -cx '  $($*_constant);' $@)" != 1 ]; then \
	    echo "model: $(firstword $($*_constant)) not set in $@" >&2; exit 1; \
	  fi; \
	fi

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(call options,$*) --colour off --quiet --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.result: $(BUILD)/%.verifier
	@log=$(BUILD)/$*.log; \
	start=$$(date +%s%N); \
	timeout $(TIME_LIMIT) $< > $$log 2>&1; status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(TIME_LIMIT) s" >&2; exit 1; \
	fi; \
	states=$$(sed -nE 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' $$log); \
	if [ -z "$$states" ]; then \
	  echo "model: $* ended with status $$status and no state count, see $$log" >&2; exit 1; \
	fi; \
	if [ -z '$($*_failure)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $* failed, see $$log" >&2; exit 1; \
	  fi; \
	  verdict=passes; \
	else \
	  if [ $$status -ne 1 ] || ! grep -Eq '$($*_failure)' $$log \
	      || ! grep -q 'End of the error trace' $$log; then \
	    echo "model: $* did not fail as expected, see $$log" >&2; exit 1; \
	  fi; \
	  verdict='fails as expected'; \
	fi; \
	printf '%-22s %-18s %9s states %4d.%03d s\n' $* "$$verdict" $$states \
	  $$((elapsed / 1000)) $$((elapsed % 1000)) > $@

clean:
	rm -rf $(BUILD)
