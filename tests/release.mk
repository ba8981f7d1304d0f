# Cases of release 1.5 on its own RTL and on release 1.4's

RELEASE_CASES_DIR := build/release_cases
RELEASE_1_5_PATCHES := eco/rtl.patch eco/bench.patch eco/rtl_1_5.patch eco/bench_1_5.patch
# Release 1.4's RTL with the bench of release 1.5
RELEASE_1_4_PATCHES := eco/rtl.patch eco/bench.patch eco/bench_1_5.patch
RELEASE_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tests/unit/*.sv)
RELEASE_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
# Bench runs that make one case each: resets while clk_rx stands still in a switch, rst_fec_n in a switch
# held up by a stopped PLL B, and STATUS.STATE across fast changes of the lock state
RELEASE_CASES := switch_resets stalled_switch status_state
RELEASE_PERIODS := $(shell python3 -c 'import json, sys; print(" ".join(str(json.load(open(f))["clocks"][0]["period_ns"]) for f in sys.argv[1:]))' design.json design_fast.json)

.PHONY: release-cases release-cases-fails

# $(call release_copy,NAME,PATCHES) copies rtl/, tb/ and tests/unit/ to $(RELEASE_CASES_DIR)/NAME, applies the
# patches in order and builds the top-level bench on the patched RTL
define release_copy
	@rm -rf $(RELEASE_CASES_DIR)/$(1)/rtl $(RELEASE_CASES_DIR)/$(1)/tb $(RELEASE_CASES_DIR)/$(1)/tests $(RELEASE_CASES_DIR)/$(1)/obj
	@mkdir -p $(RELEASE_CASES_DIR)/$(1)/tests
	@cp -r rtl tb $(RELEASE_CASES_DIR)/$(1)/
	@cp -r tests/unit $(RELEASE_CASES_DIR)/$(1)/tests/
	@for patch in $(2); do \
	  patch -s -p1 -d $(RELEASE_CASES_DIR)/$(1) --no-backup-if-mismatch -r - < $$patch || { echo "release: $$patch does not apply"; exit 1; }; \
	done
	@echo "release: building the bench on $(RELEASE_CASES_DIR)/$(1), from $(2)"
	@$(BENCH_BUILD) -Mdir $(RELEASE_CASES_DIR)/$(1)/obj $(RELEASE_CASES_DIR)/$(1)/tb/kit_cells.sv rtl/models/*.sv \
	  $(patsubst rtl/%,$(RELEASE_CASES_DIR)/$(1)/rtl/%,$(RTL_FILES)) $(patsubst tb/%,$(RELEASE_CASES_DIR)/$(1)/tb/%,$(RELEASE_BENCH_FILES)) \
	  > $(RELEASE_CASES_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(RELEASE_CASES_DIR)/$(1)/build.log; exit 1; }
	@touch $@
endef

$(RELEASE_CASES_DIR)/1_5/source.stamp: $(RELEASE_SOURCES) $(RELEASE_1_5_PATCHES) $(RELEASE_BENCH_FILES) FORCE
	$(call content_stamp,$(RELEASE_1_5_PATCHES))

$(RELEASE_CASES_DIR)/1_5/bench.done: $(RELEASE_CASES_DIR)/1_5/source.stamp
	$(call release_copy,1_5,$(RELEASE_1_5_PATCHES))

$(RELEASE_CASES_DIR)/1_4/source.stamp: $(RELEASE_SOURCES) $(RELEASE_1_4_PATCHES) $(RELEASE_BENCH_FILES) FORCE
	$(call content_stamp,$(RELEASE_1_4_PATCHES))

$(RELEASE_CASES_DIR)/1_4/bench.done: $(RELEASE_CASES_DIR)/1_4/source.stamp
	$(call release_copy,1_4,$(RELEASE_1_4_PATCHES))

# Every case passes on release 1.5 at both grades' clk_a periods
release-cases: $(RELEASE_CASES_DIR)/1_5/bench.done
	@if [ "$(words $(RELEASE_PERIODS))" -ne 2 ]; then \
	  echo "release-cases: no clk_a period read from design.json and design_fast.json"; exit 1; fi
	@failed=0; \
	for period in $(RELEASE_PERIODS); do \
	  for case in $(RELEASE_CASES); do \
	    log=$(RELEASE_CASES_DIR)/1_5/$$case.$$period.log; \
	    status=0; timeout 600 $(RELEASE_CASES_DIR)/1_5/obj/bench +test=$$case +period_ns=$$period > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	      echo "release-cases: $$case at $$period ns passed on release 1.5"; \
	    else \
	      grep -m 3 -E '^(ERROR|BENCH FAIL)' $$log | sed 's/^/  /' || true; \
	      echo "release-cases: $$case at $$period ns failed on release 1.5 (exit $$status, see $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Release 1.4's RTL must fail every case at both periods, each with the message of its fault
release-cases-fails: $(RELEASE_CASES_DIR)/1_4/bench.done
	@if [ "$(words $(RELEASE_PERIODS))" -ne 2 ]; then \
	  echo "release-cases-fails: no clk_a period read from design.json and design_fast.json"; exit 1; fi
	@failed=0; \
	for period in $(RELEASE_PERIODS); do \
	  for case in $(RELEASE_CASES); do \
	    case $$case in \
	      switch_resets) message='fec_valid with .*, after rst_[a-z]*_n pulsed [0-9.]* ns after the switch' ;; \
	      stalled_switch) message='fec_valid with .*, after rst_fec_n in a switch to mode B held up by a stopped PLL B' ;; \
	      status_state) message='STATUS.STATE reads .*, a state that the lock machine did not hold' ;; \
	    esac; \
	    log=$(RELEASE_CASES_DIR)/1_4/$$case.$$period.log; \
	    status=0; timeout 600 $(RELEASE_CASES_DIR)/1_4/obj/bench +test=$$case +period_ns=$$period > $$log 2>&1 || status=$$?; \
	    grep -m 1 "^ERROR [0-9]* ps: $$message" $$log | sed 's/^/  /' || true; \
	    if grep -q '^BENCH FAIL' $$log && grep -q "^ERROR [0-9]* ps: $$message" $$log; then \
	      echo "release-cases-fails: $$case at $$period ns was rejected on release 1.4, as it must be"; \
	    else \
	      echo "release-cases-fails: $$case at $$period ns was not rejected on release 1.4 for its fault (exit $$status, see $$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
