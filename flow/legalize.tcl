# Detailed placement

read_db $::env(RESULTS_DIR)/4_2_spares.odb
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] backend_common.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc write_timing {file} {
  estimate_parasitics -placement
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
}

# Pad the demapper stages again
# Padding lives in the session, not in the database.
source [file join [file dirname [info script]] demapper_stages.tcl]
foreach {stage sites} $::env(DEMAPPER_PADDING) {
  set names [lmap inst [dict get $stage_cells $stage] {$inst getName}]
  set_placement_padding -instances [get_cells $names] -left $sites -right $sites
}

set strip_region [$block findRegion axi_strip]
set strip_group [$block findGroup axi_strip]
set strip_box [lindex [$strip_region getBoundaries] 0]

# Legalize
# The spare clusters stand fixed on their sites, so that the logic moves out
# of their way, and are freed for the later legalizations. conb_1 next to
# some cells breaks a poly spacing rule (npc.2).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr spares
  }
}
puts "place: $spares spare cells legalized in place"

# Report the AXI strip
set strip_area 0.0
foreach inst [$strip_group getInsts] {
  set master [$inst getMaster]
  set strip_area [expr {$strip_area + [$master getWidth] * double([$master getHeight])}]
}
set strip_base [expr {[$strip_box dx] * double([$strip_box dy])}]
puts [format "place: AXI strip holds %d cells at %.1f%% utilization" \
  [llength [$strip_group getInsts]] [expr {100.0 * $strip_area / $strip_base}]]

# Connect the new cells to the supplies
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins are not connected"
}
check_power_grid -net VPWR
check_power_grid -net VGND

# Report timing at the slow corner
write_timing $reports/4_place.rpt
puts "place: worst slack [format %.3f [worst_slack -max]] ns,\
  total negative slack [format %.3f [total_negative_slack -max]] ns"
report_design_area

check_spares place
write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v
