# Measurements and failing cases of the top-level bench

.PHONY: fec-fill apb-pslverr-fails

# The top-level bench is built without optimization here. The optimized build of the datapath
# takes several minutes, and these runs are short.
BENCH_BUILD = verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --top-module dharwad_dfr_tb -o bench
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

# Fill of the elastic buffer once reading has started, with clk_fec from the divider and as an
# even clock, in modes A and B at both grades
FEC_FILL_DIR := build/fec_fill
FEC_FILL_TESTS := workload mode_b
FEC_FILL_PERIODS := 0.9412 0.855615
FEC_FILL_BENCH := $(call bench_files,design.json)

fec-fill: $(RTL_FILES) $(FEC_FILL_BENCH) tests/fill/elastic_fill_monitor.sv
	@rm -rf $(FEC_FILL_DIR)
	@mkdir -p $(FEC_FILL_DIR)
	@echo "fec-fill: building the top-level bench with the fill monitor"
	@$(BENCH_BUILD) -Mdir $(FEC_FILL_DIR)/obj tb/kit_cells.sv rtl/models/*.sv $(RTL_FILES) $(FEC_FILL_BENCH) \
	  tests/fill/elastic_fill_monitor.sv > $(FEC_FILL_DIR)/build.log 2>&1 || { tail -n 20 $(FEC_FILL_DIR)/build.log; exit 1; }
	@table=$(FEC_FILL_DIR)/table.txt; failed=0; \
	printf '%-10s %-9s %-8s %6s %6s %6s %6s %13s %13s\n' period_ns test clk_fec least most depth START \
	  "to empty" "to full" > $$table; \
	for period in $(FEC_FILL_PERIODS); do \
	  for test in $(FEC_FILL_TESTS); do \
	    for clock in divider even; do \
	      log=$(FEC_FILL_DIR)/$$test.$$period.$$clock.log; \
	      option=; source_line='^INFO clk_fec from the divider'; \
	      if [ $$clock = even ]; then option=+fec_even; source_line='^INFO clk_fec is an even clock'; fi; \
	      echo "fec-fill: $$test at $$period ns, clk_fec $$(echo "$$source_line" | sed 's/^.INFO clk_fec //')"; \
	      $(FEC_FILL_DIR)/obj/bench +test=$$test +period_ns=$$period $$option > $$log 2>&1 || true; \
	      fill=$$(sed -n 's/^FILL least \([0-9]*\) most \([0-9]*\) depth \([0-9]*\) start \([0-9]*\) .*/\1 \2 \3 \4/p' $$log); \
	      if ! grep -q '^BENCH PASS$$' $$log || grep -q '^ERROR' $$log || ! grep -q "$$source_line" $$log || [ -z "$$fill" ]; then \
	        echo "fec-fill: the run failed or printed no fill, see $$log"; \
	        grep -m 3 -E '^(ERROR|BENCH FAIL|FILL none)' $$log | sed 's/^/  /' || true; \
	        failed=1; \
	        continue; \
	      fi; \
	      read -r least most depth start <<< "$$fill"; \
	      printf '%-10s %-9s %-8s %6s %6s %6s %6s %13s %13s\n' $$period $$test $$clock $$least $$most $$depth $$start \
	        $$least $$((depth - most)) >> $$table; \
	    done; \
	  done; \
	done; \
	cat $$table; \
	if [ $$failed -ne 0 ]; then echo "fec-fill: FAIL"; exit 1; fi; \
	echo "fec-fill: every run passed and printed its fill"

# The apb run of release 1.4 must reject a register block whose apb_pslverr is held one cycle
# past the ready cycle, and one whose apb_pslverr stays high while presetn is asserted, each for
# that reason
APB_PSLVERR_FAILS_DIR := build/apb_pslverr_fails
ECO_BENCH_FILES = $(call bench_files,eco/design.json)

apb-pslverr-fails: $(ECO_DIR)/source.done tests/cases/apb_pslverr_held.sed tests/cases/apb_pslverr_in_reset.sed
	@rm -rf $(APB_PSLVERR_FAILS_DIR)
	@failed=0; \
	for case in held in_reset; do \
	  if [ $$case = held ]; then message='apb_pslverr is 1 while apb_pready is 0'; \
	  else message='apb_pslverr is 1 while presetn is asserted'; fi; \
	  folder=$(APB_PSLVERR_FAILS_DIR)/$$case; \
	  mkdir -p $$folder; \
	  sed -f tests/cases/apb_pslverr_$$case.sed $(ECO_DIR)/rtl/dfr_apb_regs.sv > $$folder/dfr_apb_regs.sv; \
	  if cmp -s $(ECO_DIR)/rtl/dfr_apb_regs.sv $$folder/dfr_apb_regs.sv; then \
	    echo "apb-pslverr-fails: the case $$case changed nothing in $(ECO_DIR)/rtl/dfr_apb_regs.sv"; failed=1; continue; fi; \
	  echo "apb-pslverr-fails: building release 1.4 with the case $$case"; \
	  rtl=$$(echo $(ECO_RTL_FILES) | tr ' ' '\n' | sed "s|^$(ECO_DIR)/rtl/dfr_apb_regs\.sv\$$|$$folder/dfr_apb_regs.sv|"); \
	  if ! $(BENCH_BUILD) -Mdir $$folder/obj tb/kit_cells.sv rtl/models/*.sv $$rtl $(ECO_BENCH_FILES) \
	    > $$folder/build.log 2>&1; then \
	    tail -n 20 $$folder/build.log; failed=1; continue; fi; \
	  status=0; $$folder/obj/bench +test=apb > $$folder/run.log 2>&1 || status=$$?; \
	  grep -m 2 '^ERROR' $$folder/run.log | sed 's/^/  /' || true; \
	  if grep -q '^BENCH FAIL' $$folder/run.log && grep -q "^ERROR [0-9]* ps: $$message" $$folder/run.log; then \
	    echo "apb-pslverr-fails: the case $$case was rejected with \"$$message\", as it must be"; \
	  else \
	    echo "apb-pslverr-fails: the case $$case was not rejected with \"$$message\" (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
