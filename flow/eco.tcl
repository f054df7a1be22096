# Repair on the routed wires
#
# Some detailed wires take longer ways than their global routes, so a few
# nets end a little over the slew or capacitance limit once extracted. This
# stage reads the extracted wires, gives the driver of every such net the
# next drive strength of its own function, or, where it has none, splits the
# net with a buffer, then legalizes the changed cells alone, routes their
# nets again and extracts. Each pass is a session of its own (ECO_PASS, 1
# or 2), reading the database that the one before wrote, because the
# extraction drops the router's patches from the database in memory. No buffer goes onto the timed paths
# that the route stage closed other than on the nets over a limit. The scan
# controls are freed from case analysis while the limits are read, so that
# the scan enable tree is judged too. The stage aims at a slew a tenth under
# the SDC's limit.

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] routed_common.tcl]
set pass $::env(ECO_PASS)
set previous [expr {$pass - 1}]
set input [expr {$pass == 1 ? "7_route" : "7_eco$previous"}]
set output 7_eco$pass
load_stage $::env(RESULTS_DIR)/$input.odb 1

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file delete $reports/$output.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set controls [get_ports {scan_en test_mode}]

# Aim under the SDC's slew limit
# Sign-off extracts the layout itself, and its slews can read a little
# above this stage's.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# Time the extracted wires of the route stage
read_spef -corner slow $::env(RESULTS_DIR)/${input}_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/${input}_fast.spef
report_corner_slack "eco $pass: routed" $reports/$output.rpt

set route_time 0
set pins [limit_violators]
write_line "eco $pass: [llength $pins] pins over the slew or capacitance limit"
set setup_short [expr {[worst_slack -max -scene slow] < $::env(ROUTED_SETUP_MARGIN)}]
if {[llength $pins] > 0 || $setup_short} {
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

  # Hold the banks' read registers where they stand
  # They stand beside their banks' output pins. The second pass moved one
  # 87 um away, which left the bank's output over its capacitance limit.
  set read_registers {}
  foreach inst [$block getInsts] {
    if {[string match {u_frame_buffer.g_read*} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend read_registers $inst
    }
  }

  # Size the gates of the paths short of the setup margin
  # This comes ahead of the slew repair, because a gate sized up for setup
  # loads its driver, and sized after the slew repair it left five pins over
  # the limit at sign-off.
  # The routed clock trees keep more skew than their estimates, so the
  # margin is set above what the route stage kept. Sizing alone leaves the
  # wires and pins as they stand. The registers keep their sizes, because a
  # larger flop loads its clock leaf, and sized flops took one leaf to
  # 150.9 ps at tt against the 150 ps limit.
  if {$setup_short} {
    set registers {}
    foreach register [all_registers -cells] {
      if {![[$block findInst [get_full_name $register]] isDoNotTouch]} {
        lappend registers $register
      }
    }
    set_dont_touch $registers
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -setup_margin $::env(ROUTED_SETUP_MARGIN)
    unset_dont_touch $registers
    report_corner_slack "eco $pass: setup sized" $reports/$output.rpt
    set pins [limit_violators]
  }

  # Size up the drivers, then split the nets whose drivers have no larger size
  # Sizing leaves the wires as they are, so their extracted values still
  # hold and the limits are read again after each round. A buffer changes
  # the wires, so each net is split once, after the sizing.
  set sized 0
  for {set round 1} {$round <= 4 && [llength $pins] > 0} {incr round} {
    set drivers [dict create]
    foreach pin $pins {
      set inst [pin_driver $pin]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] $inst
      }
    }
    set grown 0
    dict for {name inst} $drivers {
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        replace_cell $name $bigger
        incr grown
      }
    }
    incr sized $grown
    set pins [limit_violators]
    if {$grown == 0} {
      break
    }
  }
  # A net whose route runs far beyond its pins is routed again instead
  # The south banks' write data nets run along the congested channel edge,
  # where an incremental route took a 1.5 mm detour between two cells 56 um
  # apart, and each split there only made another such detour. A bank's
  # output net, whose read register stands beside the pin, is routed again
  # too, since only a detour takes it over its capacitance limit.
  set split 0
  set detours [dict create]
  set done [dict create]
  foreach pin $pins {
    set inst [pin_driver $pin]
    set net [pin_net $pin]
    if {$inst eq "NULL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    if {[detour_ratio $net] > 3.0 || [[$inst getMaster] isBlock]} {
      dict set detours [$net getName] $net
    } elseif {[next_size [[$inst getMaster] getName]] eq "" && [split_net $inst $net $split]} {
      incr split
    }
  }
  write_line "eco $pass: $sized drivers sized up in [expr {$round - 1}] rounds, $split nets split by a buffer,\
    [dict size $detours] detoured nets to route again"


  # Repair hold again
  # A buffer that splits a clock net delays the registers behind it, and the
  # first trial of this stage left fast hold at -0.070 ns without this.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  report_corner_slack "eco $pass: repaired" $reports/$output.rpt

  # Legalize the new and resized cells alone
  # Every other cell is locked, so that the legalizer moves none of them and
  # their wires stand.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $read_registers {
    $inst setPlacementStatus PLACED
  }

  # Unroute every net whose cells were added, moved or changed
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set touched [dict merge $touched $detours]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_line "eco $pass: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Fill again and route the changed nets
  filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  connect_supplies
  set start [clock seconds]
  detailed_route -output_drc $reports/${output}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
  set route_time [expr {[clock seconds] - $start}]
}
check_spares eco
write_db $::env(RESULTS_DIR)/$output.odb
write_def $::env(RESULTS_DIR)/$output.def
extract_and_time "eco $pass: extracted"
write_line "eco $pass: [llength [limit_violators]] pins over the slew or capacitance limit at the end"

# Count what the route left
set markers 0
if {[file exists $reports/${output}_drc.rpt]} {
  set drc_file [open $reports/${output}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
set antennas [check_antennas -report_file $reports/${output}_antenna.rpt]
write_line "eco $pass: detailed routes took $route_time s and left $markers markers"
write_line "eco $pass: $antennas antenna violations"

# Report the worst paths
unset_case_analysis $controls
report_check_types -max_slew -max_capacitance -violators -scenes slow >> $reports/$output.rpt
set_case_analysis 0 $controls
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $reports/$output.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
    -digits 3 >> $reports/$output.rpt
}
