# Netlist simulations, equivalence and the extraction unit bench

include tools/checks.mk

NETSIM_DIR := build/netsim
CHECK_THREADS ?= 4
export CHECK_THREADS

# Netlist for the simulations (build/flow/final.v for the routed block)
GATE_NETLIST ?= $(NETLIST)
GATE_NAME = $(basename $(notdir $(GATE_NETLIST)))

# Speed grade whose clk_a period the rate switch runs at, standard unless set (make rate-switch BENCH_GRADE=fast).
# It is apart from GRADE, which follows the grade of the layout.
BENCH_GRADE ?= standard
BENCH_DESIGN = $(if $(filter fast,$(BENCH_GRADE)),design_fast.json,design.json)
BENCH_SUFFIX = $(if $(filter fast,$(BENCH_GRADE)),_fast,)
ifeq ($(filter standard fast,$(BENCH_GRADE)),)
$(error BENCH_GRADE is standard or fast, not $(BENCH_GRADE))
endif

# Layout stage whose netlist is proved equal to the RTL
EQUIV_STAGE ?= stitch
EQUIV_DIR := $(NETSIM_DIR)/equiv

.PHONY: netlist-checks rate-switch rate-switch-fails reset-x reset-x-fails equiv equiv-fails \
  equiv-netlists equiv-netlists-fails extract-restart extract-restart-fails extract-restart-space \
  receive-fewer-offsets

netlist-checks: rate-switch rate-switch-fails reset-x reset-x-fails equiv equiv-fails

# Switch from A to B to A under traffic against the model, and measure every clk_rx phase
RATE_SWITCH_SOURCES := scripts/rate_switch.sh scripts/netlist_files.sh tb/dfr_model_pkg.sv tb/dfr_fec_divider.sv tb/dharwad_dfr_tb.sv \
  $(BENCH_DESIGN) tests/netlist/clock_phase_monitor.sv tests/netlist/clock_phase_bind.sv tests/netlist/switch_timeline.sv tests/netlist/switch_timeline_bind.sv

rate-switch: $(GATE_NETLIST) $(RATE_SWITCH_SOURCES)
	@SIMULATE="$(SIMULATE_NETLIST)" DESIGN_FILE=$(BENCH_DESIGN) scripts/rate_switch.sh $(GATE_NETLIST) \
	  $(NETSIM_DIR)/rate_switch_$(GATE_NAME)$(BENCH_SUFFIX)

# The same run must reject a switch whose clk_b gate is held open
RATE_SWITCH_FAILS_DIR = $(NETSIM_DIR)/rate_switch_fails$(BENCH_SUFFIX)
rate-switch-fails: $(NETLIST) $(RATE_SWITCH_SOURCES) tests/cases/switch_gate_open.sed
	@mkdir -p $(RATE_SWITCH_FAILS_DIR)
	@sed -f tests/cases/switch_gate_open.sed $(NETLIST) > $(RATE_SWITCH_FAILS_DIR)/gate_open.v
	@if cmp -s $(NETLIST) $(RATE_SWITCH_FAILS_DIR)/gate_open.v; then \
	  echo "rate-switch-fails: the case changed nothing in $(NETLIST)"; exit 1; fi
	@status=0; SIMULATE="$(SIMULATE_NETLIST)" DESIGN_FILE=$(BENCH_DESIGN) scripts/rate_switch.sh $(RATE_SWITCH_FAILS_DIR)/gate_open.v \
	  $(RATE_SWITCH_FAILS_DIR)/run > $(RATE_SWITCH_FAILS_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^ *clock_phase_monitor: (shortest|FAIL \()|^rate_switch: (the|FAIL)' $(RATE_SWITCH_FAILS_DIR)/run.log || true; \
	if [ $$status -eq 1 ] && grep -q '^rate_switch: the clk_rx phase monitor did not pass' $(RATE_SWITCH_FAILS_DIR)/run.log; then \
	  echo "rate-switch-fails: the open gate was rejected for its short clk_rx phases, as it must be"; \
	else \
	  echo "rate-switch-fails: the open gate was not rejected by the phase monitor (exit $$status)"; exit 1; \
	fi

# Check that no control output is unknown after reset, from an unknown start state
RESET_X_SOURCES := scripts/reset_x.sh scripts/netlist_files.sh tb/dfr_model_pkg.sv tests/netlist/reset_x_tb.sv

reset-x: $(GATE_NETLIST) $(RESET_X_SOURCES)
	@SIMULATE="$(SIMULATE_NETLIST)" scripts/reset_x.sh $(GATE_NETLIST) $(NETSIM_DIR)/reset_x_$(GATE_NAME)

# The same check must reject a clk_rx domain whose reset synchronizer is tied off
reset-x-fails: $(NETLIST) $(RESET_X_SOURCES) tests/cases/rx_reset_cut.sed
	@mkdir -p $(NETSIM_DIR)/reset_x_fails
	@sed -f tests/cases/rx_reset_cut.sed $(NETLIST) > $(NETSIM_DIR)/reset_x_fails/reset_cut.v
	@if cmp -s $(NETLIST) $(NETSIM_DIR)/reset_x_fails/reset_cut.v; then \
	  echo "reset-x-fails: the case changed nothing in $(NETLIST)"; exit 1; fi
	@status=0; SIMULATE="$(SIMULATE_NETLIST)" scripts/reset_x.sh $(NETSIM_DIR)/reset_x_fails/reset_cut.v \
	  $(NETSIM_DIR)/reset_x_fails/run > $(NETSIM_DIR)/reset_x_fails/run.log 2>&1 || status=$$?; \
	{ grep '^ *ERROR' $(NETSIM_DIR)/reset_x_fails/run.log | head -n 3; grep '^reset_x: FAIL' $(NETSIM_DIR)/reset_x_fails/run.log; } || true; \
	if [ $$status -eq 1 ] && grep -q '^reset_x: FAIL (RESET X FAIL' $(NETSIM_DIR)/reset_x_fails/run.log; then \
	  echo "reset-x-fails: the unknown outputs were rejected, as they must be"; \
	else \
	  echo "reset-x-fails: the unknown outputs were not rejected (exit $$status)"; exit 1; \
	fi

# Synthesize again, keeping the inner stages. They change nothing, so the netlist must equal the one laid out.
$(EQUIV_DIR)/synth/dharwad_dfr.v: $(NETLIST) tools/synth_stages.tcl
	@echo "synthesis with stages for the equivalence check"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@DFR_GRADE=$(IMPL_GRADE) FLOW_THREADS=$(CHECK_THREADS) $(SYNTHESIZE_WITH_STAGES) $(@D)/stages $(@D) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@if ! cmp -s $@ $(NETLIST); then echo "equiv: the synthesis with stages differs from $(NETLIST)"; exit 1; fi

# Write the netlist of a layout stage
$(EQUIV_DIR)/$(EQUIV_STAGE).v: $(FLOW_DIR)/$(EQUIV_STAGE).odb scripts/layout_netlist.tcl
	@mkdir -p $(@D)
	@DATABASE=$< NETLIST_OUT=$@ $(LAYOUT) scripts/layout_netlist.tcl > $(EQUIV_DIR)/layout_netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/layout_netlist.log; exit 1; }
	@grep '^layout_netlist:' $(EQUIV_DIR)/layout_netlist.log

# Prove the last netlist of the CI flow equal to the RTL
equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/synth/dharwad_dfr.v $(RTL_FILES) tools/equivalence.sh
	@$(CHECK_EQUIVALENCE) dharwad_dfr $(EQUIV_DIR)/run $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/synth/stages $(RTL_FILES)

# The same proof must fail on a netlist with one AND turned into an OR
equiv-fails: $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/synth/dharwad_dfr.v tests/cases/equiv_gate_swap.sed tools/equivalence.sh
	@sed -f tests/cases/equiv_gate_swap.sed $(EQUIV_DIR)/$(EQUIV_STAGE).v > $(EQUIV_DIR)/gate_swap.v
	@if cmp -s $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/gate_swap.v; then \
	  echo "equiv-fails: the case changed nothing"; exit 1; fi
	@status=0; $(CHECK_EQUIVALENCE) dharwad_dfr $(EQUIV_DIR)/fails $(EQUIV_DIR)/gate_swap.v $(EQUIV_DIR)/synth/stages \
	  $(RTL_FILES) > $(EQUIV_DIR)/fails.log 2>&1 || status=$$?; \
	grep '^equivalence: \(PASS\|FAIL\)' $(EQUIV_DIR)/fails.log || true; \
	if [ $$status -eq 1 ]; then \
	  echo "equiv-fails: the changed gate was found, as it must be"; \
	else \
	  echo "equiv-fails: the changed gate was not found (exit $$status)"; exit 1; \
	fi

# Netlist kept from before an RTL change, and the one synthesized now
BEFORE_NETLIST ?= build/before/dharwad_dfr.v
AFTER_NETLIST ?= $(NETLIST)
NETLIST_EQUIV_DIR := $(NETSIM_DIR)/equiv_netlists

# Prove the synthesized netlist equal to the kept one, register by register
equiv-netlists: $(AFTER_NETLIST) tools/equivalence_netlists.sh
	@if [ ! -f $(BEFORE_NETLIST) ]; then echo "equiv-netlists: $(BEFORE_NETLIST) is missing, set BEFORE_NETLIST"; exit 1; fi
	@$(CHECK_NETLIST_EQUIVALENCE) dharwad_dfr $(NETLIST_EQUIV_DIR)/run $(BEFORE_NETLIST) $(AFTER_NETLIST)

# The same proof must fail when one AND of the synthesized netlist is turned into an OR
equiv-netlists-fails: $(AFTER_NETLIST) tests/cases/equiv_gate_swap.sed tools/equivalence_netlists.sh
	@if [ ! -f $(BEFORE_NETLIST) ]; then echo "equiv-netlists-fails: $(BEFORE_NETLIST) is missing, set BEFORE_NETLIST"; exit 1; fi
	@mkdir -p $(NETLIST_EQUIV_DIR)
	@sed -f tests/cases/equiv_gate_swap.sed $(AFTER_NETLIST) > $(NETLIST_EQUIV_DIR)/gate_swap.v
	@if cmp -s $(AFTER_NETLIST) $(NETLIST_EQUIV_DIR)/gate_swap.v; then \
	  echo "equiv-netlists-fails: the case changed nothing"; exit 1; fi
	@status=0; $(CHECK_NETLIST_EQUIVALENCE) dharwad_dfr $(NETLIST_EQUIV_DIR)/fails $(BEFORE_NETLIST) \
	  $(NETLIST_EQUIV_DIR)/gate_swap.v > $(NETLIST_EQUIV_DIR)/fails.log 2>&1 || status=$$?; \
	grep '^equivalence: \(PASS\|FAIL\)' $(NETLIST_EQUIV_DIR)/fails.log || true; \
	if [ $$status -eq 1 ]; then \
	  echo "equiv-netlists-fails: the changed gate was found, as it must be"; \
	else \
	  echo "equiv-netlists-fails: the changed gate was not found (exit $$status)"; exit 1; \
	fi

# Training extraction when a framing write or a rate switch lands on a word with an old boundary
EXTRACT_RESTART_DIR := build/unit_extract_restart
EXTRACT_RESTART_SOURCES := tests/unit/run_extract_restart.sh tests/unit/extract_restart_tb.sv

extract-restart: $(EXTRACT_RESTART_SOURCES) rtl/dfr_extract.sv
	@tests/unit/run_extract_restart.sh $(EXTRACT_RESTART_DIR)/rtl

# The same bench must reject an extraction whose restart word no longer cuts short a sequence in progress
extract-restart-fails: $(EXTRACT_RESTART_SOURCES) rtl/dfr_extract.sv tests/cases/restart_keeps_open_sequence.sed
	@mkdir -p $(EXTRACT_RESTART_DIR)/open_sequence
	@sed -f tests/cases/restart_keeps_open_sequence.sed rtl/dfr_extract.sv > $(EXTRACT_RESTART_DIR)/open_sequence/dfr_extract.sv
	@changed=$$(diff rtl/dfr_extract.sv $(EXTRACT_RESTART_DIR)/open_sequence/dfr_extract.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then \
	  echo "extract-restart-fails: the case changed $$changed lines of rtl/dfr_extract.sv, not one"; exit 1; fi
	@status=0; tests/unit/run_extract_restart.sh $(EXTRACT_RESTART_DIR)/open_sequence/run $(CURDIR)/$(EXTRACT_RESTART_DIR)/open_sequence/dfr_extract.sv \
	  > $(EXTRACT_RESTART_DIR)/open_sequence/run.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|extract_restart:)' $(EXTRACT_RESTART_DIR)/open_sequence/run.log || true; \
	if [ $$status -eq 1 ] && ! grep -q '^FAIL build' $(EXTRACT_RESTART_DIR)/open_sequence/run.log \
	  && grep -q 'BENCH ERROR' $(EXTRACT_RESTART_DIR)/open_sequence/run.log; then \
	  echo "extract-restart-fails: the sequence left open at the restart word was rejected, as it must be"; \
	else \
	  echo "extract-restart-fails: the sequence left open at the restart word was not rejected by a mismatch (exit $$status)"; exit 1; \
	fi

# Space of released sequences with the estimator stalled, and a lost lock. Releases 1.0 and 1.1 fail this, and CI leaves it out.
extract-restart-space: $(EXTRACT_RESTART_SOURCES) rtl/dfr_extract.sv
	@tests/unit/run_extract_restart.sh --space $(EXTRACT_RESTART_DIR)/space

# Receive unit bench at 16 and 8 hunt offsets. Each width needs its own build of several minutes, so CI
# runs the bench only at the 32 offsets that the block is built with.
receive-fewer-offsets: tests/unit/run_receive.sh tests/unit/receive_tb.sv
	@sh tests/unit/run_receive.sh --offsets "16 8" --no-compact build/unit_receive_fewer
