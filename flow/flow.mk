# Layout flow through global route

PNR_DIR ?= build/pnr
KIT_DIR ?= build/kit
BANK_MACRO ?= sky130_sram_1kbyte_1rw1r_32x256_8

# Inputs
export DESIGN_NAME = acm_backend
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export ADDITIONAL_LEFS ?= $(KIT_DIR)/$(BANK_MACRO).lef
export LIB_FILES ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export ADDITIONAL_LIBS ?= $(KIT_DIR)/$(BANK_MACRO)_TT_1p8V_25C.lib
export SYNTH_NETLIST_FILES ?= build/synth/acm_backend.v
export SDC_FILE ?= constraints/acm_backend_func.sdc
export RESULTS_DIR = $(PNR_DIR)
export REPORTS_DIR = $(PNR_DIR)/reports
export LOG_DIR = $(PNR_DIR)/logs
# and2_0's nitride poly cut reaches above and below its neighbours' and left
# npc.2 markers at its west edge beside decap, buf_1 and o21ai_0 cells.
export DONT_USE_CELLS = *probe* *lpflow* sky130_fd_sc_hd__and2_0

# Floorplan
# The outline was frozen at RTL freeze: a 1.5:1 core sized for 46% utilization
# of the cells with their scan flops. The die must stay under the outline goal.
export CORE_WIDTH = 2330.36
export CORE_HEIGHT = 1553.12
export CORE_MARGIN = 10
export DIE_AREA_MAX = 3702000
# Utilization that placement and repair may reach in the frozen outline
export UTILIZATION_MAX = 58
export PLACE_SITE = unithd
# The rows leave spare width beside them, so the gaps take 80 um of it. At
# 40 um the mouths of the gaps overflowed where the strip's nets enter them.
export MACRO_GAP = 80
export MACRO_CLEARANCE = 10
export CHANNEL_KEEPOUT = 10
# Each gap's mouth is kept clear of cells this far into the channel, because the gap's nets
# turn along the channel edge there.
export GAP_MOUTH_DEPTH ?= 30
export AXI_STRIP_UNITS = u_ring_table u_axi_slave u_status_registers u_axi_reset
# The ring table's entry select needs more wire than its area suggests, so
# the strip is filled to 40%, which leaves the channel 478 um.
export AXI_STRIP_DENSITY ?= 0.4
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
# Spread each region evenly, since a fixed target packed the table and the
# demapper into the middle of their regions and left the ends empty.
export PLACE_DENSITY = uniform
export ROUTABILITY_MAX_DENSITY = 0.8
export ROUTABILITY_MAX_INFLATION = 2
# The ring table is placed by entry (entry) or left to the placer (placer)
export TABLE_PLACEMENT ?= entry
# Rows that the table's band stands above the middle of the strip
export TABLE_ROW_OFFSET ?= 0
# STRIP_CLK_BLOCK=1 places clk's registers in the strip in one block over the
# middle gap, on the rows below the table's band (STRIP_CLK_ROWS=bottom) or
# above it (top). Either took about 0.5 mW off clk's tree, but below the band
# every tree that the builder made on it put clk 3.3 to 4.1 ns after its pin,
# and above it the strip overflowed the global route by 20,000 tracks
# (runs/, Clock trees of release 1.1), so the placer keeps them.
export STRIP_CLK_BLOCK ?= 0
export STRIP_CLK_ROWS ?= bottom
# Sites of padding on each side, by demapper stage
export DEMAPPER_PADDING = llrs 2 distances 2

# Spare cells
# Clusters stand at most SPARE_PITCH apart, and at most SPARE_MARGIN from the
# ends of each span of rows. In this floorplan the channel's corners then lie
# 73 um across and 79 um along from their nearest cluster, and a member
# stands within 15 um of its cluster's centre, so every cell is within about
# 167 um of a spare of each type, against 175 um allowed.
export SPARE_PITCH = 150
export SPARE_MARGIN = 90

# Global route
export ROUTING_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1

# Tools
PNR ?= $(if $(LAYOUT_RUN),$(LAYOUT_RUN) -no_splash,openroad -exit -no_splash -threads $(FLOW_THREADS))

# Netlist of the placed design, for equivalence and the macro check
PLACED_NETLIST = $(PNR_DIR)/4_place.v

# Run one stage and keep its log
define pnr_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "layout: $(1)"
	$(3) bash -o pipefail -c '$(PNR) flow/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(1).log'
endef

.PHONY: floorplan scan pdn place grt layout_images check_floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb
grt: $(PNR_DIR)/5_grt.odb

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/strip_cells.tcl $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	$(call pnr_stage,1_floorplan,floorplan)

$(PNR_DIR)/2_scan.odb: flow/scan_replace.tcl $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,2_scan,scan_replace)

$(PNR_DIR)/3_pdn.odb: flow/pdn.tcl $(PNR_DIR)/2_scan.odb
	$(call pnr_stage,3_pdn,pdn)

$(PNR_DIR)/4_1_global.odb: flow/place.tcl flow/read_registers.tcl flow/table_entries.tcl flow/strip_clk_registers.tcl \
  flow/demapper_stages.tcl flow/scan_stitch.tcl $(PNR_DIR)/3_pdn.odb
	$(call pnr_stage,4_1_global,place)

$(PNR_DIR)/4_2_spares.odb: flow/spares.tcl flow/backend_common.tcl $(PNR_DIR)/4_1_global.odb
	$(call pnr_stage,4_2_spares,spares)

$(PNR_DIR)/4_place.odb: flow/legalize.tcl flow/demapper_stages.tcl flow/backend_common.tcl $(PNR_DIR)/4_2_spares.odb
	$(call pnr_stage,4_3_legalize,legalize)

$(PNR_DIR)/5_grt.odb: flow/grt.tcl $(PNR_DIR)/4_place.odb
	$(call pnr_stage,5_grt,grt)

# Check the placed design against the floorplan targets
CHECK_DEF ?= $(PNR_DIR)/4_place.def

check_floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(PNR) scripts/check_floorplan.tcl

$(PNR_DIR)/4_place.def: $(PNR_DIR)/4_place.odb

# Pictures of the placed cells by unit and of the global route congestion
IMAGE_DIR ?= $(PNR_DIR)/images

layout_images: $(IMAGE_DIR)/layout.png $(IMAGE_DIR)/congestion.png $(IMAGE_DIR)/final.png

$(IMAGE_DIR)/layout.png: scripts/layout_maps.py $(PNR_DIR)/5_grt.odb
	@mkdir -p $(IMAGE_DIR)
	python3 scripts/layout_maps.py cells $(PNR_DIR)/5_grt.def $@ $(SC_LEF) $(ADDITIONAL_LEFS)

$(IMAGE_DIR)/congestion.png: scripts/layout_maps.py $(PNR_DIR)/5_grt.odb
	@mkdir -p $(IMAGE_DIR)
	python3 scripts/layout_maps.py congestion $(PNR_DIR)/5_grt.def $@ $(REPORTS_DIR)/5_grt_congestion.rpt \
	  $(SC_LEF) $(ADDITIONAL_LEFS)

$(IMAGE_DIR)/final.png: scripts/layout_maps.py $(PNR_DIR)/final.def
	@mkdir -p $(IMAGE_DIR)
	python3 scripts/layout_maps.py cells $(PNR_DIR)/final.def $@ $(SC_LEF) $(ADDITIONAL_LEFS)
