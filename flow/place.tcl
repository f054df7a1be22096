# Global and detailed placement

read_db $::env(RESULTS_DIR)/3_pdn.odb
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Read the constraints and fail on any that match nothing
with_output_to_variable sdc_output {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_output
set unmatched [regexp -all -line {not found|does nothing} $sdc_output]
if {$unmatched > 0} {
  error "$unmatched constraint warnings for objects that match nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc write_timing {file} {
  estimate_parasitics -placement
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
}

# Fail on unconstrained endpoints
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "the constraints leave endpoints unconstrained"
}

# Give the demapper's arithmetic room
# Pad the distance and LLR stages so that they spread out. Each of the six
# LLR bit units takes every group's distances, and at the channel's mean
# density that fan-out overflowed the east half in columns.
source [file join [file dirname [info script]] demapper_stages.tcl]
foreach {stage sites} $::env(DEMAPPER_PADDING) {
  set names [lmap inst [dict get $stage_cells $stage] {$inst getName}]
  set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  puts "place: $sites sites of padding each side of [llength $names] $stage cells"
}

# Fix the bank read registers beside their banks
source [file join [file dirname [info script]] read_registers.tcl]

# Fix the ring table's entries in columns
if {$::env(TABLE_PLACEMENT) eq "entry"} {
  source [file join [file dirname [info script]] table_entries.tcl]
  if {$::env(STRIP_CLK_BLOCK)} {
    source [file join [file dirname [info script]] strip_clk_registers.tcl]
  }
} elseif {$::env(TABLE_PLACEMENT) ne "placer"} {
  error "TABLE_PLACEMENT is $::env(TABLE_PLACEMENT), not entry or placer"
}

# Spread the cells
# The ring table in the strip and the demapper's LLR stage in the channel
# need far more wire than their cell area suggests. The placer swells cells
# where its trial route overflows, so it sees the layer adjustments of the
# global route stage, with the swelling and the density that it may reach
# capped to keep the rest of each region from packing tight.
# Buffers that the placer adds would join no fence group and be pushed out of
# the AXI strip, so all buffering waits for repair_design below.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -routability_max_density $::env(ROUTABILITY_MAX_DENSITY) \
  -routability_max_inflation_ratio $::env(ROUTABILITY_MAX_INFLATION) \
  -keep_resize_below_overflow 0

# Release the read registers to legalization and repair
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place: $released fixed read register and table cells released"

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Put a tie cell beside each tied pin
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Report timing before repair
write_timing $reports/4_place_global.rpt
puts "place: after global placement, worst slack [format %.3f [worst_slack -max]] ns"

# Buffer the ports, then repair slew, capacitance and fanout
# Each data port gets a buffer of its own beside its pin, so that the
# outside sees one known load and driver. The scan controls are freed from
# their case analysis for both steps, since the timer gives a net that case
# analysis holds no slew and buffer_ports passes over constant ports.
set controls [get_ports {scan_en test_mode}]
unset_case_analysis $controls
puts "place: buffer_ports"
buffer_ports -inputs -outputs
puts "place: repair_design"
repair_design
set_case_analysis 0 $controls

# Add the new cells in the AXI strip to its fence
set strip_region [$block findRegion axi_strip]
set strip_group [$block findGroup axi_strip]
set strip_box [lindex [$strip_region getBoundaries] 0]
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= [$strip_box xMin] && $x < [$strip_box xMax] && $y >= [$strip_box yMin] && $y < [$strip_box yMax]} {
    $strip_group addInst $inst
    incr adopted
  }
}
puts "place: $adopted new cells join the AXI strip fence"

# Report timing before the spare field
write_timing $reports/4_1_global.rpt
puts "place: after repair, worst slack [format %.3f [worst_slack -max]] ns"

write_db $::env(RESULTS_DIR)/4_1_global.odb
