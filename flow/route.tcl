# Global and detailed route

source [file join [file dirname [info script]] backend_common.tcl]
load_stage $::env(RESULTS_DIR)/6_cts.odb 1

set reports $::env(REPORTS_DIR)
file delete $reports/7_route.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Derate the lower layers
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# The route is kept with its overflow, so that the congestion report shows
# where it lies and the detailed router can still try.
puts "route: global route"
set start [clock seconds]
global_route -congestion_report_file $reports/7_route_congestion.rpt -allow_congestion -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"

# Repair antennas on the global routes
# The margin covers the SRAM inputs, whose LEF gate area is an estimate.
puts "route: repair_antennas"
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# Repair the global routes
# The tree stage's sizing and the routes leave some long nets over the slew
# and capacitance limits, and routed wires read slower than placed ones. So
# the nets are buffered again, setup gets a margin here, where sizing is
# still cheap, the nets that the setup repair resized are buffered once more,
# and hold is repaired last at the fast corner, since buffering for slew
# speeds up short paths (with hold before the last slew repair, fast hold
# ended at -0.036 ns). The slew and capacitance repairs keep a margin,
# because the extracted wires read slower than the global routes.
global_route -start_incremental
estimate_parasitics -global_routing
report_corner_slack "route: global routes" $reports/7_route.rpt
puts "route: repair_design"
repair_design_scan_free -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
puts "route: repair_timing -setup"
repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin $::env(ROUTE_SETUP_MARGIN)
puts "route: repair_design after the setup repair"
repair_design_scan_free -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
puts "route: repair_timing -hold"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corner_slack "route: repaired" $reports/7_route.rpt

# Legalize the diodes, repeaters and resized cells, and route their nets again
detailed_placement
global_route -end_incremental
check_placement -verbose

# Fill the rows with decap
# Decap goes in before the detailed route, because cells added after it can
# break spacing to the wires. Gaps too narrow for a decap cell get filler.
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
connect_supplies

# Route in detail on met1 to met4
# li1 is reached only inside the cells' pins, and met5 carries supplies alone.
# The time limit stops a route that does not close, with its markers left.
puts "route: detailed route, [ord::thread_count] threads, limit $::env(DETAILED_ROUTE_TIME_LIMIT) s"
set start [clock seconds]
detailed_route -output_drc $reports/7_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
set route_time [expr {[clock seconds] - $start}]

check_spares route
write_db $::env(RESULTS_DIR)/7_route.odb
write_def $::env(RESULTS_DIR)/7_route.def

# Count what the route left
set markers 0
if {[file exists $reports/7_route_drc.rpt]} {
  set drc_file [open $reports/7_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
set antennas [check_antennas -report_file $reports/7_route_antenna.rpt]
set report [open $reports/7_route.rpt a]
foreach line [list \
  "route: detailed route took $route_time s and left $markers markers" \
  "route: $antennas antenna violations"] {
  puts $line
  puts $report $line
}
close $report
report_wire_length -summary -detailed_route >> $reports/7_route.rpt
report_wire_length -summary -detailed_route

# Time the routed wires at each corner
# Shorts that the route leaves would stop the extraction, so it keeps its
# result despite them.
foreach {corner rules} [list slow $::env(SLOW_RCX_RULES) fast $::env(FAST_RCX_RULES)] {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $::env(RESULTS_DIR)/7_route_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/7_route_$corner.spef
}
report_corner_slack "route: extracted" $reports/7_route.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $reports/7_route.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
    -digits 3 >> $reports/7_route.rpt
}
