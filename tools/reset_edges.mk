# Reset edge check

RESET_EDGES_SIM = $(SIM_RUN) --build-threads $(THREADS) --timescale 1ns/1ps --top reset_edges_tb

# Run the check on the RTL ($(1) = rtl) or on the RTL before the read resets ($(1) = bad)
define run-reset-edges
RESET_EDGES_SIM='$(RESET_EDGES_SIM)' PDK_ROOT='$(PDK_ROOT)' scripts/check_reset_edges.sh $(1)
endef
