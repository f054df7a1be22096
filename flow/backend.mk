# Layout flow from the clock tree to the hand-off views

# Corners
# Each corner reads the SRAM's typical view, since the macro has no other.
export SLOW_LIB_FILES = $(CELL_LIB_SLOW) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_FAST) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(CELL_LIB_TYPICAL) $(ADDITIONAL_LIBS)
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export SLOW_RCX_RULES = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export TYPICAL_RCX_RULES = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export FAST_RCX_RULES = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# Clock tree
# The builder's own tree, which balances every sink of both clocks, with its
# leaf clusters set from the floorplan (specification, Clocking and resets):
# - Slew aim 0.19 ns at ss. Sign-off judges clock pins at tt against 150 ps;
#   the trees' clock pins come out at 0.76 of the ss slew at tt, so the aim
#   reads 145 ps there on placed wires.
# - Leaf driver clkbuf_16, which drives 0.105 pF at 0.19 ns at ss: about 24
#   flip-flop clock pins (1.7 to 2.3 fF) with their share of the cluster's
#   wire. Left to pick, the builder drove 383 of clk's leaves with clkbuf_8,
#   at about 15 pins each, and made 559 leaves and one or two more levels.
# - Cluster diameter 200 um, so that the slew aim bounds the clusters and
#   not their span: on the entry placement 110 um gave about 570 of clk's
#   leaves and 150 um 360 to 465, against 339 at 200 um.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ROOT_BUF = sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_BUF ?= sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SLEW ?= 0.19
export CTS_CLUSTER_DIAMETER ?= 200
# Left empty, the cluster size, buffer distance and sink slew are the
# builder's own; they were tried on the entry placement and not kept.
export CTS_CLUSTER_SIZE ?=
export CTS_BUF_DISTANCE ?=
export CTS_MAX_SINK_SLEW ?=
export CTS_MAX_SKEW ?= 0.15
export CTS_NDR ?= root_only
# Move each root buffer to its clock pin (cts.tcl)
export CTS_ROOT_AT_PIN ?= 1
# Drive clk's registers in the strip from a buffer of their own beside the
# pin (cts.tcl)
export STRIP_CLK_BRANCH ?= 1
# Size each leaf buffer down to its load, then even the trees out (cts.tcl)
export CTS_DOWNSIZE ?= 1
# CLOCK_TRUNK=1 builds clk's trunk down the middle gap and along the channel
# before the trees. The builder then builds each tree under the trunk alone,
# unbalanced against the others, and on the same placement it came out worse
# than the builder's own tree, in release 1.0 (runs/, Closure) and again with
# release 1.1's settings (runs/, Clock trees of release 1.1).
export CLOCK_TRUNK ?= 0
export CLOCK_TRUNK_BUF = sky130_fd_sc_hd__clkbuf_16
# Hold is repaired 0.1 ns past zero at the fast corner, because placed-wire
# estimates read hold better than the extracted layout does.
export HOLD_SLACK_MARGIN = 0.1
# Setup margin of the repair on global routes
export ROUTE_SETUP_MARGIN = 0.15
# Slew and capacitance margin of the repairs on global routes, in percent
# At 35% the repairs' buffers took setup at ss from +0.60 to -0.30 ns.
export ROUTE_SLEW_MARGIN = 20
# Setup margin of the sizing on routed wires, ns
# Release 1.3 aims at +0.6 ns at sign-off, which read +0.585 ns where this
# stage's extraction read +0.503 ns with a margin of 0.45 ns.
export ROUTED_SETUP_MARGIN ?= 0.6
# Slew that the repair on routed wires aims at, ns (the SDC allows 0.5)
export ECO_MAX_SLEW = 0.45
# Hold margin of the repair on routed wires, ns
# Sign-off reads the AXI write data ports' hold at ff 13 ps below this
# stage's extraction (0.108 against 0.121 ns on a trial of the 1.1 trees),
# and release 1.1 keeps hold at ff no lower than release 1.0's 0.116 ns.
# About 40 endpoints are within 0.15 ns at ff after the route stage.
export ECO_HOLD_MARGIN ?= 0.15

# Route
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30
export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_1
# A detailed route that has not closed within an hour is stopped and kept.
export DETAILED_ROUTE_TIME_LIMIT ?= 3600
export THREADS

# GDS
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(SRAM_DIR)/gds/$(BANK_MACRO).gds
LAYER_MAP := $(PLATFORM_DIR)/sky130hd.lyt
PYTHON_EXE ?= python3

.PHONY: cts route eco finish gds views

cts: $(PNR_DIR)/6_cts.odb
route: $(PNR_DIR)/7_route.odb
eco: $(PNR_DIR)/7_eco4.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/6_cts.odb: flow/cts.tcl flow/clock_trunk.tcl flow/clock_trees.tcl flow/backend_common.tcl $(CLOCK_TREE_EVEN_HOOK) \
  $(PNR_DIR)/4_place.odb
	$(call pnr_stage,6_cts,cts)

$(PNR_DIR)/7_route.odb: flow/route.tcl flow/backend_common.tcl $(PNR_DIR)/6_cts.odb
	$(call pnr_stage,7_route,route)

# Four passes of repair on the routed wires, each in a session of its own
# A net that a pass splits can leave its driver's new wire over the limit,
# which the next pass mends.
$(PNR_DIR)/7_eco1.odb: flow/eco.tcl flow/routed_common.tcl flow/backend_common.tcl $(PNR_DIR)/7_route.odb
	$(call pnr_stage,7_eco1,eco,ECO_PASS=1)

$(PNR_DIR)/7_eco2.odb: flow/eco.tcl flow/routed_common.tcl flow/backend_common.tcl $(PNR_DIR)/7_eco1.odb
	$(call pnr_stage,7_eco2,eco,ECO_PASS=2)

$(PNR_DIR)/7_eco3.odb: flow/eco.tcl flow/routed_common.tcl flow/backend_common.tcl $(PNR_DIR)/7_eco2.odb
	$(call pnr_stage,7_eco3,eco,ECO_PASS=3)

$(PNR_DIR)/7_eco4.odb: flow/eco.tcl flow/routed_common.tcl flow/backend_common.tcl $(PNR_DIR)/7_eco3.odb
	$(call pnr_stage,7_eco4,eco,ECO_PASS=4)

$(PNR_DIR)/8_finish.odb $(PNR_DIR)/8_finish.def &: flow/finish.tcl flow/backend_common.tcl $(PNR_DIR)/7_eco4.odb
	$(call pnr_stage,8_finish,finish)

# Pin moves of the read resets, a metal-only change on the final design
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/spares_used.txt &: flow/pin_moves.tcl \
  flow/routed_common.tcl flow/backend_common.tcl $(PIN_MOVES) $(PNR_DIR)/8_finish.odb
	$(call pnr_stage,8_moves,pin_moves,PIN_MOVES=$(PIN_MOVES))

# Merge the cells' and banks' layouts into the routed design
$(PNR_DIR)/final.gds: scripts/merge_gds.py $(PNR_DIR)/final.def
	@mkdir -p $(LOG_DIR)
	@echo "layout: GDS"
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PNR_DIR)/final.def --lyt $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ \
	  2>&1 | tee $(LOG_DIR)/9_gds.log

# Clock tree power at tt, estimated at the clock tree stage
.PHONY: clock_power_estimate
clock_power_estimate: flow/clock_power_estimate.tcl flow/clock_trees.tcl $(PNR_DIR)/6_cts.odb
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	CLOCK_POWER_ODB=$(PNR_DIR)/6_cts.odb bash -o pipefail -c '$(PNR) flow/clock_power_estimate.tcl 2>&1 | tee $(LOG_DIR)/6_cts_power.log'

# Clock tree and read path reports, one session for each corner
.PHONY: corner_reports
corner_reports: $(foreach corner,slow typical fast,$(REPORTS_DIR)/corner_$(corner).rpt)

$(REPORTS_DIR)/corner_%.rpt: flow/report_corner.tcl $(PNR_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	@echo "layout: $* corner report"
	CLOCK_CORNER=$* CLOCK_LIB_FILES="$(VIEW_LIBS_$*)" CLOCK_RCX_RULES=$(VIEW_RCX_$*) \
	  bash -o pipefail -c '$(PNR) flow/report_corner.tcl 2>&1 | tee $(LOG_DIR)/11_corner_$*.log'

# Hand-off views
VIEW_DIR := $(PNR_DIR)/views
export VIEW_DIR
VIEW_LIBS_slow := $(SLOW_LIB_FILES)
VIEW_LIBS_typical := $(TYPICAL_LIB_FILES)
VIEW_LIBS_fast := $(FAST_LIB_FILES)
VIEW_RCX_slow := $(SLOW_RCX_RULES)
VIEW_RCX_typical := $(TYPICAL_RCX_RULES)
VIEW_RCX_fast := $(FAST_RCX_RULES)
MODEL_SDC := $(VIEW_DIR)/model/acm_backend_func.sdc

VIEWS := $(VIEW_DIR)/acm_backend.gds $(VIEW_DIR)/acm_backend.lef $(VIEW_DIR)/acm_backend.v \
  $(foreach corner,slow typical fast,$(VIEW_DIR)/acm_backend_$(corner).lib $(VIEW_DIR)/acm_backend_$(corner).spef) \
  $(VIEW_DIR)/acm_backend_func.sdc $(VIEW_DIR)/acm_backend_shift.sdc $(VIEW_DIR)/acm_backend_pins.csv \
  $(VIEW_DIR)/acm_backend_spares.csv

views: $(VIEWS) $(VIEW_DIR)/SHA256SUMS

$(VIEW_DIR)/acm_backend.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/acm_backend.v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/acm_backend.lef: flow/view_abstract.tcl $(PNR_DIR)/final.odb
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "layout: LEF abstract"
	bash -o pipefail -c '$(PNR) flow/view_abstract.tcl 2>&1 | tee $(LOG_DIR)/10_view_lef.log'
	$(call drop-release,$@)

# Pin order for the neighbours' floorplans
$(VIEW_DIR)/acm_backend_pins.csv: flow/view_pins.tcl $(PNR_DIR)/final.odb
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "layout: pin order"
	bash -o pipefail -c '$(PNR) flow/view_pins.tcl 2>&1 | tee $(LOG_DIR)/10_view_pins.log'

# Spare list, written by the field's measurement, which fails on a field
# that breaks its rules
$(VIEW_DIR)/acm_backend_spares.csv: scripts/spare_field.tcl $(PNR_DIR)/final.odb
	$(MAKE) spare-field BAD=

# Functional constraints without port drivers, for the timing models
$(MODEL_SDC): $(FUNC_SDC) $(COMMON_SDC)
	@mkdir -p $(@D)
	cp $(FUNC_SDC) $@
	sed '/^set_driving_cell/d' $(COMMON_SDC) > $(@D)/$(notdir $(COMMON_SDC))

# One session for each corner
$(VIEW_DIR)/acm_backend_%.lib $(VIEW_DIR)/acm_backend_%.spef: flow/view_timing.tcl $(PNR_DIR)/final.odb $(MODEL_SDC)
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "layout: $* timing view"
	VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_RCX_RULES=$(VIEW_RCX_$*) MODEL_SDC=$(MODEL_SDC) \
	  bash -o pipefail -c '$(PNR) flow/view_timing.tcl 2>&1 | tee $(LOG_DIR)/10_view_$*.log'
	$(call drop-release,$(VIEW_DIR)/acm_backend_$*.lib)

# One session for each mode
$(VIEW_DIR)/acm_backend_%.sdc: flow/view_sdc.tcl $(PNR_DIR)/final.odb constraints/acm_backend_%.sdc $(COMMON_SDC)
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "layout: $* constraints"
	VIEW_MODE=$* bash -o pipefail -c '$(PNR) flow/view_sdc.tcl 2>&1 | tee $(LOG_DIR)/10_view_$*_sdc.log'
	$(call drop-release,$@)

# Checksums of the views that are not committed
SUMMED_VIEWS := acm_backend.gds acm_backend.v $(foreach corner,slow typical fast,acm_backend_$(corner).spef)

$(VIEW_DIR)/SHA256SUMS: $(addprefix $(VIEW_DIR)/,$(SUMMED_VIEWS))
	@echo "layout: view checksums"
	cd $(VIEW_DIR) && sha256sum $(SUMMED_VIEWS) > SHA256SUMS

# Committed copies of the text views and the checksums
# The sign-off command compares each copy with the built view, so run this after every change
# to the layout and commit the release's folder with it.
COMMITTED_VIEWS := acm_backend.lef $(foreach corner,slow typical fast,acm_backend_$(corner).lib) \
  acm_backend_func.sdc acm_backend_shift.sdc acm_backend_pins.csv acm_backend_spares.csv SHA256SUMS

COMMIT_DIR := views/1.3.1

.PHONY: views-commit
views-commit: views
	@mkdir -p $(COMMIT_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) $(COMMIT_DIR)/
	@echo "views: copied $(words $(COMMITTED_VIEWS)) files to $(COMMIT_DIR)/"

# Pins and die against release 1.1
# The LEF's pins (names, directions, shapes, layers, file order), the die and
# the pin order file must equal release 1.1's, so that the block drops into
# the chip's floorplan unchanged. BAD=1 checks a copy of the LEF with one
# pin shape moved by one track, which must fail.
PINS_REFERENCE_DIR := views/1.1
PINS_BAD_LEF := build/check_pins/acm_backend_moved_pin.lef
PINS_BAD_EDIT := 0,/RECT  1180.06 1574.39 1180.2 1574.88/s//RECT  1180.52 1574.39 1180.66 1574.88/

.PHONY: check-pins
check-pins: scripts/compare_pins.py $(VIEW_DIR)/acm_backend.lef $(VIEW_DIR)/acm_backend_pins.csv
	@mkdir -p $(dir $(PINS_BAD_LEF))
	$(if $(BAD),sed '$(PINS_BAD_EDIT)' $(VIEW_DIR)/acm_backend.lef > $(PINS_BAD_LEF))
	python3 scripts/compare_pins.py --lef $(if $(BAD),$(PINS_BAD_LEF),$(VIEW_DIR)/acm_backend.lef) \
	  --reference-lef $(PINS_REFERENCE_DIR)/acm_backend.lef \
	  --order $(VIEW_DIR)/acm_backend_pins.csv --reference-order $(PINS_REFERENCE_DIR)/acm_backend_pins.csv

# View check
# Each corner's flat run and chip-level run have a session of their own. BAD=1 checks a copy of
# the slow model with one output's clock-to-output delays scaled by 1.1, which must fail.
VIEW_CHECK_DIR := build/check_views
VIEW_CHECK_TOLERANCE := 0.020
VIEW_CHECK_CORNERS := $(if $(BAD),slow,slow typical fast)
VIEW_CHECK_BAD_PIN := $(if $(BAD),m_axis_llr_tdata[3])
CELL_LIB_slow := $(CELL_LIB_SLOW)
CELL_LIB_typical := $(CELL_LIB_TYPICAL)
CELL_LIB_fast := $(CELL_LIB_FAST)

define check-corner
( export CHECK_CORNER=$(1) CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_SDC=$(FUNC_SDC) CHECK_TOP=tests/views/view_top.v \
    CHECK_LIBS="$(VIEW_LIBS_$(1))" CHECK_CELL_LIBS="$(CELL_LIB_$(1))" \
    CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) CHECK_BAD_PIN="$(VIEW_CHECK_BAD_PIN)"; \
  sta -threads $(THREADS) -no_splash -exit scripts/check_views_flat.tcl 2>&1 | tee $(VIEW_CHECK_DIR)/flat_$(1).log && \
  openroad -threads $(THREADS) -no_splash -exit scripts/check_views.tcl 2>&1 | tee $(VIEW_CHECK_DIR)/chip_$(1).log )
endef

.PHONY: check-views
check-views: scripts/check_views_flat.tcl scripts/check_views.tcl tests/views/view_top.v \
  $(VIEW_DIR)/acm_backend.v $(VIEW_DIR)/acm_backend.lef \
  $(foreach corner,slow typical fast,$(VIEW_DIR)/acm_backend_$(corner).lib $(VIEW_DIR)/acm_backend_$(corner).spef)
	@mkdir -p $(VIEW_CHECK_DIR)
	status=0; \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(call check-corner,$(corner)) || status=1;) \
	if [ $$status -ne 0 ]; then echo "check_views: FAILED"; fi; \
	exit $$status

# Sign-off
# Every result and view, the netlist of record (SYNTH_NETLIST) among them, is made
# again from the committed files, then the sign-off command and the project's own
# checks run. Each runs even if one before it failed, and the target fails if any
# did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-base
signoff: signoff-base
signoff-base:
	$(MAKE) -B $(PNR_DIR)/final.gds $(SYNTH_NETLIST)
	$(MAKE) views
	status=0; \
	for step in "signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)" \
	    "$(MAKE) scan-shift NETLIST=$(PNR_DIR)/final.v" "$(MAKE) equiv-final" \
	    "$(MAKE) xcheck-netlist" "$(MAKE) check_floorplan" "$(MAKE) check-views" "$(MAKE) spare-field" \
	    "$(MAKE) spare-bad-inputs" "$(MAKE) spare-clock-power" "$(MAKE) check-pins"; do \
	  echo "signoff: $$step"; \
	  if ! $$step; then echo "signoff: FAILED $$step"; status=1; fi; \
	done; \
	exit $$status
