# Latency from the input register to the SRAM write

LATENCY_DIR := build/unit_latency
LATENCY_FAILS_DIR := build/unit_latency_fails
LATENCY_GAPS_DIR := build/unit_latency_gaps
LATENCY_SOURCES := tests/unit/run_latency.sh tests/unit/latency_tb.sv tb/dfr_model_pkg.sv tb/kit_cells.sv

.PHONY: latency latency-fails latency-gaps

# Every payload symbol within 11 clk_rx edges in both modes, with gaps, after
# rate switches and after flushes, and the worst case reached in every phase
latency: $(LATENCY_SOURCES) $(RTL_FILES)
	@tests/unit/run_latency.sh $(LATENCY_DIR)

# Input with gaps against 11 edges counted in clk_rx cycles, which idle cycles
# in the packing wait exceed
latency-gaps: $(LATENCY_SOURCES) $(RTL_FILES)
	@tests/unit/run_latency.sh --gap-edges $(LATENCY_GAPS_DIR)

# The same runs must each reject a block with one more register stage in front
# of the SRAMs, in every phase
latency-fails: $(LATENCY_SOURCES) $(RTL_FILES) tests/cases/latency_extra_stage.sed
	@rm -rf $(LATENCY_FAILS_DIR)
	@mkdir -p $(LATENCY_FAILS_DIR)
	@cp -r rtl $(LATENCY_FAILS_DIR)/rtl
	@sed -f tests/cases/latency_extra_stage.sed rtl/dfr_elastic.sv > $(LATENCY_FAILS_DIR)/rtl/dfr_elastic.sv
	@rewired=$$(grep -c '^ *\.write_[a-z]* *(sram_' $(LATENCY_FAILS_DIR)/rtl/dfr_elastic.sv || true); \
	if cmp -s rtl/dfr_elastic.sv $(LATENCY_FAILS_DIR)/rtl/dfr_elastic.sv || [ "$$rewired" -ne 24 ]; then \
	  echo "latency-fails: the case rewired $$rewired SRAM write ports of rtl/dfr_elastic.sv, not 24"; exit 1; fi
	@status=0; tests/unit/run_latency.sh --rtl $(LATENCY_FAILS_DIR)/rtl $(LATENCY_FAILS_DIR)/run \
	  > $(LATENCY_FAILS_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|latency:)' $(LATENCY_FAILS_DIR)/run.log || true; \
	runs=0; rejected=0; \
	for log in $(LATENCY_FAILS_DIR)/run/latency.*.log; do \
	  case "$$log" in *latency.build.log) continue ;; esac; \
	  runs=$$((runs + 1)); \
	  phases=$$(grep -c '^latency_tb: phase [0-9]*, [^:]*:' "$$log" || true); \
	  bounds=$$(grep -c '^BENCH ERROR: phase [0-9]*, .* edges, more than 11' "$$log" || true); \
	  grep '^BENCH ERROR: phase [0-9]*, .* edges, more than 11' "$$log" | sed 's/^BENCH ERROR: /  /'; \
	  if [ "$$phases" -gt 0 ] && [ "$$bounds" -eq "$$phases" ]; then rejected=$$((rejected + 1)); \
	  else echo "latency-fails: $$bounds of $$phases phases rejected for the bound in $$log"; fi; \
	done; \
	if [ $$status -eq 1 ] && [ $$runs -ge 14 ] && [ $$rejected -eq $$runs ] \
	  && grep -q "^latency: 0 passed, $$runs failed" $(LATENCY_FAILS_DIR)/run.log; then \
	  echo "latency-fails: the extra stage was rejected for the latency bound in every phase of all $$runs runs, as it must be"; \
	else \
	  echo "latency-fails: the extra stage was rejected in $$rejected of $$runs runs (exit $$status)"; exit 1; \
	fi
