# Constraint view of one mode

# Read the final design at the slow corner with its routed wires
set mode $::env(VIEW_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
extract_parasitics -for_timing -ext_model_file $::env(SLOW_RCX_RULES) -allow_connection_faults

# Write the constraints as the layout resolves them
# Each mode has a session of its own, since the modes set the same clocks
# and ports apart. The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc constraints/acm_backend_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(VIEW_DIR)/acm_backend_$mode.sdc
puts "views: wrote the $mode constraints"
