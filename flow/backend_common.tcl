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

# Count the spare cells and fail on a lost, moved-off or retied member
# The spare stage records how many clusters it made. Every member must still
# stand on its own cluster's tie nets, and each flop on a clock net. The
# spares that a change has taken, which it names, are wired elsewhere.
proc check_spares {stage {used {}}} {
  set block [ord::get_db_block]
  set recorded [odb::dbIntProperty_find $block spare_clusters]
  if {$recorded eq "NULL"} {
    error "$stage: the database has no record of its spare clusters"
  }
  set members {tie1 inv1 inv2 nand1 nand2 nor1 nor2 aoi1 oai1 xor1 mux1 buf1 dffr1 dffs1}
  set clusters [dict create]
  set flops 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+[0-9])$} $name -> prefix member]} {
      continue
    }
    if {$member ni $members} {
      error "$stage: $name is not a spare cluster member"
    }
    dict lappend clusters $prefix $member
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        error "$stage: $name/$pin is open"
      }
      if {$pin eq "CLK"} {
        incr flops
        continue
      }
      if {$name ni $used && ![string match ${prefix}_low [$net getName]] && ![string match ${prefix}_high [$net getName]]} {
        error "$stage: $name/$pin is on [$net getName], not its cluster's tie"
      }
    }
  }
  foreach prefix [dict keys $clusters] {
    if {[lsort [dict get $clusters $prefix]] ne [lsort $members]} {
      error "$stage: cluster $prefix holds [lsort [dict get $clusters $prefix]]"
    }
  }
  set count [$recorded getValue]
  if {[dict size $clusters] != $count} {
    error "$stage: [dict size $clusters] spare clusters, not the $count placed"
  }
  set line "$stage: $count spare clusters complete, $flops spare flops on their clocks"
  if {[llength $used] > 0} {
    append line ", [llength $used] spares taken by a change"
  }
  puts $line
}
