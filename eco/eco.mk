# Functional ECO on a routed database

# The ECO's views and reports are made by the release's rules in a second make
# on the ECO's folder, which sets ECO_VIEWS_ONLY and reads none of this file.
ifeq ($(ECO_VIEWS_ONLY),)

# Settings of the ECO
# They have no defaults, since each belongs to one change. Set them on the
# command line or in a make file named by ECO_SETTINGS (tests/eco/settings.mk
# is an example).
ECO_SETTINGS ?=
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif
ECO_START_CONFIG ?=
ECO_RTL_PATCH ?=
ECO_TESTS_PATCH ?=
ECO_REGISTERS ?=
ECO_PREFIX ?=
ECO_SYNTH_SDC ?=
ECO_SETUP_MARGIN ?=
ECO_DIR ?= build/eco

# Record each setting in a file of its own
# A file is rewritten only when its setting changes, so the rules that read a
# setting depend on its file and run again when it changes. An empty setting
# stops the rule that needs it, and so does a setting that fails its own
# check below.
ECO_OPTIONAL_SETTINGS := ECO_SYNTH_SDC
eco-settings = $(addprefix $(ECO_DIR)/settings/,$(1))

$(ECO_DIR)/settings/%: FORCE
	$(if $(strip $($*))$(filter $*,$(ECO_OPTIONAL_SETTINGS)),,$(error eco: $* is not set; set it on the command line or in the file named by ECO_SETTINGS))
	$(eco-check-$*)
	@mkdir -p $(@D)
	@printf '%s\n' '$(strip $($*))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: $* = $(strip $($*))"; fi

ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/acm_backend.v
ECO_TEST_FILES := tb/acm_backend_tb.sv $(wildcard tb/models/*.v) tests/gen_cases.py tests/test_model.py \
  $(wildcard model/*.py) design.json

.PHONY: eco-source eco-synth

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

$(ECO_DIR)/rtl.stamp: $(call eco-settings,ECO_RTL_PATCH) $(ECO_RTL_PATCH) $(RTL_FILES)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(ECO_SRC)/
	$(call apply-patch,$(ECO_RTL_PATCH))
	touch $@

eco-source: $(ECO_DIR)/source.stamp

$(ECO_DIR)/source.stamp: $(ECO_DIR)/rtl.stamp $(call eco-settings,ECO_TESTS_PATCH) $(ECO_TESTS_PATCH) $(ECO_TEST_FILES)
	rm -rf $(addprefix $(ECO_SRC)/,tb tests model design.json)
	cp --parents $(ECO_TEST_FILES) $(ECO_SRC)/
	$(call apply-patch,$(ECO_TESTS_PATCH))
	sed -i -E 's#"(rtl|tb|tests|model)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json $(ECO_SRC)/tb/acm_backend_tb.sv
	touch $@

$(ECO_RTL_FILES): $(ECO_DIR)/rtl.stamp

# Synthesis of the patched copy
# Its variables are private, so that the copy of the sources and the base's
# synthesis, when make builds them on the way, keep their own.
# The patched RTL goes through the release's synthesis script unchanged, with
# the release's synthesis constraints or, where ECO_SYNTH_SDC names a file, with that
# file, which can bound the patch's cones more tightly than the finished
# layout's wires allow for. It is the source of the patch's cells, for the
# ECO's plan and for the reference netlist, and the one independently
# synthesized netlist that the ECO's netlist is proved against.
ECO_SYNTHESIS_SDC := $(or $(ECO_SYNTH_SDC),$(SYNTH_SDC))
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): private SYNTH_SDC := $(ECO_SYNTHESIS_SDC)
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/rtl.stamp $(call eco-settings,ECO_SYNTH_SDC) $(SYNTH_CONFIG) $(ECO_SYNTHESIS_SDC) $(FUNC_SDC) \
  $(COMMON_SDC) $(MACRO_LIBS) $(BANK_LEF) tools/synth.tcl
	$(run-synthesis)

# Start of the ECO
# The base netlist is the files.synth of the configuration whose final
# database the ECO starts from, and that database is the one beside its
# files.def. An ECO on another ECO's layout names that ECO's configuration,
# whose files.synth is its reference netlist.
ECO_CONFIG_FILE = import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("files", {}).get(sys.argv[2], ""))
eco-config-file = $(if $(wildcard $(ECO_START_CONFIG)),$(shell python3 -c '$(ECO_CONFIG_FILE)' $(ECO_START_CONFIG) $(1)))
ECO_BASE_NETLIST := $(call eco-config-file,synth)
ECO_START_DEF := $(call eco-config-file,def)
ECO_START_DB := $(ECO_START_DEF:.def=.odb)

# Netlist that the plan is made on
# The start database's netlist, unless the settings name another.
ECO_LAYOUT_NETLIST ?= $(ECO_START_DEF:.def=.v)

# Check the start configuration, and that the ECO stage's plan is made on its database
eco-check-ECO_START_CONFIG = $(if $(ECO_BASE_NETLIST),,$(error eco: $(ECO_START_CONFIG) names no files.synth))
eco-check-ECO_SETUP_MARGIN = $(if $(filter $(ECO_START_DB:.odb=.v),$(ECO_LAYOUT_NETLIST)),,$(error eco: the ECO stage \
  needs a plan made on $(ECO_START_DB:.odb=.v), the start database's netlist, not on $(ECO_LAYOUT_NETLIST)))

# Start files that this tree does not build
# The base netlist and the start database of an older configuration are
# built at that configuration's commit and must be in place.
ECO_OUTSIDE_FILES := $(sort $(filter-out $(SYNTH_NETLIST) $(PNR_DIR)/%.odb,$(ECO_BASE_NETLIST) $(ECO_START_DB)))
ifneq ($(filter $(ECO_DIR)/%,$(ECO_OUTSIDE_FILES)),)
$(error eco: $(ECO_START_CONFIG) names files in this ECO's own folder $(ECO_DIR); give the ECO another ECO_DIR)
endif
ifneq ($(ECO_OUTSIDE_FILES),)
$(ECO_OUTSIDE_FILES):
	@echo "eco: $@, named by $(ECO_START_CONFIG), is missing; build it at that configuration's commit" >&2
	@exit 1
endif

.PHONY: eco-points eco-registers-check eco-reference eco-prove-reference eco-reference-bad-inputs

# Changed points, derived
# A register-paired comparison of the base with the synthesis of the patched
# copy lists every register pin, output and macro input pin whose next state
# differs. The ECO's register list must equal it.
ECO_COMPARE_DIR := $(ECO_DIR)/compare
ECO_POINTS := $(ECO_COMPARE_DIR)/points.txt
ECO_REGISTERS_CHECKED := $(ECO_COMPARE_DIR)/registers.ok
eco-points: $(ECO_POINTS)
eco-registers-check: $(ECO_REGISTERS_CHECKED)

$(ECO_POINTS): eco/cut_registers.py eco/netlist.py tools/equiv_points.py $(call eco-settings,ECO_START_CONFIG) \
  $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call run-register-comparison,$(ECO_BASE_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_COMPARE_DIR),$@)

$(ECO_REGISTERS_CHECKED): eco/check_registers.py $(call eco-settings,ECO_REGISTERS) $(ECO_POINTS)
	python3 eco/check_registers.py --points $(ECO_POINTS) --patched $(ECO_SYNTH_NETLIST) \
	  --registers $(ECO_REGISTERS) --out $@

# Reference netlist
# The base with the patch spliced in: the changed and added registers and
# their cones come from the synthesis of the patched copy, by register name,
# with ECO_PREFIX on copied cells and nets, and the base's cells that
# nothing reads then are removed. The script reads only these three inputs.
# The result must equal the synthesis of the patched copy in a
# register-paired comparison, or it is deleted.
ECO_REFERENCE_DIR := $(ECO_DIR)/reference
ECO_REFERENCE := $(ECO_REFERENCE_DIR)/acm_backend.v
eco-reference: $(ECO_REFERENCE)

$(ECO_REFERENCE): eco/build_reference.py eco/netlist.py eco/cut_registers.py tools/equiv_points.py \
  $(call eco-settings,ECO_PREFIX) $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS_CHECKED)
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
# The last case leaves the first changed register of the derived list out
# of it. The splice then keeps that register as the base has it, and the
# closing comparison must find it and delete the reference.
ECO_BAD_DIR := $(ECO_DIR)/bad_inputs

eco-reference-bad-inputs: eco/test_build_reference.py eco/build_reference.py eco/check_registers.py $(ECO_POINTS) \
  $(call eco-settings,ECO_REGISTERS ECO_PREFIX) $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST)
	python3 eco/test_build_reference.py --base $(ECO_BASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --points $(ECO_POINTS) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS) --prefix $(ECO_PREFIX) \
	  --registers $(ECO_REGISTERS) --work $(ECO_BAD_DIR)
	dropped=$$(cat $(ECO_BAD_DIR)/dropped_register.txt); \
	echo "bad inputs: a derived list without $$dropped, for the closing comparison"; \
	if $(MAKE) -o $(ECO_REGISTERS_CHECKED) eco-reference ECO_REFERENCE_DIR=$(ECO_BAD_DIR)/reference \
	    ECO_POINTS=$(ECO_BAD_DIR)/points_dropped.txt > $(ECO_BAD_DIR)/dropped.log 2>&1; then \
	  echo "bad inputs: FAILED, the reference was built without $$dropped"; exit 1; fi; \
	if [ -e $(ECO_BAD_DIR)/reference/acm_backend.v ]; then \
	  echo "bad inputs: FAILED, make kept the reference built without $$dropped"; exit 1; fi; \
	if ! awk -F '\t' -v register="$$dropped" '$$2 == register { found = 1 } END { exit !found }' \
	    $(ECO_BAD_DIR)/reference/points.txt; then \
	  echo "bad inputs: FAILED, the closing comparison did not find $$dropped; see $(ECO_BAD_DIR)/dropped.log"; exit 1; fi; \
	echo "bad inputs: the closing comparison found $$dropped and make deleted the reference"

.PHONY: eco-plan eco-layout eco-gds eco-views eco-corner-reports

# Patch plan
# The cones come from the synthesis of the patched copy, and the cells that
# they leave dead are counted on the layout's netlist. The plan is made only
# when the ECO's register list equals the derived one.
ECO_PLAN := $(ECO_DIR)/patch/plan.tcl
eco-plan: $(ECO_PLAN)

$(ECO_PLAN): eco/plan_patch.py $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS_CHECKED) $(call eco-settings,ECO_LAYOUT_NETLIST) \
  $(ECO_LAYOUT_NETLIST:.v=.odb)
	python3 eco/plan_patch.py --reference $(ECO_SYNTH_NETLIST) --layout $(ECO_LAYOUT_NETLIST) \
	  --liberty $(CELL_LIB_SLOW) $(BANK_LIB) --registers $(ECO_REGISTERS) --out $(@D)

# ECO stage on the start database
# The repair of the patch aims at a setup margin of ECO_SETUP_MARGIN (ns). Set
# it a little above the start layout's worst setup slack at ss, so that the
# patch's paths do not become the worst. The second session sizes up the
# patch's drivers of any pin that the first one's extraction finds over the
# slew or capacitance limit.
ECO_PNR_DIR := $(ECO_DIR)/pnr
eco-layout: $(ECO_PNR_DIR)/final.odb

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v &: eco/functional_eco.tcl eco/eco_sizing.tcl \
  flow/backend_common.tcl $(call eco-settings,ECO_SETUP_MARGIN) $(ECO_PLAN) $(ECO_START_DB)
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	@echo "layout: functional ECO"
	ECO_START=$(ECO_START_DB) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PLAN=$(ECO_PLAN) RESULTS_DIR=$(ECO_PNR_DIR) \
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
ECO_SUBMAKE = $(MAKE) PNR_DIR=$(ECO_PNR_DIR) ECO_VIEWS_ONLY=1 -o $(ECO_PNR_DIR)/7_eco4.odb

eco-views: $(ECO_PNR_DIR)/final.gds
	$(ECO_SUBMAKE) views

eco-corner-reports: $(ECO_PNR_DIR)/final.odb
	$(ECO_SUBMAKE) corner_reports

# Picture of the patched region
.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/images/patch.png

$(ECO_PNR_DIR)/images/patch.png: eco/patch_map.py scripts/layout_maps.py $(ECO_START_DEF) $(ECO_PNR_DIR)/final.def
	@mkdir -p $(@D)
	python3 eco/patch_map.py $(ECO_START_DEF) $(ECO_PNR_DIR)/final.def $@ $(SC_LEF) $(ADDITIONAL_LEFS)

# Own checks of the ECO
# The equivalence checks prove the ECO's netlist against the patched RTL and
# against the synthesis of the patched copy. The four-state check runs on the
# reference netlist, as the release's runs on its synthesized netlist: a
# stitched netlist's scan outputs are the chains' last flops, which have no
# reset. The floorplan check reads a placed design and is not run on the ECO.
.PHONY: eco-equiv-final eco-equiv-fresh eco-scan-shift eco-xcheck-netlist eco-check-views
eco-equiv-final: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equiv-final: private RTL_FILES := $(ECO_RTL_FILES)
eco-equiv-final: $(ECO_SYNTH_NETLIST) $(ECO_PNR_DIR)/final.v
	$(call run-equivalence,$(ECO_PNR_DIR)/final.v,equiv_final)

eco-equiv-fresh: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equiv-fresh: $(ECO_SYNTH_NETLIST) $(ECO_PNR_DIR)/final.v
	$(call run-equivalence-netlists,$(ECO_PNR_DIR)/final.v,$(ECO_SYNTH_NETLIST),equiv_fresh)

eco-scan-shift: $(ECO_PNR_DIR)/final.v
	$(MAKE) scan-shift NETLIST=$(ECO_PNR_DIR)/final.v

eco-xcheck-netlist: $(ECO_REFERENCE)
	$(call run-xcheck,netlist $(ECO_REFERENCE))

eco-check-views: $(ECO_PNR_DIR)/final.gds
	$(ECO_SUBMAKE) check-views

endif
