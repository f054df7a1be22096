# Spare cell checks

# Bad copies of the placed design for the scan checks
# BAD=1 (or chain) runs check_floorplan and scan-shift on a copy of the placed
# design with one spare flop stitched into a chain, and BAD=enable on one with
# a spare flop's SCE moved onto scan_en. Each must fail.
SPARE_BAD_SOURCE ?= $(PNR_DIR)/4_place.def
SPARE_BAD_DIR := build/spares
SPARE_BAD_KIND := $(if $(filter enable,$(BAD)),enable,chain)
SPARE_BAD_COPY := $(SPARE_BAD_DIR)/4_place_$(SPARE_BAD_KIND)

$(SPARE_BAD_DIR)/4_place_%.def $(SPARE_BAD_DIR)/4_place_%.v: tests/scan/break_spare.tcl $(SPARE_BAD_SOURCE)
	@mkdir -p $(SPARE_BAD_DIR)
	@echo "layout: bad copy of the placed design, spare flop $*"
	BAD_SOURCE=$(SPARE_BAD_SOURCE) BAD_KIND=$* BAD_COPY=$(SPARE_BAD_DIR)/4_place_$* \
	  bash -o pipefail -c '$(PNR) tests/scan/break_spare.tcl 2>&1 | tee $(SPARE_BAD_DIR)/4_place_$*.log'

ifneq ($(filter-out spare_%,$(BAD)),)
override CHECK_DEF := $(SPARE_BAD_COPY).def
override NETLIST := $(SPARE_BAD_COPY).v
check_floorplan scan-shift: $(SPARE_BAD_COPY).def
endif
