# Pin moves on the routed design
#
# Each listed register pin leaves its net for the signal of a reference pin.
# That signal is a buffered tree after repair, and every net of the tree
# carries it, so the pin joins the net whose driver stands nearest. Where the
# new wire leaves a net over the slew or capacitance limit, a buffer half way
# between the driver and the moved pins drives them alone. Only the nets that
# lost or gained a pin, and those of new buffers, are routed again.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] routed_common.tcl]
set pass moves
set output 7_moves
load_stage $::env(RESULTS_DIR)/7_eco4.odb 1

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file delete $reports/$output.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set controls [get_ports {scan_en test_mode}]
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# Time the extracted wires of the last repair pass
read_spef -corner slow $::env(RESULTS_DIR)/7_eco4_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/7_eco4_fast.spef
report_corner_slack "moves: routed" $reports/$output.rpt
set violators_before [llength [limit_violators]]
write_line "moves: $violators_before pins over the slew or capacitance limit before the moves"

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
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

# Note where every cell stands and what it is
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Take out the decap and fill that the route stage put in the rows
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] || [string match *__fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Move each pin onto the nearest net of its signal's tree
set touched [dict create]
set moved_pins {}
set moved_on [dict create]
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
  $iterm disconnect
  $iterm connect $best
  dict set touched [$old getName] $old
  dict set touched [$best getName] $best
  lappend moved_pins "$name/$pin"
  dict lappend moved_on [$best getName] "$name/$pin"
  write_line [format "moves: %s/%s from %s to %s, driver %.1f um away" $name $pin [$old getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Take out the buffers that the moves left without a load
# A branch of the old tree that fed only moved pins drives nothing now.
set removed 0
set dead [dict values $touched]
while {[llength $dead] > 0} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[$net isSpecial] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  write_line "moves: [$inst getName] drives nothing after the moves and is taken out"
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  dict set touched [$input getName] $input
  lappend dead $input
  incr removed
}

# Route the changed nets globally and mend their limits
# Each round routes the changed nets globally and reads their limits. The
# moved pins of a net over a limit that stand farther from its driver than
# half the farthest get a buffer half way, which drives them alone. The
# driver of any other changed net over a limit takes its next size. New and
# resized cells are legalized alone.
set unit [expr {double([$block getDbUnitsPerMicron])}]
set buffered 0
set sized 0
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
  set changed {}
  dict for {net_name net} $over_nets {
    set driver [net_driver $net]
    if {![dict exists $moved_on $net_name]} {
      set bigger [next_size [[[$driver getInst] getMaster] getName]]
      if {$bigger eq ""} {
        error "moves: $net_name is over a limit and its driver has no larger size"
      }
      replace_cell [[$driver getInst] getName] $bigger
      lappend changed [$driver getInst]
      write_line "moves: [[$driver getInst] getName] sized to $bigger for $net_name"
      incr sized
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far 0
    set spots {}
    foreach pin [dict get $moved_on $net_name] {
      lassign [[find_iterm {*}[split $pin /]] getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set far [expr {max($far, $distance)}]
      lappend spots [list $pin $x $y $distance]
    }
    set pins {}
    set xs {}
    set ys {}
    foreach spot $spots {
      lassign $spot pin x y distance
      if {$distance >= $far / 2.0} {
        lappend pins $pin
        lappend xs $x
        lappend ys $y
      }
    }
    set cx [expr {($dx + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $unit}]
    set cy [expr {($dy + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $unit}]
    set name moves_buffer_$buffered
    insert_buffer -buffer_cell $::env(MOVES_BUFFER) -load_pins [get_pins [lmap pin $pins {string map {[ \\[ ] \\]} $pin}]] \
      -location [list $cx $cy] -buffer_name $name -net_name moves_net_$buffered
    foreach inst [$block getInsts] {
      if {[string match ${name}* [$inst getName]]} {
        lappend changed $inst
      }
    }
    dict unset moved_on $net_name
    write_line [format "moves: %s at (%.1f, %.1f) um drives %d moved pins of %s" $name $cx $cy [llength $pins] $net_name]
    incr buffered
  }

  # Legalize the new and resized cells alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
write_line "moves: [llength $moved_pins] pins moved, $removed buffers taken out, $buffered added, $sized sized,\
  [dict size $touched] nets to route again"

# Fill again and route the changed nets
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
connect_supplies
set start [clock seconds]
detailed_route -output_drc $reports/${output}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
set route_time [expr {[clock seconds] - $start}]

check_spares moves
write_db $::env(RESULTS_DIR)/$output.odb
write_def $::env(RESULTS_DIR)/$output.def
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
