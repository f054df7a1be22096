# acm_backend synthesis

# Take the settings from make
set settings [dict create {*}$argv]
set out [dict get $settings out]
puts "synthesis: [dict get $settings sources]"

# Read libraries, slow corner first since it sets the units
read_liberty [dict get $settings cell_lib]
foreach lib [dict get $settings macro_libs] {
  read_liberty $lib
}

# Bar the cells that the layout flow bars
set_dont_use -quiet [dict get $settings dont_use]

# Read LEF for the wire estimate
read_lef -tech [dict get $settings tech_lef]
read_lef -library [dict get $settings cell_lef]
foreach lef [dict get $settings macro_lefs] {
  read_lef -library $lef
}

# Keep registers as written
# The sign-off comparison with the RTL pairs registers by name and value, so none may be joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $settings threads]

# Read the design
# The configuration gives the demapper its candidate count K, which a top parameter cannot reach.
read_rtl -top acm_backend -config [dict get $settings config] {*}[dict get $settings sources]
link_design

# Read the functional constraints
read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]

# Synthesize
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/acm_backend.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 -format full > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts "synthesis: netlist $out/acm_backend.v"
