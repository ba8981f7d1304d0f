# Dharwad-DFR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

DESIGN_JSON ?= design.json
# Speed grade that synthesis and the layout are implemented against (constraints/grade.tcl). Both grades are
# judged on the one layout; GRADE picks the grade of the own reports that depend on it.
IMPL_GRADE ?= fast
GRADE ?= $(IMPL_GRADE)
SYNTH_SDC ?= constraints/func_a.sdc
LAYOUT_SDC ?= constraints/flow.sdc
# The trees are built in mode A, where the test multiplexers pass the functional clocks alone. Under the
# layout constraints scan_clk also reaches the trees behind them, and the builder roots those at its port.
TREE_SDC ?= constraints/func_a.sdc
# Behind the trees, repairs time the layout constraints and shift together
SHIFT_SDC ?= constraints/shift.sdc
SDC_SOURCES := $(wildcard constraints/*.tcl)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files in $(DESIGN_JSON))
endif
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 8

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
ECO_DIR := build/eco
REPORT_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs
NETLIST := $(SYNTH_DIR)/dharwad_dfr.v
FLOW_SETTINGS := flow/settings.tcl

MODES := func_a func_b shift

.PHONY: doc-picture all synth floorplan place stitch cts balance repair groute route final layout gds picture ci-flow ir-estimate \
  check-modes check-floorplan check-floorplan-fails check-floorplan-sram-fails check-chains-fails clock-report clock-report-fails scan-shift scan-shift-fails FORCE

all: ci-flow layout clock-report clock-report-fails scan-shift scan-shift-fails

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb
balance: $(FLOW_DIR)/balance.odb
repair: $(FLOW_DIR)/repair.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.def
picture: $(FLOW_DIR)/layout.png
ci-flow: stitch check-modes check-floorplan check-floorplan-fails check-floorplan-sram-fails check-chains-fails
layout: gds picture
gds: $(FLOW_DIR)/final.gds

# Stamps change only when the content of their inputs does, so a stage reruns for a real change alone.
# $(call content_stamp,EXTRA) hashes every prerequisite but FORCE, and EXTRA, such as a tool version.
# Each shell writes its own temporary file, since makes of the release's copy can renew one stamp side by side.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# $(call layout_stage,NAME,SCRIPT,PREVIOUS_ODB[,SDC]) runs one stage and keeps its log
define layout_stage
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@echo "layout stage $(1)"
	@DFR_GRADE=$(IMPL_GRADE) PREVIOUS_ODB=$(3) STAGE_ODB=$(FLOW_DIR)/$(1).odb STAGE_DEF=$(FLOW_DIR)/$(1).def MODE=$(1) \
	  NETLIST=$(NETLIST) SDC_FILE=$(or $(4),$(LAYOUT_SDC)) REPORT_DIR=$(REPORT_DIR) \
	  SHIFT_SDC=$(SHIFT_SDC) FINAL_NETLIST=$(FLOW_DIR)/final.v FINAL_SPEF=$(FLOW_DIR)/final.spef \
	  $(LAYOUT) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }
	@if grep -E $(LAYOUT_LOG_FAULTS) $(LOG_DIR)/$(1).log; then echo "$(1): the constraints name missing objects"; exit 1; fi
	@grep -E '^($(1)|scan_swap):' $(LOG_DIR)/$(1).log || true
endef

FORCE:

# Synthesis
$(SYNTH_DIR)/synth.stamp: $(RTL_FILES) $(SYNTH_SDC) $(SDC_SOURCES) tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTHESIS_VERSION) grade $(IMPL_GRADE))

$(NETLIST): $(SYNTH_DIR)/synth.stamp scripts/cell_counts.py
	@echo "synthesis of $(words $(RTL_FILES)) files"
	@DFR_GRADE=$(IMPL_GRADE) $(SYNTHESIZE) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E $(SYNTHESIS_LOG_FAULTS) $(SYNTH_DIR)/synth.log; then echo "synthesis: the constraints did not apply"; exit 1; fi
	@python3 scripts/cell_counts.py $@ $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan: outline, SRAMs, pins, keep-out, rows and taps
$(FLOW_DIR)/floorplan.stamp: $(NETLIST) $(LAYOUT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/floorplan.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/floorplan.stamp
	$(call layout_stage,floorplan,flow/floorplan.tcl,)

# Scan flops in place of the plain ones
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/floorplan.odb $(FLOW_SETTINGS) flow/scan_swap.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/scan.odb $(FLOW_DIR)/scan.def &: $(FLOW_DIR)/scan.stamp
	$(call layout_stage,scan,flow/scan_swap.tcl,$(FLOW_DIR)/floorplan.odb)

# Power grid
$(FLOW_DIR)/grid.stamp: $(FLOW_DIR)/scan.odb $(FLOW_SETTINGS) flow/power_grid.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/grid.odb $(FLOW_DIR)/grid.def &: $(FLOW_DIR)/grid.stamp
	$(call layout_stage,grid,flow/power_grid.tcl,$(FLOW_DIR)/scan.odb)

# Placement
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/grid.odb $(LAYOUT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/place.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(FLOW_DIR)/place.stamp
	$(call layout_stage,place,flow/place.tcl,$(FLOW_DIR)/grid.odb)
	@cat $(REPORT_DIR)/place.txt

# Scan chains stitched by location
$(FLOW_DIR)/stitch.stamp: $(FLOW_DIR)/place.odb $(LAYOUT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/scan_stitch.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/stitch.odb $(FLOW_DIR)/stitch.def $(REPORT_DIR)/scan_chains.tsv &: $(FLOW_DIR)/stitch.stamp
	$(call layout_stage,stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/place.odb)
	@cat $(REPORT_DIR)/scan_stitch.txt

# Clock trees
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/stitch.odb $(TREE_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/clock_tree.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def &: $(FLOW_DIR)/cts.stamp
	$(call layout_stage,cts,flow/clock_tree.tcl,$(FLOW_DIR)/stitch.odb,$(TREE_SDC))

# scan_clk branches into the smaller trees matched to the clk_rx tree in shift
$(FLOW_DIR)/balance.stamp: $(FLOW_DIR)/cts.odb $(SHIFT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/shift_balance.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/balance.odb $(FLOW_DIR)/balance.def &: $(FLOW_DIR)/balance.stamp
	$(call layout_stage,balance,flow/shift_balance.tcl,$(FLOW_DIR)/cts.odb,$(SHIFT_SDC))

# Setup and hold repair at both corners behind the trees
$(FLOW_DIR)/repair.stamp: $(FLOW_DIR)/balance.odb $(LAYOUT_SDC) $(SHIFT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/tree_repair.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/repair.odb $(FLOW_DIR)/repair.def &: $(FLOW_DIR)/repair.stamp
	$(call layout_stage,repair,flow/tree_repair.tcl,$(FLOW_DIR)/balance.odb)
	@cat $(REPORT_DIR)/repair.txt

# Global routing
$(FLOW_DIR)/groute.stamp: $(FLOW_DIR)/repair.odb $(LAYOUT_SDC) $(SHIFT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/global_route.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/groute.odb $(FLOW_DIR)/groute.def &: $(FLOW_DIR)/groute.stamp
	$(call layout_stage,groute,flow/global_route.tcl,$(FLOW_DIR)/repair.odb)
	@grep -E $(GLOBAL_ROUTE_SUMMARY) $(LOG_DIR)/groute.log || true
	@cat $(REPORT_DIR)/groute.txt

# Detailed routing
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/groute.odb $(LAYOUT_SDC) $(SHIFT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/detail_route.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def &: $(FLOW_DIR)/route.stamp
	$(call layout_stage,route,flow/detail_route.tcl,$(FLOW_DIR)/groute.odb)
	@cat $(REPORT_DIR)/route.txt

# Fill and the final database, DEF, netlist and parasitics
FINAL_VIEWS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/route.odb $(LAYOUT_SDC) $(SHIFT_SDC) $(SDC_SOURCES) $(FLOW_SETTINGS) flow/finish.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION) grade $(IMPL_GRADE))

$(FINAL_VIEWS) &: $(FLOW_DIR)/final.stamp
	$(call layout_stage,final,flow/finish.tcl,$(FLOW_DIR)/route.odb)
	@cat $(REPORT_DIR)/final.txt

# Each sign-off mode's constraints against the stitched block, with its slack
check-modes: $(addprefix check-mode-,$(MODES))

check-mode-%: $(FLOW_DIR)/stitch.odb constraints/%.sdc FORCE
	$(call layout_stage,$*,flow/check_mode.tcl,$(FLOW_DIR)/stitch.odb,constraints/$*.sdc)
	@cat $(REPORT_DIR)/$*.txt

# Static IR drop of the placed grid, an estimate to size the straps by
ir-estimate: $(FLOW_DIR)/place.odb FORCE
	$(call layout_stage,ir_estimate,flow/ir_estimate.tcl,$(FLOW_DIR)/place.odb)
	@cat $(REPORT_DIR)/ir_estimate.txt

# GDS from the routed DEF and the kit's cell layouts, the SRAMs left as black boxes
STREAM = klayout -zz
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
STREAM_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	@echo "streaming $@"
	@$(STREAM) -r flow/stream_gds.py -rd design=$< -rd output=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" -rd black_boxes=fakeregfile_64x64 \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/gds.log; exit 1; }
	@grep '^stream_gds:' $(LOG_DIR)/gds.log

# Pictures of the block: the routed layout, and the placement with the SRAM columns, keep-out and pin groups outlined
# $(call picture,STYLE,PNG,WIDTH) draws one, and the placement picture then gets its outlines.
define picture
	@mkdir -p $(FLOW_DIR)/picture
	@PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(if $(filter floorplan,$(1)),$(FLOW_DIR)/picture/plain.png,$(2)) \
	  PICTURE_SHAPES=$(FLOW_DIR)/picture/shapes.tsv PICTURE_STYLE=$(1) PICTURE_WIDTH=$(3) \
	  $(VIEWER) flow/picture.tcl > $(LOG_DIR)/picture_$(1).log 2>&1 || { tail -n 20 $(LOG_DIR)/picture_$(1).log; exit 1; }
	$(if $(filter floorplan,$(1)),@python3 flow/picture_marks.py $(FLOW_DIR)/picture/plain.png $(FLOW_DIR)/picture/shapes.tsv $(2))
	@echo "wrote $(2)"
endef

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.def flow/picture.tcl flow/picture_marks.py $(FLOW_SETTINGS)
	$(call picture,routed,$@,1600)
	$(call picture,floorplan,$(FLOW_DIR)/floorplan.png,1200)

# Small pictures for the README and the documents, committed with this rule as their generator
doc-picture: $(FLOW_DIR)/final.def flow/picture.tcl flow/picture_marks.py $(FLOW_SETTINGS)
	$(call picture,floorplan,doc/layout.png,640)
	$(call picture,routed,doc/layout_routed.png,800)

# Clock insertion and skew in every mode at both corners, on the extracted final block
# The report is made at each speed grade: make clock-report GRADE=standard, and GRADE=fast.
clock-report: $(FINAL_VIEWS) scripts/clock_report.tcl FORCE
	@mkdir -p $(REPORT_DIR)/clock_$(GRADE)
	@DFR_GRADE=$(GRADE) DATABASE=$(FLOW_DIR)/final.odb PARASITICS=$(FLOW_DIR)/final.spef REPORT_DIR=$(REPORT_DIR)/clock_$(GRADE) \
	  LAYOUT_TOOL="$(LAYOUT)" tclsh scripts/clock_report.tcl | tee $(REPORT_DIR)/clock_report_$(GRADE).txt

# The same report must reject a tree with one register clocked late, and a mode that lacks a domain or has one too many
clock-report-fails: $(FLOW_DIR)/final.odb tests/cases/clock_skew_break.tcl scripts/clock_report.tcl
	@mkdir -p $(FLOW_DIR)/clock_fails
	@PREVIOUS_ODB=$(FLOW_DIR)/final.odb STAGE_ODB=$(FLOW_DIR)/clock_fails/late.odb \
	  $(LAYOUT) tests/cases/clock_skew_break.tcl > $(FLOW_DIR)/clock_fails/break.log 2>&1 || { tail -n 20 $(FLOW_DIR)/clock_fails/break.log; exit 1; }
	@grep '^clock_skew_break:' $(FLOW_DIR)/clock_fails/break.log
	@status=0; DATABASE=$(FLOW_DIR)/clock_fails/late.odb REPORT_DIR=$(FLOW_DIR)/clock_fails LAYOUT_TOOL="$(LAYOUT)" \
	  tclsh scripts/clock_report.tcl > $(FLOW_DIR)/clock_fails/report.txt 2>&1 || status=$$?; \
	grep -E '^(FAIL|FIGURE|clock_report: [0-9])' $(FLOW_DIR)/clock_fails/report.txt || true; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .*skew' $(FLOW_DIR)/clock_fails/report.txt; then \
	  echo "clock-report-fails: the late register was rejected, as it must be"; \
	else \
	  echo "clock-report-fails: the late register was not rejected for its skew"; exit 1; \
	fi
	@status=0; DATABASE=$(FLOW_DIR)/final.odb REPORT_DIR=$(FLOW_DIR)/clock_fails LAYOUT_TOOL="$(LAYOUT)" \
	  EXPECTED_DOMAINS="func_a {clk_b clk_c clk_fec clk_rx pclk} func_b {clk_a clk_b clk_fec clk_rx pclk} shift scan_clk" \
	  tclsh scripts/clock_report.tcl > $(FLOW_DIR)/clock_fails/domains.txt 2>&1 || status=$$?; \
	grep -E '^FAIL' $(FLOW_DIR)/clock_fails/domains.txt || true; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .*clk_c: no register clocked' $(FLOW_DIR)/clock_fails/domains.txt \
	  && grep -q '^FAIL .*clock clk_a reaches registers' $(FLOW_DIR)/clock_fails/domains.txt; then \
	  echo "clock-report-fails: a missing and an unlisted domain were rejected, as they must be"; \
	else \
	  echo "clock-report-fails: a missing or an unlisted domain was not rejected"; exit 1; \
	fi

# Every chain shifted through in the routed netlist
scan-shift: $(FLOW_DIR)/final.v $(REPORT_DIR)/scan_chains.tsv scripts/scan_shift.sh tests/scan/scan_shift_tb.sv tests/scan/scan_cells.sv
	@SIMULATE="$(SIMULATE_NETLIST)" scripts/scan_shift.sh $(FLOW_DIR)/final.v $(REPORT_DIR)/scan_chains.tsv $(FLOW_DIR)/scan_shift

# The same simulation must reject a netlist with one chain link cut
scan-shift-fails: $(FLOW_DIR)/final.v $(REPORT_DIR)/scan_chains.tsv scripts/scan_shift.sh tests/cases/scan_cut_link.sed
	@mkdir -p $(FLOW_DIR)/scan_shift_fails
	@sed -f tests/cases/scan_cut_link.sed $(FLOW_DIR)/final.v > $(FLOW_DIR)/scan_shift_fails/final_cut.v
	@status=0; SIMULATE="$(SIMULATE_NETLIST)" scripts/scan_shift.sh $(FLOW_DIR)/scan_shift_fails/final_cut.v \
	  $(REPORT_DIR)/scan_chains.tsv $(FLOW_DIR)/scan_shift_fails/run > $(FLOW_DIR)/scan_shift_fails/run.log 2>&1 || status=$$?; \
	grep -E 'mismatches$$|FAIL|PASS' $(FLOW_DIR)/scan_shift_fails/run.log || true; \
	if [ $$status -eq 1 ] && grep -q 'mismatches$$' $(FLOW_DIR)/scan_shift_fails/run.log; then \
	  echo "scan-shift-fails: the cut chain was rejected, as it must be"; \
	else \
	  echo "scan-shift-fails: the cut chain was not rejected for its mismatches"; exit 1; \
	fi

# Floorplan and scan targets held against the stitched design
check-floorplan: $(FLOW_DIR)/stitch.def $(REPORT_DIR)/scan_chains.tsv $(REPORT_DIR)/floorplan.txt $(REPORT_DIR)/scan_swap.txt
	@python3 scripts/check_floorplan.py --def $(FLOW_DIR)/stitch.def --floorplan-report $(REPORT_DIR)/floorplan.txt \
	  --scan-report $(REPORT_DIR)/scan_swap.txt --chains $(REPORT_DIR)/scan_chains.tsv --settings $(FLOW_SETTINGS)

$(REPORT_DIR)/floorplan.txt: $(FLOW_DIR)/floorplan.odb
$(REPORT_DIR)/scan_swap.txt: $(FLOW_DIR)/scan.odb

# The same check must reject a floorplan with a cell in the keep-out and an SRAM facing the wrong way
check-floorplan-fails: tests/cases/bad_floorplan.def tests/cases/bad_floorplan.txt
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	  --floorplan-report tests/cases/bad_floorplan.txt --settings $(FLOW_SETTINGS); then \
	  echo "check-floorplan-fails: the bad floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-fails: the bad floorplan was rejected, as it must be"; \
	fi

# The same check must reject the stitched floorplan with one SRAM moved off its frozen origin
check-floorplan-sram-fails: $(FLOW_DIR)/stitch.def $(REPORT_DIR)/floorplan.txt tests/cases/sram_moved.sed
	@sed -f tests/cases/sram_moved.sed $(FLOW_DIR)/stitch.def > $(FLOW_DIR)/sram_moved.def
	@if cmp -s $(FLOW_DIR)/stitch.def $(FLOW_DIR)/sram_moved.def; then echo "check-floorplan-sram-fails: no SRAM was moved"; exit 1; fi
	@status=0; python3 scripts/check_floorplan.py --def $(FLOW_DIR)/sram_moved.def --floorplan-report $(REPORT_DIR)/floorplan.txt \
	  --settings $(FLOW_SETTINGS) > $(FLOW_DIR)/sram_moved.txt || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  the 8 SRAMs at their frozen origins and orientations (u_elastic.u_sram_3.u_macro not)' $(FLOW_DIR)/sram_moved.txt; then \
	  echo "check-floorplan-sram-fails: the moved SRAM was rejected, as it must be"; \
	else \
	  cat $(FLOW_DIR)/sram_moved.txt; echo "check-floorplan-sram-fails: the moved SRAM was not rejected (exit $$status)"; exit 1; \
	fi

# The chain check must reject chains that end on a first stage, cross domains without a latch and miss a flop
check-chains-fails: tests/cases/bad_chains.def tests/cases/bad_chains.tsv
	@status=0; python3 scripts/check_floorplan.py --def tests/cases/bad_chains.def --chains tests/cases/bad_chains.tsv \
	  --chains-only --settings $(FLOW_SETTINGS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "check-chains-fails: the bad chains were rejected, as they must be"; \
	else \
	  echo "check-chains-fails: the bad chains were not rejected (exit $$status)"; exit 1; \
	fi
# Continuous integration: the sign-off command's function checks, the project's
# benches, the flow through scan stitching with its checks, equivalence of the
# stitched netlist, the early sign-off check and the SLVT share
SIGNOFF_CONFIG := signoff/dharwad_dfr.toml
SIGNOFF_THREADS ?= 8

.PHONY: ci ci-checks ci-function ci-eco ci-release-flow ci-benches receive-bench hunt-bench clock-buffer-registers ci-early vt-share \
  vt-share-fails signoff signoff-1-3-1 signoff-eco

SIGNOFF_FAST_CONFIG := signoff/dharwad_dfr_fast.toml
SIGNOFF_ECO_CONFIG := signoff/dharwad_dfr_eco.toml
SIGNOFF_ECO_FAST_CONFIG := signoff/dharwad_dfr_eco_fast.toml

# The groups of checks are independent but for the placed netlist that several read, so CI runs
# them side by side (CI_JOBS at a time); each keeps its output together
CI_JOBS ?= 3

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-checks
	@echo "ci: every check passed"

ci-checks: receive-bench ci-function ci-eco ci-release-flow ci-benches vt-share-fails

ci-function: design-grades-check design-grades-fails $(ECO_DIR)/source.done
	signoff run $(SIGNOFF_ECO_FAST_CONFIG) --only lock,bench --out build/signoff/ci_bench_fast
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The register block's back-to-back APB runs and fault cases, the buffer reset and STATUS cases of the release,
# and the STATUS crossing with forced skew
ci-eco: $(ECO_DIR)/source.done
	$(MAKE) apb-back-to-back apb-back-to-back-fails apb-pslverr-fails release-cases release-cases-fails status-crossing \
	  status-crossing-fails

# The release's flow through scan stitching with its checks, equivalence of the stitched netlist, the early
# sign-off check and the SLVT share
ci-release-flow: $(ECO_DIR)/source.done
	$(RELEASE_MAKE) ci-flow equiv equiv-fails ci-early vt-share

# The receive bench's build is the longest single job, so it is a target of its own that CI starts first
ci-benches: receive-bench extract-restart extract-restart-fails clock-switch-fails latency latency-fails hunt-bench clock-buffer-registers \
  handover handover-fails

receive-bench:
	sh tests/unit/run_receive.sh --offsets 32 build/unit_receive

hunt-bench:
	tests/run_bench.sh --hunt-only

clock-buffer-registers:
	tests/unit/run_clock_buffer_registers.sh

ci-early: $(FLOW_DIR)/stitch.def
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(FLOW_DIR)/stitch.def --out build/signoff/ci_early_fast

vt-share: $(NETLIST)
	python3 scripts/vt_share.py $(NETLIST)

vt-share-fails:
	@if python3 scripts/vt_share.py tests/cases/vt_share_too_many_slvt.v; then echo "vt-share-fails: the bad netlist passed"; exit 1; fi
	@echo "vt-share-fails: the netlist with too many SLVT cells was rejected, as it must be"

# The clock switch unit bench at the faster clk_a must reject a switch whose clk_b gate is held open
CLOCK_SWITCH_FAILS := build/unit_clock_switch_fails

.PHONY: clock-switch-fails

clock-switch-fails: tests/unit/clock_switch_tb.sv tests/cases/switch_gate_b_open_rtl.sed rtl/dfr_clock_switch.sv
	@mkdir -p $(CLOCK_SWITCH_FAILS)
	@sed -f tests/cases/switch_gate_b_open_rtl.sed rtl/dfr_clock_switch.sv > $(CLOCK_SWITCH_FAILS)/dfr_clock_switch.sv
	@if cmp -s rtl/dfr_clock_switch.sv $(CLOCK_SWITCH_FAILS)/dfr_clock_switch.sv; then \
	  echo "clock-switch-fails: the case changed nothing"; exit 1; fi
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module clock_switch_tb -Mdir $(CLOCK_SWITCH_FAILS)/obj tests/unit/clock_switch_tb.sv \
	  $(CLOCK_SWITCH_FAILS)/dfr_clock_switch.sv rtl/dfr_clock_mux.sv rtl/dfr_clock_gate.sv rtl/dfr_sync.sv \
	  tb/kit_cells.sv > $(CLOCK_SWITCH_FAILS)/build.log 2>&1 || { tail -n 20 $(CLOCK_SWITCH_FAILS)/build.log; exit 1; }
	@$(CLOCK_SWITCH_FAILS)/obj/Vclock_switch_tb +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_a=855.615 \
	  > $(CLOCK_SWITCH_FAILS)/run.log 2>&1 || true
	@grep -m 3 '^FAIL' $(CLOCK_SWITCH_FAILS)/run.log || true
	@if grep -q '^FAIL .* phase of' $(CLOCK_SWITCH_FAILS)/run.log && ! grep -q '^PASS$$' $(CLOCK_SWITCH_FAILS)/run.log; then \
	  echo "clock-switch-fails: the open gate was rejected for its short clk_rx phases, as it must be"; \
	else \
	  echo "clock-switch-fails: the open gate was not rejected"; exit 1; \
	fi

# Slack of the training release path at the slow corner in every mode, stage by stage: placement before the
# trees, repair behind them, global route on estimated wires and the routed block on its parasitics
# At each speed grade: make release-path GRADE=standard, and GRADE=fast
RELEASE_PATH_DIR := $(REPORT_DIR)/release_path_$(GRADE)
RELEASE_PATH_STAGES := place repair groute final

.PHONY: release-path release-path-fails

release-path: $(RELEASE_PATH_STAGES:%=$(RELEASE_PATH_DIR)/%.txt)
	@cat $^

$(RELEASE_PATH_DIR)/%.txt: $(FLOW_DIR)/%.odb flow/release_path.tcl $(SDC_SOURCES) $(MODES:%=constraints/%.sdc)
	@mkdir -p $(@D) $(LOG_DIR)
	@DFR_GRADE=$(GRADE) STAGE=$* PREVIOUS_ODB=$< REPORT_FILE=$@ CLOCKS_BUILT=$(if $(filter place,$*),0,1) \
	  PARASITICS=$(if $(filter final,$*),$(FLOW_DIR)/final.spef) $(LAYOUT) flow/release_path.tcl \
	  > $(LOG_DIR)/release_path_$(GRADE)_$*.log 2>&1 || { tail -n 20 $(LOG_DIR)/release_path_$(GRADE)_$*.log; rm -f $@; exit 1; }

# The same report must stop when the path's start flags are not in the block
release-path-fails: $(FLOW_DIR)/final.odb flow/release_path.tcl
	@mkdir -p $(RELEASE_PATH_DIR)/fails
	@status=0; DFR_GRADE=$(GRADE) STAGE=final PREVIOUS_ODB=$< REPORT_FILE=$(RELEASE_PATH_DIR)/fails/final.txt CLOCKS_BUILT=1 \
	  PATH_FROM='u_train_fifo.no_such_flag*' $(LAYOUT) flow/release_path.tcl > $(RELEASE_PATH_DIR)/fails/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'release path: 0 truncated flags' $(RELEASE_PATH_DIR)/fails/run.log; then \
	  echo "release-path-fails: the block without the flags was refused, as it must be"; \
	else \
	  echo "release-path-fails: the report ran without its start flags (exit $$status)"; exit 1; \
	fi

# Power and IR drop of the faster grade, bounded from the standard grade's sign-off of the same layout
# Release 1.3 stood this bound in for the faster configuration's power and IR checks, whose workload
# then ran at the standard period. The sign-off now measures both, and the bound is kept to compare.
STANDARD_REPORT ?= build/signoff/dharwad_dfr/report.json
FAST_REPORT ?= build/signoff/dharwad_dfr_fast/report.json

.PHONY: fast-power-bound fast-power-bound-fails

fast-power-bound: scripts/fast_power_bound.py constraints/grade.tcl
	@python3 scripts/fast_power_bound.py $(STANDARD_REPORT) --fast $(FAST_REPORT)

# The same bound must reject a layout whose standard drop leaves no room for the faster grade
fast-power-bound-fails: scripts/fast_power_bound.py tests/cases/power_bound_high_drop.json
	@status=0; python3 scripts/fast_power_bound.py tests/cases/power_bound_high_drop.json > build/power_bound_fails.txt 2>&1 \
	  || status=$$?; grep -E 'FAIL|FIGURE' build/power_bound_fails.txt || true; \
	if [ $$status -eq 1 ] && grep -q '^fast_power_bound: FAIL' build/power_bound_fails.txt; then \
	  echo "fast-power-bound-fails: the high drop was rejected, as it must be"; \
	else \
	  echo "fast-power-bound-fails: the high drop was not rejected (exit $$status)"; exit 1; \
	fi

# Back-to-back APB accesses on the register block of release 1.4, from the patched copy that make eco uses
.PHONY: apb-back-to-back apb-back-to-back-fails

apb-back-to-back: $(ECO_DIR)/source.done
	sh $(ECO_DIR)/tests/unit/run_apb_back_to_back.sh $(ECO_DIR)/unit_apb_back_to_back

# The same runs must reject the register block of release 1.3.1 (rtl/) for the wait state that it leaves out
# of an access that follows the last one's ready cycle
apb-back-to-back-fails: tests/unit/run_apb_back_to_back.sh tests/unit/apb_regs_tb.sv rtl/dfr_apb_regs.sv
	@mkdir -p build; status=0; sh tests/unit/run_apb_back_to_back.sh build/unit_apb_back_to_back_1_3_1 > build/apb_back_to_back_fails.txt 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL)|^  FAIL' build/apb_back_to_back_fails.txt || true; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL apb_regs_tb seed' build/apb_back_to_back_fails.txt) -eq 2 ] \
	  && [ $$(grep -c '^  FAIL .* wait states at' build/apb_back_to_back_fails.txt) -ge 2 ]; then \
	  echo "apb-back-to-back-fails: the register block of release 1.3.1 was rejected at both seeds, as it must be"; \
	else \
	  echo "apb-back-to-back-fails: the register block of release 1.3.1 was not rejected at both seeds (exit $$status)"; exit 1; \
	fi

# Design descriptions of the faster grade, generated from design.json and eco/design.json with the periods of
# constraints/grade.tcl
# The faster configurations read them, so that every bench run, the workload included, clocks clk_a at that grade.
.PHONY: design-grades design-grades-check design-grades-fails

design-grades:
	python3 scripts/grade_design.py fast --out design_fast.json
	python3 scripts/grade_design.py fast --design eco/design.json --out eco/design_fast.json

design-grades-check:
	python3 scripts/grade_design.py fast --out design_fast.json --check
	python3 scripts/grade_design.py fast --design eco/design.json --out eco/design_fast.json --check

# The check must reject a description left at the standard periods
design-grades-fails:
	@mkdir -p build; status=0; python3 scripts/grade_design.py fast --out design.json --check > build/design_grades_fails.txt 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'grade_design: FAIL' build/design_grades_fails.txt; then \
	  echo "design-grades-fails: the standard description was rejected as the faster one, as it must be"; \
	else \
	  echo "design-grades-fails: the standard description passed as the faster one (exit $$status)"; exit 1; \
	fi

# Routed DEF and GDS against another build of the block, byte for byte, or for a build of release 1.3.1 or earlier
# with the names of its clock-named scan-in delay cells taken out:
# make layout-compare REFERENCE_BUILD=/path/to/build
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: layout-compare

layout-compare: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	@test -n "$(REFERENCE_BUILD)" || { echo "layout-compare: set REFERENCE_BUILD to the other build folder"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/compare_layout.py --def $(REFERENCE_BUILD)/flow/final.def $(FLOW_DIR)/final.def \
	  --gds $(REFERENCE_BUILD)/flow/final.gds $(FLOW_DIR)/final.gds

# Footprint of the released block: the routed DEF of release 1.0, built by its own flow from its commit.
# The outline, SRAM places and pins of a respin are held to it, and release 1.1's ECO kept them too.
FOOTPRINT_COMMIT := 415e2ecce0beafcd49d3eeac4b6872473925168e
FOOTPRINT_DIR := build/footprint

.PHONY: footprint

footprint: $(FOOTPRINT_DIR)/final.def

$(FOOTPRINT_DIR)/final.def:
	@rm -rf $(FOOTPRINT_DIR)/source
	@mkdir -p $(FOOTPRINT_DIR)/source
	@git cat-file -e $(FOOTPRINT_COMMIT)^{commit} || { echo "footprint: commit $(FOOTPRINT_COMMIT) is not in this clone"; exit 1; }
	@git archive $(FOOTPRINT_COMMIT) | tar -x -C $(FOOTPRINT_DIR)/source
	@echo "footprint: building release 1.0 from $(FOOTPRINT_COMMIT)"
	@$(MAKE) -C $(FOOTPRINT_DIR)/source final > $(FOOTPRINT_DIR)/build.log 2>&1 || { tail -n 30 $(FOOTPRINT_DIR)/build.log; exit 1; }
	@cp $(FOOTPRINT_DIR)/source/build/flow/final.def $@
	@grep -E '^(DIEAREA|PINS) ' $@

# Whole sign-off from a clean build: the footprint, the release built from its patched copy at the faster grade
# with its own checks at both grades, the unit benches and the views that the sign-off holds the committed ones
# to, then the sign-off command on the release's standard and faster configurations at the release bars
signoff:
	rm -rf build/synth build/flow build/views build/eco build/signoff build/footprint build/netsim
	$(MAKE) footprint
	$(MAKE) eco
	$(MAKE) design-grades-check
	$(RELEASE_MAKE) equiv equiv-fails
	$(RELEASE_MAKE) equiv EQUIV_STAGE=final
	BENCH_DIR=$(CURDIR)/$(ECO_DIR)/tb $(RELEASE_MAKE) rate-switch-fails reset-x-fails BENCH_DESIGN=eco/design.json
	$(MAKE) eco-rate-switch BENCH_GRADE=fast
	$(MAKE) eco-clock-report GRADE=standard
	$(MAKE) -j 3 --output-sync=target ci-benches extract-restart-space receive-fewer-offsets misses-lost-lock-fails \
	  apb-back-to-back-fails apb-pslverr-fails fec-fill release-cases release-cases-fails
	$(RELEASE_MAKE) release-path release-path-fails GRADE=fast
	$(RELEASE_MAKE) release-path GRADE=standard
	$(MAKE) -j 3 eco-views VIEW_THREADS=2
	signoff run $(SIGNOFF_ECO_CONFIG) --only mutants --seed 2 --out build/signoff/eco_mutants_seed2
	$(MAKE) signoff-eco

# Release 1.3.1's configurations, on the block that make all builds from rtl/
signoff-1-3-1:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
	signoff run $(SIGNOFF_FAST_CONFIG) -j $(SIGNOFF_THREADS)

# The release's configurations are judged at the release bars, with nothing open
signoff-eco:
	signoff run $(SIGNOFF_ECO_CONFIG) --release -j $(SIGNOFF_THREADS)
	signoff run $(SIGNOFF_ECO_FAST_CONFIG) --release -j $(SIGNOFF_THREADS)

include scripts/checks.mk
include tests/latency.mk
include tests/misses.mk
include tests/handover.mk
include tests/bench.mk
include flow/views.mk
include flow/eco.mk
include tests/release.mk
include tests/status.mk

# Endpoints under a slack (SLACK_BELOW_PS, 0 by default) of a stage, grouped by start and end register, in every
# mode at the grade GRADE: make endpoint-classes STAGE=groute GRADE=fast
ENDPOINT_STAGE ?= groute
SLACK_BELOW_PS ?= 0

.PHONY: endpoint-classes

endpoint-classes: $(FLOW_DIR)/$(ENDPOINT_STAGE).odb flow/endpoint_classes.tcl FORCE
	@mkdir -p $(REPORT_DIR)/endpoints
	@DFR_GRADE=$(GRADE) STAGE=$(ENDPOINT_STAGE) PREVIOUS_ODB=$< CLOCKS_BUILT=$(if $(filter place stitch,$(ENDPOINT_STAGE)),0,1) \
	  SLACK_BELOW_PS=$(SLACK_BELOW_PS) PARASITICS=$(if $(filter final,$(ENDPOINT_STAGE)),$(FLOW_DIR)/final.spef) \
	  REPORT_FILE=$(REPORT_DIR)/endpoints/$(ENDPOINT_STAGE)_$(GRADE).tsv $(LAYOUT) flow/endpoint_classes.tcl \
	  > $(LOG_DIR)/endpoints_$(ENDPOINT_STAGE)_$(GRADE).log 2>&1 || { tail -n 20 $(LOG_DIR)/endpoints_$(ENDPOINT_STAGE)_$(GRADE).log; exit 1; }
	@grep '^endpoint_classes:' $(LOG_DIR)/endpoints_$(ENDPOINT_STAGE)_$(GRADE).log
	@grep -v '^#' $(REPORT_DIR)/endpoints/$(ENDPOINT_STAGE)_$(GRADE).tsv | sort -t$$'\t' -k4,4g | awk 'NR <= 25'
