# Scan shift simulation

NETLIST ?= $(PLACED_NETLIST)
SCAN_SIM = $(SIM_RUN) --build-threads $(THREADS) --timescale 1ns/1ps --top scan_shift_tb
SCAN_RUN_DIR = build/scan/shift/$(basename $(notdir $(NETLIST)))

# Shift every chain of NETLIST, by default the placed netlist
# The kit's cell models simulate only with FUNCTIONAL defined and an empty
# UNIT_DELAY, and their timing checks are left out.
.PHONY: scan-shift
scan-shift:
	$(if $(NETLIST),,$(error give the netlist to shift as NETLIST=path))
	@mkdir -p $(SCAN_RUN_DIR)
	python3 tests/scan/scan_chains.py $(NETLIST) $(SCAN_RUN_DIR)/chains.hex
	$(SCAN_SIM) -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= \
	  $(foreach model,$(CELL_MODELS) tb/models/$(BANK_MACRO).v,-v $(model)) \
	  $(NETLIST) tests/scan/scan_shift_tb.sv +chains=$(SCAN_RUN_DIR)/chains.hex \
	  2>&1 | tee $(SCAN_RUN_DIR)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_RUN_DIR)/scan_shift.log
