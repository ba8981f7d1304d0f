# Latency from the input register to the SRAM write

LATENCY_DIR := build/unit_latency
LATENCY_FAILS_DIR := build/unit_latency_fails
LATENCY_SOURCES := tests/unit/run_latency.sh tests/unit/latency_tb.sv tb/dfr_model_pkg.sv tb/kit_cells.sv

.PHONY: latency latency-fails

# Every payload symbol within 11 clk_rx edges, and the worst case reached
latency: $(LATENCY_SOURCES) $(RTL_FILES)
	@tests/unit/run_latency.sh $(LATENCY_DIR)

# The same bench must reject a block with one more register stage in front of the SRAMs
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
	grep -m 1 'BENCH ERROR.* edges, more than 11' $(LATENCY_FAILS_DIR)/run.log || true; \
	if [ $$status -eq 1 ] && ! grep -q '^FAIL build' $(LATENCY_FAILS_DIR)/run.log \
	  && ! grep -q '^PASS' $(LATENCY_FAILS_DIR)/run.log \
	  && grep -q 'BENCH ERROR.* edges, more than 11' $(LATENCY_FAILS_DIR)/run.log; then \
	  echo "latency-fails: the extra stage was rejected for the latency bound, as it must be"; \
	else \
	  echo "latency-fails: the extra stage was not rejected for the latency bound (exit $$status)"; exit 1; \
	fi
