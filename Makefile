# acm_backend build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

# Demapper candidates per ring (3 to 6)
K ?= 3
THREADS ?= 4

# Threads of synthesis, placement and routing
# The layout repeats exactly only at one thread count, and the committed views were built at 8,
# so these steps keep it whatever THREADS is set to.
FLOW_THREADS := 8

RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/acm_backend_func.sdc
SYNTH_SDC := constraints/acm_backend_synthesis.sdc
SHIFT_SDC := constraints/acm_backend_shift.sdc
COMMON_SDC := constraints/acm_backend_common.sdc
SYNTH_DIR := build/synth

# Read resets
# The layout is release 1.3's, made from the RTL before the read resets
# (rtl/ with before.patch applied). The read resets move 18 register pins onto
# the read reset signals, in the netlist of record by eco/apply_moves.py and
# in the routed design by the pin move stage.
BASE_RTL_PATCH := eco/read_resets/before.patch
PIN_MOVES := eco/read_resets/moves.csv
BASE_RTL_DIR := build/base_rtl
BASE_RTL_FILES := $(addprefix $(BASE_RTL_DIR)/,$(RTL_FILES))
SYNTH_BASE_NETLIST := $(SYNTH_DIR)/acm_backend.v
SYNTH_NETLIST := $(SYNTH_DIR)/acm_backend_moved.v

include platform.mk
include tools/tools.mk
include tools/scan.mk
-include flow/flow.mk
-include flow/backend.mk
include scripts/spares.mk
include eco/eco.mk

.PHONY: synth equiv-synth equiv-placed check-no512

# Synthesis
synth: $(SYNTH_NETLIST)

# Copy the RTL before the read resets
# The patch must apply exactly, with no offset or fuzz.
$(BASE_RTL_DIR)/rtl.stamp: $(BASE_RTL_PATCH) $(RTL_FILES)
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)
	cp --parents $(RTL_FILES) $(BASE_RTL_DIR)/
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(BASE_RTL_DIR) < $(BASE_RTL_PATCH) > $(BASE_RTL_DIR)/patch.log
	cat $(BASE_RTL_DIR)/patch.log
	! grep -q 'offset\|fuzz' $(BASE_RTL_DIR)/patch.log
	touch $@

$(SYNTH_BASE_NETLIST): private RTL_FILES := $(BASE_RTL_FILES)
$(SYNTH_BASE_NETLIST): $(BASE_RTL_DIR)/rtl.stamp $(SYNTH_CONFIG) $(SYNTH_SDC) $(FUNC_SDC) $(COMMON_SDC) $(MACRO_LIBS) \
  $(BANK_LEF) tools/synth.tcl
	$(run-synthesis)

# Move the read resets' pins in the synthesized and placed netlists
$(SYNTH_NETLIST): eco/apply_moves.py eco/netlist.py $(PIN_MOVES) $(SYNTH_BASE_NETLIST)
	python3 eco/apply_moves.py --moves $(PIN_MOVES) --netlist $(SYNTH_BASE_NETLIST) --out $@

PLACED_MOVED_NETLIST := $(PNR_DIR)/4_place_moved.v

$(PLACED_MOVED_NETLIST): eco/apply_moves.py eco/netlist.py $(PIN_MOVES) $(PLACED_NETLIST)
	python3 eco/apply_moves.py --moves $(PIN_MOVES) --netlist $(PLACED_NETLIST) --out $@

# Equivalence of the synthesized and placed netlists with the RTL
equiv-synth: $(SYNTH_NETLIST)
	$(call run-equivalence,$(SYNTH_NETLIST),equiv_synth)

equiv-placed: $(SYNTH_NETLIST) $(PLACED_MOVED_NETLIST)
	$(if $(PLACED_NETLIST),,$(error PLACED_NETLIST is not set by the layout flow))
	$(call run-equivalence,$(PLACED_MOVED_NETLIST),equiv_placed)

# Equivalence of the final netlist with the RTL
.PHONY: equiv-final
equiv-final: $(SYNTH_NETLIST)
	$(call run-equivalence,$(PNR_DIR)/final.v,equiv_final)

# No 512x32 macro in any netlist
check-no512: $(SYNTH_NETLIST)
	scripts/check_no_512.sh $^ $(PLACED_NETLIST)

# No 512x32 macro in the synthesized netlist alone
.PHONY: check-no512-synth
check-no512-synth: $(SYNTH_NETLIST)
	scripts/check_no_512.sh $(SYNTH_NETLIST)

# Four-state reset check on the RTL and on the synthesized netlist
.PHONY: xcheck xcheck-netlist
xcheck:
	$(call run-xcheck,rtl)

xcheck-netlist: $(SYNTH_NETLIST)
	$(call run-xcheck,netlist $(SYNTH_NETLIST))

# Changes of the registers that the other clock domain reads, through each
# reset alone. BAD=1 runs the RTL before the read resets, which must fail.
.PHONY: reset-edges
reset-edges:
	$(call run-reset-edges,$(if $(BAD),bad,rtl))

# Proofs that three surviving mutants change no output: group 1 of the
# demapper never labels a candidate with bit 4, the header decoder reads its
# correlation's sign only after a step, and LLR bit 1 always finds value 1 in
# groups 0 and 1 when groups 2 and 3 give one value. BAD=1 runs each one's
# bad input, which must fail.
BAD ?=
.PHONY: prove-labels prove-sign prove-pairs
prove-labels:
	scripts/prove_invariants.sh labels $(if $(BAD),bad)

prove-sign:
	scripts/prove_invariants.sh sign $(if $(BAD),bad)

prove-pairs:
	scripts/prove_invariants.sh pairs $(if $(BAD),bad)

# Reference model tests
.PHONY: test-model
test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Sign-off checks that need only the sources
SIGNOFF_CONFIG := signoff/acm_backend.toml

.PHONY: function-checks early
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

# Constraints and taps of the placed design, before routing
early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def -j $(THREADS) --out build/signoff/early

# Continuous integration
.PHONY: ci
ci:
	scripts/ci_checks.sh
