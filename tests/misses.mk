# The lost-lock cases of the top-level misses run against two faulty blocks

MISSES_FAILS_DIR := build/misses_fails
# Each case is tests/cases/lost_lock_NAME.sed on rtl/dfr_position.sv and the superframe length
# whose lost-lock case must reject it
MISSES_FAILS_CASES := boundary_unmasked:156 rebase_unreduced:128
# The clk_a periods that the two configurations give the bench (design.json, design_fast.json)
MISSES_FAILS_PERIODS := $(shell python3 -c 'import json, sys; print(" ".join(str(json.load(open(f))["clocks"][0]["period_ns"]) for f in sys.argv[1:]))' design.json design_fast.json)

.PHONY: misses-lost-lock-fails

# Each case must fail the misses run, at both grades' clk_a periods, in the lost-lock case
# at its superframe length (N = 156 with the stalled port for the unmasked boundary flag,
# N = 128 for the unreduced rebase target), so that a change to that run which moves its
# stream off the alignment these faults need shows here.
misses-lost-lock-fails: tests/run_bench.sh $(foreach case,$(MISSES_FAILS_CASES),tests/cases/lost_lock_$(firstword $(subst :, ,$(case))).sed) \
  design.json design_fast.json tb/dharwad_dfr_tb.sv tb/dfr_model_pkg.sv $(RTL_FILES)
	@rm -rf $(MISSES_FAILS_DIR)
	@if [ "$(words $(MISSES_FAILS_PERIODS))" -ne 2 ]; then \
	  echo "misses-lost-lock-fails: no clk_a period read from design.json and design_fast.json"; exit 1; fi
	@set -e; failed=0; \
	for case in $(MISSES_FAILS_CASES); do \
	  name=$${case%%:*}; length=$${case##*:}; dir=$(MISSES_FAILS_DIR)/$$name; \
	  mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  sed -f tests/cases/lost_lock_$$name.sed rtl/dfr_position.sv > $$dir/rtl/dfr_position.sv; \
	  if cmp -s rtl/dfr_position.sv $$dir/rtl/dfr_position.sv; then \
	    echo "misses-lost-lock-fails: the case $$name changed nothing in rtl/dfr_position.sv"; exit 1; fi; \
	  status=0; tests/run_bench.sh --no-hunt --rtl $$dir misses > $$dir/runner.log 2>&1 || status=$$?; \
	  if [ ! -x $$dir/bench/verilator/bench ]; then \
	    tail -n 5 $$dir/runner.log; echo "misses-lost-lock-fails: the bench of the case $$name was not built"; exit 1; fi; \
	  for period in $(MISSES_FAILS_PERIODS); do \
	    log=$$dir/misses.$$period.log; \
	    timeout 600 $$dir/bench/verilator/bench +test=misses +period_ns=$$period > $$log 2>&1 || true; \
	    if ! grep -q "^INFO clock periods in ps: clk_a $$(echo "$$period * 1000" | bc | sed 's/0*$$//; s/\.$$//')" $$log; then \
	      grep '^INFO clock periods' $$log || true; \
	      echo "misses-lost-lock-fails: $$name did not run clk_a at $$period ns"; failed=1; continue; fi; \
	    grep -E "^ERROR .* across a lost lock at N = |^BENCH" $$log | sed 's/^/  /'; \
	    if grep -q '^BENCH FAIL' $$log && grep -qE "^ERROR .* across a lost lock at N = $$length," $$log; then \
	      echo "misses-lost-lock-fails: $$name at $$period ns was rejected in the lost-lock case at N = $$length, as it must be"; \
	    else \
	      echo "misses-lost-lock-fails: $$name at $$period ns was not rejected in the lost-lock case at N = $$length"; failed=1; fi; \
	  done; \
	done; \
	exit $$failed
