# STATUS.STATE crossing on release 1.5's register block, with forced skew

STATUS_DIR := build/unit_status
STATUS_FAILS_DIR := build/unit_status_fails
STATUS_PATCHES := eco/rtl.patch eco/rtl_1_5.patch
STATUS_SOURCES := tests/unit/status_tb.sv tests/unit/run_status.sh tb/kit_cells.sv $(wildcard rtl/*.sv) $(STATUS_PATCHES) \
  $(wildcard tests/cases/status_*.sed)

.PHONY: status-crossing status-crossing-fails

# $(call status_copy,FOLDER) copies rtl/ to FOLDER/rtl and applies release 1.5's patches to it
define status_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl $(1)/rtl
	@for patch in $(STATUS_PATCHES); do \
	  patch -s -p1 -d $(1) --no-backup-if-mismatch -r - < $$patch || { echo "status: $$patch does not apply"; exit 1; }; \
	done
	@echo "status: release 1.5's RTL in $(1)/rtl"
endef

# Every case passes with no skew, with bit 2 of the code 600 ps late and with either reset skew
status-crossing: $(STATUS_SOURCES)
	$(call status_copy,$(STATUS_DIR))
	@sh tests/unit/run_status.sh $(STATUS_DIR)/rtl $(STATUS_DIR)/runs

# The first form, with the code cleared at the first edge of rst_rx_n, must be rejected under the bit skew,
# and the second form, with STATE shown without the hold of status_reset_n, under either reset skew
status-crossing-fails: $(STATUS_SOURCES)
	$(call status_copy,$(STATUS_FAILS_DIR))
	@status=0; sh tests/unit/run_status.sh $(STATUS_FAILS_DIR)/rtl $(STATUS_FAILS_DIR)/runs --fails \
	  > $(STATUS_FAILS_DIR)/run.log 2>&1 || status=$$?; \
	cat $(STATUS_FAILS_DIR)/run.log; \
	if [ $$status -eq 0 ] && [ $$(grep -c '^REJECTED ' $(STATUS_FAILS_DIR)/run.log) -eq 6 ]; then \
	  echo "status-crossing-fails: both earlier forms were rejected with the clocks of both modes, as they must be"; \
	else \
	  echo "status-crossing-fails: an earlier form was not rejected (exit $$status)"; exit 1; \
	fi
