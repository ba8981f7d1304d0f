# Releases after 1.3.1: the patched RTL and bench, built from a copy by the same flow
#
# ECO_PATCH names the patch files of the RTL and bench, applied in order to a copy of rtl/, tb/ and tests/unit/:
# release 1.4's and then release 1.5's by default. make eco builds the copy by the flow of rtl/, in folders of
# its own (build/eco/synth and build/eco/layout), and runs its own checks on the result.

ECO_PATCH ?= eco/rtl.patch eco/bench.patch eco/rtl_1_5.patch eco/bench_1_5.patch
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_REPORTS := $(ECO_LAYOUT)/reports
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_PATCHES := $(strip $(ECO_PATCH))
ECO_DESIGN_JSON := eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
ECO_NETLIST := $(ECO_DIR)/synth/dharwad_dfr.v
ECO_FINAL := $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef
ECO_SIGNOFF_CONFIG ?=
PATCHED_SOURCES := $(wildcard rtl/*.sv tb/*.sv tests/unit/*.sv)

# The flow's own targets on the patched copy, with the patched release's configurations
RELEASE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_DIR)/synth FLOW_DIR=$(ECO_LAYOUT) \
  NETSIM_DIR=$(ECO_DIR)/netsim SIGNOFF_CONFIG=signoff/dharwad_dfr_eco.toml SIGNOFF_FAST_CONFIG=signoff/dharwad_dfr_eco_fast.toml \
  RELEASE_BUILD=1

.PHONY: eco eco-unit-benches eco-source eco-layout eco-checks eco-equiv eco-rate-switch eco-reset-x eco-scan-shift eco-clock-report \
  eco-vt-share eco-check-floorplan eco-views eco-handoff-views eco-handoff-figures eco-bench eco-picture

eco: eco-layout eco-checks

# The layout flow with its own checks, run on the copy
eco-layout: $(ECO_DIR)/source.done
	$(RELEASE_MAKE) all

eco-checks: eco-unit-benches apb-back-to-back eco-equiv eco-rate-switch eco-reset-x eco-scan-shift eco-clock-report eco-vt-share \
  eco-check-floorplan

# Copy the released RTL, bench and unit benches, and apply the patches
$(ECO_DIR)/source.stamp: $(PATCHED_SOURCES) $(ECO_PATCHES) FORCE
	$(call content_stamp,)

$(ECO_DIR)/source.done: $(ECO_DIR)/source.stamp
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco: no patch given (ECO_PATCH=FILES)"; exit 1; fi
	@for patch in $(ECO_PATCHES); do [ -f $$patch ] || { echo "eco: no patch $$patch"; exit 1; }; done
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests
	@mkdir -p $(ECO_DIR)/tests
	@cp -r rtl tb $(ECO_DIR)/
	@cp -r tests/unit $(ECO_DIR)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR) --no-backup-if-mismatch -r - < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	@touch $@

eco-source: $(ECO_DIR)/source.done

$(ECO_RTL_FILES): $(ECO_DIR)/source.done

# The netlist and layout of the copy, for the checks below
ifndef RELEASE_BUILD
$(ECO_NETLIST): $(ECO_DIR)/source.done FORCE
	@$(RELEASE_MAKE) synth

$(ECO_FINAL) $(ECO_LAYOUT)/final.gds $(ECO_REPORTS)/scan_chains.tsv $(ECO_REPORTS)/scan_swap.txt $(ECO_REPORTS)/floorplan.txt &: \
  $(ECO_DIR)/source.done FORCE
	@$(RELEASE_MAKE) gds
endif

# Equivalence of the routed netlist with the patched RTL
ECO_EQUIV := $(ECO_DIR)/equiv

$(ECO_EQUIV)/synth/dharwad_dfr.v: $(ECO_NETLIST) tools/synth_stages.tcl
	@echo "synthesis of the patched RTL with stages for the equivalence check"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@DFR_GRADE=$(IMPL_GRADE) FLOW_THREADS=$(CHECK_THREADS) $(SYNTHESIZE_WITH_STAGES) $(@D)/stages $(@D) $(SYNTH_SDC) $(ECO_RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@if ! cmp -s $@ $(ECO_NETLIST); then echo "eco-equiv: the synthesis with stages differs from $(ECO_NETLIST)"; exit 1; fi

$(ECO_EQUIV)/final.v: $(ECO_LAYOUT)/final.odb scripts/layout_netlist.tcl
	@mkdir -p $(@D)
	@DATABASE=$< NETLIST_OUT=$@ $(LAYOUT) scripts/layout_netlist.tcl > $(ECO_EQUIV)/layout_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_EQUIV)/layout_netlist.log; exit 1; }
	@grep '^layout_netlist:' $(ECO_EQUIV)/layout_netlist.log

eco-equiv: $(ECO_EQUIV)/final.v $(ECO_EQUIV)/synth/dharwad_dfr.v tools/equivalence.sh
	@$(CHECK_EQUIVALENCE) dharwad_dfr $(ECO_EQUIV)/run $(ECO_EQUIV)/final.v $(ECO_EQUIV)/synth/stages $(ECO_RTL_FILES)

# Netlist simulations with the patched bench: the rate switch on both netlists at the grade of
# BENCH_GRADE, and reset on both netlists
ECO_BENCH_DESIGN = $(if $(filter fast,$(BENCH_GRADE)),eco/design_fast.json,eco/design.json)

eco-rate-switch: $(ECO_NETLIST) $(ECO_LAYOUT)/final.v $(ECO_BENCH_DESIGN) $(RATE_SWITCH_SOURCES)
	@BENCH_DIR=$(ECO_DIR)/tb DESIGN_FILE=$(ECO_BENCH_DESIGN) SIMULATE="$(SIMULATE_NETLIST)" scripts/rate_switch.sh $(ECO_NETLIST) \
	  $(ECO_DIR)/netsim/rate_switch_synth$(BENCH_SUFFIX)
	@BENCH_DIR=$(ECO_DIR)/tb DESIGN_FILE=$(ECO_BENCH_DESIGN) SIMULATE="$(SIMULATE_NETLIST)" scripts/rate_switch.sh $(ECO_LAYOUT)/final.v \
	  $(ECO_DIR)/netsim/rate_switch_final$(BENCH_SUFFIX)

eco-reset-x: $(ECO_NETLIST) $(ECO_LAYOUT)/final.v $(RESET_X_SOURCES)
	@BENCH_DIR=$(ECO_DIR)/tb SIMULATE="$(SIMULATE_NETLIST)" scripts/reset_x.sh $(ECO_NETLIST) $(ECO_DIR)/netsim/reset_x_synth
	@BENCH_DIR=$(ECO_DIR)/tb SIMULATE="$(SIMULATE_NETLIST)" scripts/reset_x.sh $(ECO_LAYOUT)/final.v $(ECO_DIR)/netsim/reset_x_final

# Every chain shifted through in the routed netlist
eco-scan-shift: $(ECO_LAYOUT)/final.v $(ECO_REPORTS)/scan_chains.tsv scripts/scan_shift.sh tests/scan/scan_shift_tb.sv tests/scan/scan_cells.sv
	@SIMULATE="$(SIMULATE_NETLIST)" scripts/scan_shift.sh $(ECO_LAYOUT)/final.v $(ECO_REPORTS)/scan_chains.tsv $(ECO_DIR)/scan_shift

eco-clock-report: $(ECO_FINAL) scripts/clock_report.tcl
	@mkdir -p $(ECO_REPORTS)/clock_$(GRADE)
	@DFR_GRADE=$(GRADE) DATABASE=$(ECO_LAYOUT)/final.odb PARASITICS=$(ECO_LAYOUT)/final.spef REPORT_DIR=$(ECO_REPORTS)/clock_$(GRADE) \
	  LAYOUT_TOOL="$(LAYOUT)" tclsh scripts/clock_report.tcl | tee $(ECO_REPORTS)/clock_report_$(GRADE).txt

eco-vt-share: $(ECO_NETLIST) $(ECO_LAYOUT)/final.v
	python3 scripts/vt_share.py $(ECO_NETLIST)
	python3 scripts/vt_share.py $(ECO_LAYOUT)/final.v

# Floorplan and scan targets held against the routed layout
eco-check-floorplan: $(ECO_LAYOUT)/final.def $(ECO_REPORTS)/scan_chains.tsv $(ECO_REPORTS)/scan_swap.txt $(ECO_REPORTS)/floorplan.txt
	@python3 scripts/check_floorplan.py --def $(ECO_LAYOUT)/final.def --floorplan-report $(ECO_REPORTS)/floorplan.txt \
	  --scan-report $(ECO_REPORTS)/scan_swap.txt --chains $(ECO_REPORTS)/scan_chains.tsv --settings $(FLOW_SETTINGS)

# Hand-off views of the patched release, written by the same rules from its layout
ECO_VIEWS_DIR := $(ECO_DIR)/views

# The hand-off constraints are checked against the slack of the release's own sign-off runs, recorded by
# make eco-handoff-figures. Its views are the hand-off views in views/.
ECO_HANDOFF_FIGURES ?= eco/signoff_slack.tsv
ECO_HANDOFF_FAST_FIGURES ?= eco/signoff_slack_fast.tsv
ECO_VIEW_SETTINGS := VIEW_SOURCE=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS_DIR) HANDOFF_FIGURES=$(ECO_HANDOFF_FIGURES) \
  HANDOFF_FAST_FIGURES=$(ECO_HANDOFF_FAST_FIGURES) HANDOFF_DIR=views

eco-views: $(ECO_FINAL) $(ECO_LAYOUT)/final.gds
	$(MAKE) views $(ECO_VIEW_SETTINGS)

# Copy the abstract and timing models to the committed hand-off folder
eco-handoff-views: eco-views
	$(MAKE) handoff-views $(ECO_VIEW_SETTINGS)

# Record the release's sign-off slack for the hand-off constraint check
eco-handoff-figures:
	$(MAKE) handoff-sdc-figures $(ECO_VIEW_SETTINGS) SIGNOFF_REPORT=$(SIGNOFF_REPORT) SIGNOFF_RUN="$(SIGNOFF_RUN)" \
	  FIGURES_GRADE=$(FIGURES_GRADE)

# The patched unit benches on the patched RTL, from the copy that holds both
eco-unit-benches: $(ECO_DIR)/source.done
	sh $(ECO_DIR)/tests/unit/run_receive.sh $(ECO_DIR)/unit_receive
	sh $(ECO_DIR)/tests/unit/run_clock_buffer_registers.sh $(ECO_DIR)/unit

# The patched bench on the patched RTL, by the sign-off command
eco-bench: $(ECO_DIR)/source.done
	@if [ ! -f "$(ECO_SIGNOFF_CONFIG)" ]; then echo "eco-bench: no sign-off configuration (ECO_SIGNOFF_CONFIG=FILE)"; exit 1; fi
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# Pictures of the release's layout for the README and the documents, committed with this rule as their generator
eco-picture: $(ECO_LAYOUT)/final.def
	$(RELEASE_MAKE) doc-picture
