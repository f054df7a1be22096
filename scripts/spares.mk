# Spare cell checks

SPARE_BAD_DIR := build/spares

# Limits of the spare field
SPARE_DISTANCE_MAX := 175
SPARE_CELL_SHARE_MAX := 3
SPARE_AREA_SHARE_MAX := 2

# Spare field on the final database
# Each bad run writes its own report and no spare list, and must fail:
# - BAD=1 leaves out the cluster whose loss opens the largest hole, and
#   BAD=spare_<column>_<row> leaves out that one.
# - BAD=faults measures a copy with one fault of each kind planted in the
#   connections, cells and clocks of eight clusters, with both share limits cut
#   to 1%, under the field's share.
SPARE_FIELD_ODB ?= $(PNR_DIR)/final.odb
SPARE_USED ?= $(PNR_DIR)/spares_used.txt
SPARE_FIELD_FAULTS := $(SPARE_BAD_DIR)/final_faults.odb
SPARE_FIELD_INPUT := $(if $(filter faults,$(BAD)),$(SPARE_FIELD_FAULTS),$(SPARE_FIELD_ODB))
SPARE_FIELD_DROP := $(if $(filter spare_%,$(BAD)),$(BAD),$(if $(filter-out faults,$(BAD)),auto))
SPARE_FIELD_REPORT := $(REPORTS_DIR)/spare_field$(if $(BAD),_bad).rpt
SPARE_FIELD_LIST := $(if $(BAD),,$(PNR_DIR)/views/acm_backend_spares.csv)
SPARE_FIELD_SHARES := $(if $(filter faults,$(BAD)),1 1,$(SPARE_CELL_SHARE_MAX) $(SPARE_AREA_SHARE_MAX))

.PHONY: spare-field
spare-field: scripts/spare_field.tcl $(SPARE_FIELD_INPUT) $(SPARE_USED)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(PNR_DIR)/views
	@echo "layout: spare field"
	SPARE_FIELD_ODB=$(SPARE_FIELD_INPUT) SPARE_FIELD_REPORT=$(SPARE_FIELD_REPORT) SPARE_USED=$(SPARE_USED) \
	  SPARE_FIELD_LIST=$(SPARE_FIELD_LIST) SPARE_DROP=$(SPARE_FIELD_DROP) \
	  SPARE_DISTANCE_MAX=$(SPARE_DISTANCE_MAX) SPARE_CELL_SHARE_MAX=$(word 1,$(SPARE_FIELD_SHARES)) \
	  SPARE_AREA_SHARE_MAX=$(word 2,$(SPARE_FIELD_SHARES)) \
	  bash -o pipefail -c '$(PNR) scripts/spare_field.tcl 2>&1 | tee $(LOG_DIR)/12_spare_field$(if $(BAD),_bad).log'

$(SPARE_FIELD_FAULTS): tests/spares/break_field.tcl $(SPARE_FIELD_ODB)
	@mkdir -p $(@D)
	@echo "layout: spare field with planted faults"
	BAD_SOURCE=$(SPARE_FIELD_ODB) BAD_COPY=$@ \
	  bash -o pipefail -c '$(PNR) tests/spares/break_field.tcl 2>&1 | tee $(SPARE_BAD_DIR)/final_faults.log'

# Bad copies of the placed design for the scan checks
# BAD=1 (or chain) runs check_floorplan and scan-shift on a copy of the placed
# design with one spare flop stitched into a chain, and BAD=enable on one with
# a spare flop's SCE moved onto scan_en. Each must fail.
SPARE_BAD_SOURCE ?= $(PNR_DIR)/4_place.def
SPARE_BAD_KIND := $(if $(filter enable,$(BAD)),enable,chain)
SPARE_BAD_COPY := $(SPARE_BAD_DIR)/4_place_$(SPARE_BAD_KIND)

$(SPARE_BAD_DIR)/4_place_%.def $(SPARE_BAD_DIR)/4_place_%.v: tests/scan/break_spare.tcl $(SPARE_BAD_SOURCE)
	@mkdir -p $(SPARE_BAD_DIR)
	@echo "layout: bad copy of the placed design, spare flop $*"
	BAD_SOURCE=$(SPARE_BAD_SOURCE) BAD_KIND=$* BAD_COPY=$(SPARE_BAD_DIR)/4_place_$* \
	  bash -o pipefail -c '$(PNR) tests/scan/break_spare.tcl 2>&1 | tee $(SPARE_BAD_DIR)/4_place_$*.log'

ifneq ($(filter-out spare_% faults,$(BAD)),)
override CHECK_DEF := $(SPARE_BAD_COPY).def
override NETLIST := $(SPARE_BAD_COPY).v
check_floorplan scan-shift: $(SPARE_BAD_COPY).def
endif

# Each bad copy run by the scan checks, which must fail with its message
# Each bad run is a make of its own, so that BAD reaches only that run.
define expect-failure
if $(MAKE) $(1) > $(SPARE_BAD_DIR)/$(2).log 2>&1; then \
  echo "spares: FAILED, make $(1) passed"; exit 1; fi
grep -q $(3) $(SPARE_BAD_DIR)/$(2).log || { echo "spares: FAILED, make $(1) failed without $(3)"; exit 1; }
@echo "spares: make $(1) failed as it must"
endef

.PHONY: spare-scan-bad-inputs spare-bad-inputs
spare-scan-bad-inputs:
	@mkdir -p $(SPARE_BAD_DIR)
	$(call expect-failure,check_floorplan BAD=1,floorplan_chain,'runs through spare flop')
	$(call expect-failure,check_floorplan BAD=enable,floorplan_enable,'scan_en reaches spare flop')
	$(call expect-failure,scan-shift BAD=1,shift_chain,'SCAN SHIFT FAIL')
	$(call expect-failure,scan-shift BAD=enable,shift_enable,'SCAN SHIFT FAIL')

# The scan checks' bad copies and the field's, on the final database
spare-bad-inputs: spare-scan-bad-inputs
	$(call expect-failure,spare-field BAD=1,field_cluster,'FAIL')
	$(call expect-failure,spare-field BAD=faults,field_faults,'FAIL')

# Clock power of the spare flops, from a sign-off run's power of each instance
SPARE_POWER_TABLE ?= build/signoff/full/power/instances.tsv

.PHONY: spare-clock-power
spare-clock-power: scripts/spare_clock_power.tcl $(PNR_DIR)/final.odb
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	SPARE_POWER_ODB=$(PNR_DIR)/final.odb SPARE_POWER_TABLE=$(SPARE_POWER_TABLE) \
	  bash -o pipefail -c '$(PNR) scripts/spare_clock_power.tcl 2>&1 | tee $(LOG_DIR)/12_spare_clock_power.log'
	grep '^spare_clock_power:' $(LOG_DIR)/12_spare_clock_power.log > $(REPORTS_DIR)/spare_clock_power.rpt
