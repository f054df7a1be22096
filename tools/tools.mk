# Tool commands

SYNTH_EXE := gatesyn
LAYOUT_EXE := laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# Simulation and layout entry points for the other make includes
SIM_RUN = $(SIM_EXE) sim --threads $(THREADS)
SIM_VERILATE = $(SIM_EXE) verilate
LAYOUT_RUN = $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit

# Layout tool's own steps, sourced by the flow's scripts
export CLOCK_TREE_EVEN_HOOK := tools/hooks/even_clock_trees.tcl

# Release line of the views
# laypnr names itself and its release on the first line of every view it writes. The views drop
# that line, so that a rebuild with another release still equals the committed views.
drop-release = sed -i '1{/generated-by: /d}' $(1)

# Demapper candidate count
# A command-line parameter reaches only the top, so K goes to u_soft_demapper through a
# configuration. The file is rewritten only when K changes, which then reruns synthesis.
SYNTH_CONFIG := $(SYNTH_DIR)/candidates.sv
SYNTH_CONFIG_NAME := acm_backend_synth

$(SYNTH_CONFIG): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'config $(SYNTH_CONFIG_NAME);' \
	  '  design work.acm_backend;' \
	  '  default liblist work;' \
	  '  instance acm_backend.u_soft_demapper use #(.K($(K)));' \
	  'endconfig' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: demapper K = $(K)"; fi

.PHONY: FORCE
FORCE:

# Synthesis
define run-synthesis
mkdir -p $(SYNTH_DIR)
rm -rf $(SYNTH_DIR)/stages
$(SYNTH_EXE) tools/synth.tcl \
  out $(SYNTH_DIR) \
  threads $(FLOW_THREADS) \
  cell_lib $(CELL_LIB_SLOW) \
  macro_libs "$(MACRO_LIBS)" \
  tech_lef $(TECH_LEF) \
  cell_lef $(CELL_LEF) \
  macro_lefs "$(MACRO_LEFS)" \
  dont_use "$(DONT_USE_CELLS)" \
  sdc $(SYNTH_SDC) \
  sdc_dir /opt/signoff \
  config $(SYNTH_CONFIG_NAME) \
  sources "$(RTL_FILES) $(SYNTH_CONFIG)" \
  2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# Equivalence against the RTL
# The checker refuses paths through the build link and inputs in its own folder, so it runs in
# the real synthesis folder with the inputs one level down. With two clocks the pulse rule is off,
# and scan stays out of the comparison: scan_out leaves both sides and the controls are held low.
EQUIV_LIBS = $(abspath $(CELL_LIB_SLOW) $(realpath $(MACRO_LIBS)))
EQUIV_BUDGET_S := 3600

# Prove the netlist $(1) against the RTL in job folder $(2) below the synthesis folder
define run-equivalence
rm -rf $(SYNTH_DIR)/$(2)
mkdir -p $(SYNTH_DIR)/$(2)
$(SYNTH_EXE) ref --top acm_backend --config $(SYNTH_CONFIG_NAME) \
  $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(SYNTH_DIR)/$(2)/ref.findings \
  --threads $(THREADS) -o $(SYNTH_DIR)/$(2)/ref.v $(RTL_FILES) $(SYNTH_CONFIG)
perl -0777 -pe 's/^(module\s+acm_backend\b.*?\);)/$$1 =~ s{,\s*scan_out\b}{}r/mse; s/^(\s*)output(\s.*?)\bscan_out;/$$1wire$$2scan_out;/m' \
  $(1) > $(SYNTH_DIR)/$(2)/netlist.v
printf '%s\n' \
  "input_paths:" \
  "  - ['$(2)/ref.v', '$(2)/ref.v.boxes']" \
  "  - ['$(2)/netlist.v', '$(2)/ref.v.boxes']" \
  "verilog_design1_top: acm_backend" \
  "verilog_design2_top: acm_backend" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, axi_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "hints: [stages]" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: $(2)/report.json" \
  "log_file: $(2)/eqcheck.log" > $(SYNTH_DIR)/$(2)/job.yaml
cd $(realpath $(SYNTH_DIR)) && $(EQUIV_EXE) --config $(2)/job.yaml
endef

# Prove the netlist $(1) against the netlist $(2) in job folder $(3) below the synthesis folder
# Both sides are gate-level, so the job has no hints of the synthesis stages.
define run-equivalence-netlists
rm -rf $(SYNTH_DIR)/$(3)
mkdir -p $(SYNTH_DIR)/$(3)
touch $(SYNTH_DIR)/$(3)/boxes
for side in reference:$(2) netlist:$(1); do \
  perl -0777 -pe 's/^(module\s+acm_backend\b.*?\);)/$$1 =~ s{,\s*scan_out\b}{}r/mse; s/^(\s*)output(\s.*?)\bscan_out;/$$1wire$$2scan_out;/m' \
    $${side#*:} > $(SYNTH_DIR)/$(3)/$${side%%:*}.v; \
done
printf '%s\n' \
  "input_paths:" \
  "  - ['$(3)/reference.v', '$(3)/boxes']" \
  "  - ['$(3)/netlist.v', '$(3)/boxes']" \
  "verilog_design1_top: acm_backend" \
  "verilog_design2_top: acm_backend" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, axi_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: $(3)/report.json" \
  "log_file: $(3)/eqcheck.log" > $(SYNTH_DIR)/$(3)/job.yaml
cd $(realpath $(SYNTH_DIR)) && $(EQUIV_EXE) --config $(3)/job.yaml
endef

# Register-paired comparison of the netlist $(1) (first) with the netlist $(2), in folder $(3)
# Both netlists are cut at their registers and macros (eco/cut_registers.py), so
# that each register's data, enable, clock and reset pins and each macro input
# pin is an output of the same name on both sides, and eqcheck compares the two
# combinational netlists point by point. Exit 1 (not equivalent) is an answer here;
# tools/equiv_points.py writes the points that differ to $(4) and fails on any
# other exit code or an incomplete report.
EQUIV_POINT_LIMIT := 5000
define run-register-comparison
rm -rf $(3)
mkdir -p $(3)/cut
python3 eco/cut_registers.py --base $(1) --patched $(2) --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS) --out $(3)/cut
touch $(3)/cut/boxes
printf '%s\n' \
  "input_paths:" \
  "  - ['cut/base.v', 'cut/boxes']" \
  "  - ['cut/patched.v', 'cut/boxes']" \
  "verilog_design1_top: acm_backend" \
  "verilog_design2_top: acm_backend" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  "registers: paired" \
  "coarse_cells: true" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "threads: $(THREADS)" \
  "max_reported_differences: $(EQUIV_POINT_LIMIT)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: cut/report.json" \
  "log_file: cut/eqcheck.log" > $(3)/cut/job.yaml
status=0; cd "$$(realpath $(3))" && $(EQUIV_EXE) --config cut/job.yaml > cut/eqcheck.out 2>&1 || status=$$?; \
  tail -n 3 cut/eqcheck.out; \
  python3 $(CURDIR)/tools/equiv_points.py --exit $$status --report cut/report.json --cuts cut/cuts.tsv \
    --limit $(EQUIV_POINT_LIMIT) --out $(abspath $(4))
endef

space := $(subst ,, )
comma := ,

# Four-state reset check
include tools/xcheck.mk

# Reset edge check
include tools/reset_edges.mk
