# Configuration hand-over from pclk across a rate switch, on release 1.4's RTL

HANDOVER_DIR := build/unit_handover

.PHONY: handover handover-fails handover-reset-skew

handover: $(ECO_DIR)/source.done tests/unit/handover_tb.sv tests/unit/run_handover.sh
	sh tests/unit/run_handover.sh $(ECO_DIR)/rtl $(HANDOVER_DIR)

# Three changes of rate_sel within one load, outside the integration notes' rule, must be seen to fail
handover-fails: $(ECO_DIR)/source.done tests/unit/handover_tb.sv tests/unit/run_handover.sh
	sh tests/unit/run_handover.sh $(ECO_DIR)/rtl $(HANDOVER_DIR)_fails --fails

# presetn asserted asynchronously, reaching the toggle one pclk edge before a field gate, forced in the bench.
# A listed miss: the clk_rx copy holds a mix of old and reset values until presetn is released.
handover-reset-skew: $(ECO_DIR)/source.done tests/unit/handover_tb.sv tests/unit/run_handover.sh
	sh tests/unit/run_handover.sh $(ECO_DIR)/rtl $(HANDOVER_DIR)_skew --reset-skew
