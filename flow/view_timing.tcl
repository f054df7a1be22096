# Timing view of one corner

# Read the final design at this corner alone
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's delays.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
set view_dir $::env(VIEW_DIR)

# Extract the routed wires with this corner's rules
# Shorts left by the route would stop the extraction, so it keeps its result.
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES) -allow_connection_faults
write_spef $view_dir/acm_backend_$corner.spef
read_spef $view_dir/acm_backend_$corner.spef

# Read the constraints without port drivers
# The drivers name a cell of the slow library, which the model would count
# into every arc at every corner.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Write the model
puts [format "views: %s corner, setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name acm_backend_$corner $view_dir/acm_backend_$corner.lib
