# Release 1.2 functional ECO on release 1.1's routed database

# The ECO's views and reports are made by the release's rules in a second make
# on the ECO's folder, which sets ECO_VIEWS_ONLY and reads none of this file.
ifeq ($(ECO_VIEWS_ONLY),)

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/acm_backend.v
ECO_TEST_FILES := tb/acm_backend_tb.sv $(wildcard tb/models/*.v) tests/gen_cases.py tests/test_model.py \
  $(wildcard model/*.py) design.json

.PHONY: eco-source eco-synth eco-cases

# Patched copy of the sources
# Each patch must apply exactly, with no offset or fuzz, or the copy is not made.
# The RTL and the bench are patched in two steps, so that a change to the
# tests alone leaves the reference netlist and the layout as they are. The
# bench runs from the project's root, so the copy's design description and
# bench are then pointed at the copy's files.
# patch's report goes to a file of its own: a tee to /dev/stderr reopens a
# redirected log and empties it.
define apply-patch
echo "eco: applying $(1)"
patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) < $(1) > $(ECO_DIR)/patch.log
cat $(ECO_DIR)/patch.log
! grep -q 'offset\|fuzz' $(ECO_DIR)/patch.log
endef

$(ECO_DIR)/rtl.stamp: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(ECO_SRC)/
	$(call apply-patch,eco/rtl.patch)
	touch $@

eco-source: $(ECO_DIR)/source.stamp

$(ECO_DIR)/source.stamp: $(ECO_DIR)/rtl.stamp eco/tests.patch $(ECO_TEST_FILES)
	rm -rf $(addprefix $(ECO_SRC)/,tb tests model design.json)
	cp --parents $(ECO_TEST_FILES) $(ECO_SRC)/
	$(call apply-patch,eco/tests.patch)
	sed -i -E 's#"(rtl|tb|tests|model)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json $(ECO_SRC)/tb/acm_backend_tb.sv
	touch $@

$(ECO_RTL_FILES): $(ECO_DIR)/rtl.stamp

# Synthesis of the patched copy
# Its variables are private, so that the copy of the sources and the base's
# synthesis, when make builds them on the way, keep their own.
# The patched RTL goes through the release's synthesis script unchanged, with
# the release's constraints and a tighter bound on the counters' cones. It is
# the source of the patch's cells, for the ECO's plan and for the reference
# netlist, and the one independently synthesized netlist that the ECO's
# netlist is proved against.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): private FUNC_SDC := constraints/acm_backend_eco_synthesis.sdc
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/rtl.stamp $(SYNTH_CONFIG) constraints/acm_backend_eco_synthesis.sdc $(FUNC_SDC) $(COMMON_SDC) \
  $(MACRO_LIBS) $(BANK_LEF) tools/synth.tcl
	$(run-synthesis)


# Bench cases from the patched model
# Only the expectations that the counter rule changes may differ from the
# release's cases, and the comparison fails on any other difference.
eco-cases: $(ECO_DIR)/cases.stamp

$(ECO_DIR)/cases.stamp: $(ECO_DIR)/source.stamp eco/compare_cases.py
	rm -rf $(ECO_SRC)/tests/cases
	python3 $(ECO_SRC)/tests/gen_cases.py --k 3
	python3 eco/compare_cases.py tests/cases $(ECO_SRC)/tests/cases
	touch $@

# Registers whose next state the patch changes, and the two it adds
# The idle term of the AXI slave feeds its handshake flops and the enables of
# the request registers, and the deduction feeds the three counters.
ECO_REGISTERS := u_status_registers.frames_demapped* u_status_registers.frames_aborted* \
  u_status_registers.header_errors* u_axi_slave.write_accept u_axi_slave.s_axi_arready \
  u_axi_slave.s_axi_bvalid u_axi_slave.word_address* u_axi_slave.write_data* \
  u_axi_slave.counter_request u_status_registers.counter_taken
ECO_PLAN := $(ECO_DIR)/patch/plan.tcl
ECO_PNR_DIR := $(ECO_DIR)/pnr

# Base netlist
# The files.synth of the configuration whose final database is the ECO's
# start: release 1.1's synthesized netlist, which acm_backend's equivalence
# check compares release 1.1's layout with. An ECO on this ECO's layout takes
# this ECO's reference netlist as its base instead.
ECO_START_CONFIG := signoff/acm_backend.toml
ECO_BASE_NETLIST := $(shell sed -n 's/^synth *= *"\(.*\)"/\1/p' $(ECO_START_CONFIG))
ifneq ($(ECO_BASE_NETLIST),$(SYNTH_NETLIST))
$(error the base netlist '$(ECO_BASE_NETLIST)' of $(ECO_START_CONFIG) is not the release's synthesized netlist)
endif

.PHONY: eco-points eco-registers-check eco-reference eco-prove-reference eco-reference-bad-inputs

# Changed points, derived
# A register-paired comparison of the base with the synthesis of the patched
# copy lists every register pin, output and macro input pin whose next state
# differs. The plan's register list must equal it.
ECO_COMPARE_DIR := $(ECO_DIR)/compare
ECO_POINTS := $(ECO_COMPARE_DIR)/points.txt
ECO_REGISTERS_CHECKED := $(ECO_COMPARE_DIR)/registers.ok
eco-points: $(ECO_POINTS)
eco-registers-check: $(ECO_REGISTERS_CHECKED)

$(ECO_POINTS): eco/cut_registers.py eco/netlist.py tools/equiv_points.py $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call run-register-comparison,$(ECO_BASE_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_COMPARE_DIR),$@)

$(ECO_REGISTERS_CHECKED): eco/check_registers.py $(ECO_POINTS)
	python3 eco/check_registers.py --points $(ECO_POINTS) --patched $(ECO_SYNTH_NETLIST) \
	  --registers $(ECO_REGISTERS) --out $@

# Reference netlist
# The base with the patch spliced in: the changed and added registers and
# their cones come from the synthesis of the patched copy, by register name,
# with the prefix below on copied cells and nets, and the base's cells that
# nothing reads then are removed. The script reads only these three inputs.
# The result must equal the synthesis of the patched copy in a
# register-paired comparison, or it is deleted.
ECO_REFERENCE_DIR := $(ECO_DIR)/reference
ECO_REFERENCE := $(ECO_REFERENCE_DIR)/acm_backend.v
ECO_PREFIX := eco12_
eco-reference: $(ECO_REFERENCE)

$(ECO_REFERENCE): eco/build_reference.py eco/netlist.py eco/cut_registers.py tools/equiv_points.py \
  $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS_CHECKED)
	python3 eco/build_reference.py --base $(ECO_BASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) --points $(ECO_POINTS) \
	  --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS) --prefix $(ECO_PREFIX) --out $(@D)
	$(call run-register-comparison,$@,$(ECO_SYNTH_NETLIST),$(ECO_REFERENCE_DIR)/compare,$(ECO_REFERENCE_DIR)/points.txt) \
	  || { rm -f $@; exit 1; }
	if grep -qv '^#' $(ECO_REFERENCE_DIR)/points.txt; then \
	  echo "reference: FAILED, it differs from the synthesis of the patched copy at:"; \
	  grep -v '^#' $(ECO_REFERENCE_DIR)/points.txt; rm -f $@; exit 1; fi
	@echo "reference: equal to the synthesis of the patched copy, register by register"

# Proof of the reference netlist against the patched RTL
# The reference and the ECO share the patch's list and cones, so this proof,
# of the whole netlist with scan held off, blocks the ECO's sign-off.
eco-prove-reference: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-prove-reference: private RTL_FILES := $(ECO_RTL_FILES)
eco-prove-reference: $(ECO_REFERENCE)
	$(call run-equivalence,$(ECO_REFERENCE),equiv_spliced)

# The reference build's stops, each on a bad input
eco-reference-bad-inputs: eco/test_build_reference.py eco/build_reference.py eco/check_registers.py $(ECO_POINTS) \
  $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST)
	python3 eco/test_build_reference.py --base $(ECO_BASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --points $(ECO_POINTS) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS) --prefix $(ECO_PREFIX) \
	  --registers $(ECO_REGISTERS) --work $(ECO_DIR)/bad_inputs
	@echo "bad inputs: a derived list without u_status_registers.frames_demapped[0], for the closing comparison"
	grep -v 'u_status_registers.frames_demapped\[0\]' $(ECO_POINTS) > $(ECO_DIR)/bad_inputs/points_missing_changed.txt
	if $(MAKE) -o $(ECO_REGISTERS_CHECKED) eco-reference ECO_REFERENCE_DIR=$(ECO_DIR)/bad_inputs/reference \
	    ECO_POINTS=$(ECO_DIR)/bad_inputs/points_missing_changed.txt > $(ECO_DIR)/bad_inputs/missing_changed.log 2>&1; then \
	  echo "bad inputs: FAILED, the reference built without a changed register"; exit 1; fi
	test ! -e $(ECO_DIR)/bad_inputs/reference/acm_backend.v
	grep -q 'u_status_registers.frames_demapped\[0\]' $(ECO_DIR)/bad_inputs/reference/points.txt
	@echo "bad inputs: the closing comparison found frames_demapped[0] and make deleted the reference"

.PHONY: eco-plan eco-layout eco-gds eco-views eco-corner-reports

# Patch plan
# The cones come from the synthesis of the patched copy, and the cells that
# they leave dead are counted on the release's routed netlist. The plan is
# made only when its register list equals the derived one.
eco-plan: $(ECO_PLAN)

$(ECO_PLAN): eco/plan_patch.py $(ECO_SYNTH_NETLIST) $(PNR_DIR)/final.v $(ECO_REGISTERS_CHECKED)
	python3 eco/plan_patch.py --reference $(ECO_SYNTH_NETLIST) --layout $(PNR_DIR)/final.v \
	  --liberty $(CELL_LIB_SLOW) $(BANK_LIB) --registers $(ECO_REGISTERS) --out $(@D)

# ECO stage on the release's final database
# The second session sizes up the patch's drivers of any pin that the first
# one's extraction finds over the slew or capacitance limit.
# The repair of the patch aims at the release's worst setup slack at ss
# (+0.711 ns), which the ECO may lower by 0.010 ns at most.
ECO_SETUP_MARGIN := 0.75
eco-layout: $(ECO_PNR_DIR)/final.odb

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v &: eco/functional_eco.tcl eco/eco_sizing.tcl \
  flow/backend_common.tcl $(ECO_PLAN) $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	@echo "layout: functional ECO"
	ECO_START=$(PNR_DIR)/final.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PLAN=$(ECO_PLAN) RESULTS_DIR=$(ECO_PNR_DIR) \
	  REPORTS_DIR=$(ECO_PNR_DIR)/reports LOG_DIR=$(ECO_PNR_DIR)/logs \
	  bash -o pipefail -c '$(PNR) eco/functional_eco.tcl 2>&1 | tee $(ECO_PNR_DIR)/logs/eco.log'
	RESULTS_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_PNR_DIR)/reports LOG_DIR=$(ECO_PNR_DIR)/logs \
	  bash -o pipefail -c '$(PNR) eco/eco_sizing.tcl 2>&1 | tee $(ECO_PNR_DIR)/logs/eco_sizing.log'

eco-gds: $(ECO_PNR_DIR)/final.gds

$(ECO_PNR_DIR)/final.gds: scripts/merge_gds.py $(ECO_PNR_DIR)/final.def
	@echo "layout: ECO GDS"
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_PNR_DIR)/final.def --lyt $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ \
	  2>&1 | tee $(ECO_PNR_DIR)/logs/gds.log

# Views and corner reports of the ECO's layout
# The release's rules run on the ECO's folder, which holds no earlier stage
# of the release's flow, so the final database is taken as it stands there.
ECO_SUBMAKE = $(MAKE) PNR_DIR=$(ECO_PNR_DIR) ECO_VIEWS_ONLY=1 -o $(ECO_PNR_DIR)/7_eco2.odb

eco-views: $(ECO_PNR_DIR)/final.gds
	$(ECO_SUBMAKE) views

eco-corner-reports: $(ECO_PNR_DIR)/final.odb
	$(ECO_SUBMAKE) corner_reports

# Picture of the patched region
.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/images/patch.png

$(ECO_PNR_DIR)/images/patch.png: eco/patch_map.py scripts/layout_maps.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def
	@mkdir -p $(@D)
	python3 eco/patch_map.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def $@ $(SC_LEF) $(ADDITIONAL_LEFS)

# Own checks of the ECO
# The equivalence checks prove the ECO's netlist against the patched RTL and
# against the synthesis of the patched copy. The four-state check runs on the
# reference netlist, as the release's runs on its synthesized netlist: a
# stitched netlist's scan outputs are the chains' last flops, which have no
# reset. The floorplan check reads a placed design and is not run; the frozen
# check holds the ECO to release 1.1's floorplan.
.PHONY: eco-equiv-final eco-scan-shift eco-xcheck-netlist eco-check-views
eco-equiv-final: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equiv-final: private RTL_FILES := $(ECO_RTL_FILES)
eco-equiv-final: $(ECO_SYNTH_NETLIST) $(ECO_PNR_DIR)/final.v
	$(call run-equivalence,$(ECO_PNR_DIR)/final.v,equiv_final)

eco-scan-shift: $(ECO_PNR_DIR)/final.v
	$(MAKE) scan-shift NETLIST=$(ECO_PNR_DIR)/final.v

eco-xcheck-netlist: $(ECO_REFERENCE)
	$(call run-xcheck,netlist $(ECO_REFERENCE))

eco-check-views: $(ECO_PNR_DIR)/final.gds
	$(ECO_SUBMAKE) check-views

# Committed views of release 1.2
ECO_VIEWS_DIR := views/1.2

.PHONY: eco-views-commit
eco-views-commit: eco-views
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(addprefix $(ECO_PNR_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO_VIEWS_DIR)/
	@echo "views: copied $(words $(COMMITTED_VIEWS)) files to $(ECO_VIEWS_DIR)/"

# Sign-off of the ECO
# The patched copy, the reference netlist and the ECO are made again from the
# committed files, on the release's final database as make left it. The
# reference netlist's proof against the patched RTL comes first, and the
# command does not run if it fails.
ECO_SIGNOFF_CONFIG := signoff/acm_backend_eco.toml
ECO_SIGNOFF_OUT := build/signoff/eco

.PHONY: signoff-eco eco-function-checks
signoff-eco:
	rm -rf $(ECO_DIR)
	$(MAKE) eco-cases eco-gds eco-reference
	$(MAKE) eco-views
	$(MAKE) eco-prove-reference
	status=0; \
	for step in "signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)" \
	    "$(MAKE) eco-scan-shift" "$(MAKE) eco-equiv-final" "$(MAKE) eco-equiv-fresh" "$(MAKE) eco-xcheck-netlist" \
	    "$(MAKE) eco-check-views"; do \
	  echo "signoff: $$step"; \
	  if ! $$step; then echo "signoff: FAILED $$step"; status=1; fi; \
	done; \
	exit $$status

# Source checks of the ECO's configuration on the patched copy
eco-function-checks: $(ECO_DIR)/cases.stamp
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/eco_function

# Equivalence of the ECO's netlist with the synthesis of the patched copy
.PHONY: eco-equiv-fresh
eco-equiv-fresh: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equiv-fresh: $(ECO_SYNTH_NETLIST) $(ECO_PNR_DIR)/final.v
	$(call run-equivalence-netlists,$(ECO_PNR_DIR)/final.v,$(ECO_SYNTH_NETLIST),equiv_fresh)

endif
