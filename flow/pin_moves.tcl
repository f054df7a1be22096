# Pin moves on the final design
#
# A metal-only change: no cell is added, removed, moved or resized. Each
# listed register pin leaves its net for the signal of a reference pin. That
# signal is a buffered tree after repair, and every net of the tree carries
# it, so the pin joins the net whose driver stands nearest. Where the new
# loads leave a net over the slew or capacitance limit, those that stand
# farther from its driver than half the farthest move behind the free spare
# buffer that splits the wire most evenly. Only the changed nets are routed
# again, and the fill stays.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] routed_common.tcl]
set pass moves
set output 8_moves
load_stage $::env(RESULTS_DIR)/8_finish.odb 1

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file delete $reports/$output.rpt
set controls [get_ports {scan_en test_mode}]
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Note every cell and where it stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Read the moves
set moves {}
set file [open $::env(PIN_MOVES)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match instance,* $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    error "moves: unparsed line in $::env(PIN_MOVES): $line"
  }
  lappend moves $fields
}
close $file
if {[llength $moves] == 0} {
  error "moves: $::env(PIN_MOVES) lists no move"
}

# Find a pin of the design or stop
proc find_iterm {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "moves: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "moves: $name has no connected pin $pin"
  }
  return $iterm
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
}

# Climb from a net through buffers to the net that the logic drives
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Every net of the buffer tree below a net
# Spare buffers stand outside the tree, so a spare that a move has taken is
# not climbed into.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match spare_* [$inst getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

# Wire a pin to another net and note both nets
proc move_iterm {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::touched [$old getName] $old
  dict set ::touched [$net getName] $net
  dict lappend ::added [$net getName] $iterm
}

global_route -start_incremental

# Move each pin onto the nearest net of its signal's tree
set touched [dict create]
set added [dict create]
set moved_pins {}
foreach move $moves {
  lassign $move name pin signal_name signal_pin
  set iterm [find_iterm $name $pin]
  set old [$iterm getNet]
  set root [tree_root [[find_iterm $signal_name $signal_pin] getNet]]
  if {$root eq [tree_root $old]} {
    error "moves: $name/$pin is on the signal of $signal_name/$signal_pin already"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  move_iterm $iterm $best
  lappend moved_pins "$name/$pin"
  write_line [format "moves: %s/%s from %s to %s, driver %.1f um away" $name $pin [$old getName] [$best getName] \
    [expr {$best_distance / $unit}]]
}

# Name the buffers that the moves left without a load
# A branch of the old tree that fed only moved pins drives nothing now. It
# stays, since the change adds and removes no cell.
dict for {net_name net} $touched {
  set driver [net_driver $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
    write_line "moves: [[$driver getInst] getName] drives nothing after the moves and stays"
  }
}

# The free spare buffer that splits a wire most evenly
# It is the one whose longer leg, from the driver to the spare or from the
# spare to the loads' centre, is shortest.
proc balanced_spare {dx dy cx cy} {
  set best NULL
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_\d+_\d+_buf\d$} [$inst getName]] || [dict exists $::used [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
    set leg [expr {max(abs($sx - $dx) + abs($sy - $dy), abs($sx - $cx) + abs($sy - $cy))}]
    if {$best eq "NULL" || $leg < $best_leg} {
      set best $inst
      set best_leg $leg
    }
  }
  if {$best eq "NULL"} {
    error "moves: no spare buffer left"
  }
  return $best
}

# Route the changed nets globally and mend their limits
# Each round routes the changed nets globally and reads their limits. On a
# net over a limit, the loads that the change added and that stand farther
# from the driver than half the farthest move behind a spare buffer, which
# takes its input off its cluster's tie, for at most three rounds.
set used [dict create]
for {set round 1} {1} {incr round} {
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set over_nets [dict create]
  foreach pin [limit_violators] {
    set net [pin_net $pin]
    if {[dict exists $touched [$net getName]]} {
      dict set over_nets [$net getName] $net
    }
  }
  write_line "moves: round $round, [dict size $over_nets] changed nets over the slew or capacitance limit on global routes"
  if {[dict size $over_nets] == 0} {
    break
  }
  if {$round > 3} {
    error "moves: changed nets still over a limit after three rounds"
  }

  global_route -start_incremental
  dict for {net_name net} $over_nets {
    if {![dict exists $added $net_name]} {
      error "moves: $net_name is over a limit with no load that the change added"
    }
    lassign [[net_driver $net] getAvgXY] found dx dy
    set far 0
    foreach iterm [dict get $added $net_name] {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [dict get $added $net_name] {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) >= $far / 2.0} {
        lappend loads $iterm
        lappend xs $x
        lappend ys $y
      }
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set spare [balanced_spare $dx $dy $cx $cy]
    dict set used [$spare getName] 1
    set spare_net [odb::dbNet_create $block moves_net_[dict size $used]]
    $spare setDoNotTouch 0
    [$spare findITerm X] connect $spare_net
    $spare setDoNotTouch 1
    dict set touched [$spare_net getName] $spare_net
    set kept {}
    foreach iterm [dict get $added $net_name] {
      if {$iterm ni $loads} {
        lappend kept $iterm
      }
    }
    dict set added $net_name $kept
    foreach iterm $loads {
      move_iterm $iterm $spare_net
    }
    move_iterm [$spare findITerm A] $net
    lassign [$spare getLocation] sx sy
    write_line [format "moves: spare %s at (%.1f, %.1f) um, between the driver and (%.1f, %.1f), drives %d loads of %s" \
      [$spare getName] [expr {$sx / $unit}] [expr {$sy / $unit}] [expr {$cx / $unit}] [expr {$cy / $unit}] \
      [llength $loads] $net_name]
  }
}
write_line "moves: [llength $moved_pins] pins moved, [dict size $used] spare buffers taken,\
  [dict size $touched] nets to route again"

# Route the changed nets
set start [clock seconds]
detailed_route -output_drc $reports/${output}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
set route_time [expr {[clock seconds] - $start}]

# Check that no cell was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
incr changed [expr {[dict size $before] - [llength [$block getInsts]]}]
if {$changed != 0} {
  error "moves: $changed cells were added, removed, moved or resized"
}

# Write the spares taken, the database and the netlists
# The plain netlist leaves out the cells that have no logic, and the one
# with supply pins keeps every cell for comparison with the layout.
set spare_file [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $spare_file "# Generated by flow/pin_moves.tcl: the spare cells that the pin moves have taken"
foreach name [lsort [dict keys $used]] {
  puts $spare_file $name
}
close $spare_file
check_spares moves [dict keys $used]
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match *__fill_* $name] || [string match *__decap_* $name] || [string match *__tap* $name]} {
      lappend physical_cells $name
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/final_pg.v

# Extract and time the result
extract_and_time "moves: extracted"
write_line "moves: [llength [limit_violators]] pins over the slew or capacitance limit at the end"

# Count what the route left
set markers 0
if {[file exists $reports/${output}_drc.rpt]} {
  set drc_file [open $reports/${output}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
set antennas [check_antennas -report_file $reports/${output}_antenna.rpt]
write_line "moves: detailed routes took $route_time s and left $markers markers"
write_line "moves: $antennas antenna violations"

# Report the reset checks of the moved pins
set moved_pins [get_pins [lmap pin $moved_pins {string map {[ \\[ ] \\]} $pin}]]
foreach corner {slow fast} {
  foreach {kind check} {max recovery min removal} {
    set paths [find_timing_paths -to $moved_pins -path_delay $kind -scene $corner]
    if {[llength $paths] == 0} {
      write_line "moves: $corner corner, no $check check timed at the moved pins"
      continue
    }
    write_line [format "moves: %s corner, worst %s slack at the moved pins %.3f ns" $corner $check \
      [get_property [lindex $paths 0] slack]]
  }
}
unset_case_analysis $controls
report_check_types -max_slew -max_capacitance -violators -scenes slow >> $reports/$output.rpt
set_case_analysis 0 $controls
foreach corner {slow fast} {
  report_checks -to $moved_pins -path_delay max -scenes $corner -group_path_count 4 \
    -fields {slew cap fanout} -digits 3 >> $reports/$output.rpt
  report_checks -to $moved_pins -path_delay min -scenes $corner -group_path_count 4 \
    -digits 3 >> $reports/$output.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $reports/$output.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
    -digits 3 >> $reports/$output.rpt
}
