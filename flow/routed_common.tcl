# Shared steps of the stages on routed wires

# Print a line and add it to the stage's report
proc write_line {line} {
  puts $line
  set report [open $::reports/$::output.rpt a]
  puts $report $line
  close $report
}

# Pins over the slew or capacitance limit at the slow corner
proc limit_violators {} {
  unset_case_analysis $::controls
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -scenes slow
  }
  set_case_analysis 0 $::controls
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The instance that drives a pin's net
proc pin_driver {pin} {
  set cut [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net of a pin
proc pin_net {pin} {
  set cut [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
  return [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
}

# The next drive strength of a cell's own function, or nothing
proc next_size {master} {
  if {![regexp {^(sky130_fd_sc_hd__.+_)(\d+)$} $master -> family size]} {
    return ""
  }
  foreach bigger {1 2 3 4 6 8 12 16} {
    if {$bigger > $size && [[ord::get_db] findMaster $family$bigger] ne "NULL"} {
      return $family$bigger
    }
  }
  return ""
}

# Routed length of a net over the half perimeter of its pins
proc detour_ratio {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 20 * [$::block getDbUnitsPerMicron]}]
  return [expr {[$wire getLength] / double($span)}]
}

# Split a net whose driver has no larger size
# The loads farther than the median from the driver move to a buffer half
# way between the driver and their centre, so that each of the two drivers
# sees about half the wire.
proc split_net {inst net tag {prefix ""}} {
  if {$prefix eq ""} {
    set prefix eco${::pass}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      lassign [$iterm getAvgXY] found dx dy
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] == 0} {
    return 0
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set xs [lmap load $far {lindex $load 1}]
  set ys [lmap load $far {lindex $load 2}]
  set unit [expr {double([$::block getDbUnitsPerMicron])}]
  set cx [expr {($dx + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $unit}]
  set cy [expr {($dy + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $unit}]
  set cell sky130_fd_sc_hd__buf_8
  if {[string match *clkbuf* [[$inst getMaster] getName]]} {
    set cell sky130_fd_sc_hd__clkbuf_8
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $far {lindex $load 3}]] \
    -location [list $cx $cy] -buffer_name ${prefix}_split_$tag -net_name ${prefix}_split_net_$tag
  return 1
}

# Extract the routed wires at both corners and time them
proc extract_and_time {stage} {
  foreach {corner rules} [list slow $::env(SLOW_RCX_RULES) fast $::env(FAST_RCX_RULES)] {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    write_spef $::env(RESULTS_DIR)/${::output}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${::output}_$corner.spef
  }
  report_corner_slack $stage $::reports/$::output.rpt
}
