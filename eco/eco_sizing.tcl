# Sizing of the patch's drivers on the routed ECO

source [file join [file dirname [info script]] .. flow backend_common.tcl]
load_stage $::env(RESULTS_DIR)/eco_routed.odb 1
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set report_file $reports/eco.rpt

proc write_line {line} {
  puts $line
  set report [open $::report_file a]
  puts $report $line
  close $report
}

# Time the routed ECO on its extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed_$corner.spef
}

# Read the patch's cells that the ECO stage listed
set patch [dict create]
set file [open $::env(RESULTS_DIR)/eco_cells.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set patch $name 1
  }
}
close $file

# The patch's drivers of pins over the slew or capacitance limit
proc patch_drivers {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators -scenes slow
  }
  set_case_analysis 0 $controls
  set drivers [dict create]
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    foreach driver [get_pins -of_objects [[get_pins $pin] net] -filter "direction == output"] {
      set inst [$::block findInst [get_full_name [$driver instance]]]
      if {$inst ne "NULL" && [dict exists $::patch [$inst getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return $drivers
}

# Size them up a step at a time
# Sizing leaves the wires as they are, so the extracted values still hold and
# the limits are read again after each round.
set resized [dict create]
set drivers [patch_drivers]
set names [dict keys $drivers]
for {set round 1} {$round <= 4 && [dict size $drivers] > 0} {incr round} {
  set grown 0
  dict for {name inst} $drivers {
    if {![regexp {^(sky130_fd_sc_hd__.+_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
      continue
    }
    foreach bigger {2 4 6 8 12 16} {
      if {$bigger > $size && [$db findMaster $family$bigger] ne "NULL"} {
        replace_cell $name $family$bigger
        dict set resized $name $inst
        incr grown
        break
      }
    }
  }
  set drivers [patch_drivers]
  if {$grown == 0} {
    break
  }
}

# Split the nets of drivers that have no larger size
# The loads farther than the median from the driver move to a buffer half
# way between the driver and their centre.
set split 0
dict for {name inst} $drivers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found dx dy
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set cx [expr {($dx + [tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])) / 2.0 / $unit}]
  set cy [expr {($dy + [tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])) / 2.0 / $unit}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins [lmap load $far {lindex $load 3}]] \
    -location [list $cx $cy] -buffer_name eco_split_$split -net_name eco_split_net_$split
  set load [lindex $far 0 3]
  set buffer [$block findInst [get_full_name [[get_pins -of_objects [[get_pins $load] net] -filter "direction == output"] instance]]]
  dict set resized [$buffer getName] $buffer
  dict set resized $name $inst
  incr split
}
set drivers [patch_drivers]
write_line "eco sizing: [dict size $resized] cells sized or added, $split nets split, [dict size $drivers] drivers still over the limits"

if {[dict size $resized] > 0} {
  # Take out the ECO's fill and legalize the resized cells alone
  foreach inst [$block getInsts] {
    if {[string match ECO_DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the resized cells' nets again
  set nets [dict create]
  dict for {name inst} $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement -prefix ECO_DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  connect_supplies
  detailed_route -output_drc $reports/eco_sizing_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
  set markers 0
  if {[file exists $reports/eco_sizing_drc.rpt]} {
    set drc_file [open $reports/eco_sizing_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
  }
  set antennas [check_antennas -report_file $reports/eco_sizing_antenna.rpt]
  write_line "eco sizing: [dict size $nets] nets routed again, $markers markers, $antennas antenna violations"
}

# Write the database, the DEF and the netlists
check_placement -verbose
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match *__fill_* $name] || [string match *__decap_* $name] || [string match *__tap* $name]} {
      lappend physical_cells $name
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/final_pg.v

# Extract the final wires and report what is left
foreach {corner rules} [list slow $::env(SLOW_RCX_RULES) fast $::env(FAST_RCX_RULES)] {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $::env(RESULTS_DIR)/final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/final_$corner.spef
}
report_corner_slack "eco sizing: final" $report_file
set controls [get_ports {scan_en test_mode}]
unset_case_analysis $controls
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators -scenes slow
}
set_case_analysis 0 $controls
write_line "eco sizing: [regexp -all -line {\(VIOLATED\)} $limits] pins over the slew or capacitance limit at the end"
set report [open $report_file a]
puts $report $limits
close $report
