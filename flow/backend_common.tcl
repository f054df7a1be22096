# Shared steps of the later layout stages

# Load a checkpoint at the slow and fast corners
# The SRAM has a typical view only, which both corners read. With
# tree_built set, the constraints count the port budgets from the tree's mean
# arrival at the registers.
proc load_stage {odb tree_built} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $odb

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Connect new cells to the supplies and fail on any pin left open
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Report setup and hold at each corner
proc report_corner_slack {stage file} {
  set report [open $file a]
  foreach corner {slow fast} {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    set tns [total_negative_slack -max -scene $corner]
    set line [format "%s: %s corner, setup %.3f ns (total %.3f ns), hold %.3f ns" \
      $stage $corner $setup $tns $hold]
    puts $line
    puts $report $line
  }
  close $report
}

# Repair slew, capacitance and fanout with the scan controls free
# The functional constraints hold scan_en and test_mode at 0, and the timer
# gives a net that case analysis holds no slew, so the repair would pass over
# the scan enable tree, which drives every scan flop and clock gate.
proc repair_design_scan_free {args} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  repair_design {*}$args
  set_case_analysis 0 $controls
}
