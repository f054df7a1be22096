# Functional ECO on a routed database

source [file join [file dirname [info script]] .. flow backend_common.tcl]
load_stage $::env(ECO_START) 1
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set report_file $reports/eco.rpt
file delete $report_file
set unit [expr {double([$block getDbUnitsPerMicron])}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc write_line {line} {
  puts $line
  set report [open $::report_file a]
  puts $report $line
  close $report
}

# Read the plan
set cells [dict create]
set flops [dict create]
set pins [dict create]
set siblings [dict create]
set rewired {}
set dead {}
proc patch_cell {name master} {
  dict set ::cells $name $master
}
proc patch_flop {name master} {
  dict set ::flops $name $master
}
proc patch_pin {name pin kind net} {
  dict set ::pins $name $pin [list $kind $net]
}
proc patch_sibling {name pin names} {
  dict set ::siblings $name $pin $names
}
proc patch_register {name pin kind net} {
  lappend ::rewired [list $name $pin $kind $net]
}
proc patch_dead {name} {
  lappend ::dead $name
}
source $::env(ECO_PLAN)
write_line "eco: plan of [dict size $cells] cells, [dict size $flops] flops, [llength $rewired] register pins, [llength $dead] dead cells"

# Index the database by plain names
# The database escapes brackets in names, and registers carry the suffix of
# their synthesized kind, which the plan leaves out.
set inst_of [dict create]
set register_of [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set inst_of $name $inst
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    dict set register_of $base $inst
  }
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set net_of [dict create]
foreach net [$block getNets] {
  dict set net_of [string map {\\ {}} [$net getName]] $net
}

proc find_register {name} {
  if {![dict exists $::register_of $name]} {
    error "eco: register $name is not in the database"
  }
  return [dict get $::register_of $name]
}

# Remove the fill and decap, then start the incremental route
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *__fill_* $master] || [string match *__decap_* $master]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Nets of the patch
set touched [dict create]
set new_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc patch_net {kind name} {
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block "eco_net_[string trim $name _]"]
        dict set ::new_nets $name $net
      }
      return [dict get $::new_nets $name]
    }
    existing {
      if {![dict exists $::net_of $name]} {
        error "eco: net $name is not in the database"
      }
      return [dict get $::net_of $name]
    }
    const {
      return [tie_net $name]
    }
  }
  error "eco: unknown net kind $kind"
}

# One tie cell serves every constant of the patch
proc tie_net {value} {
  if {![info exists ::tie_cell]} {
    set ::tie_cell [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] eco_tie]
    foreach pin {HI LO} {
      set net [odb::dbNet_create $::block eco_tie_[string tolower $pin]]
      [$::tie_cell findITerm $pin] connect $net
    }
  }
  return [[$::tie_cell findITerm [expr {$value ? "HI" : "LO"}]] getNet]
}

# Copy the cone cells
set added {}
dict for {name master_name} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_[string trim $name _]"]
  lappend added $inst
  dict set inst_of eco:$name $inst
}
dict for {name master_name} $cells {
  set inst [dict get $inst_of eco:$name]
  dict for {pin spec} [dict get $pins $name] {
    set net [patch_net {*}$spec]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Add the flops as scan flops
# Clock, reset and scan pins are joined later, from the nearest register
# that shares them.
dict for {name master_name} $flops {
  if {![regsub {__(dfrtp|dfstp)_} $master_name {__s\1_} scan_name] || [$db findMaster $scan_name] eq "NULL"} {
    error "eco: no scan flop for $master_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  lappend added $inst
  dict set inst_of eco:$name $inst
  dict set register_of $name $inst
  dict for {pin spec} [dict get $pins $name] {
    set net [patch_net {*}$spec]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Rewire the changed registers
foreach item $rewired {
  lassign $item name pin kind net_name
  set iterm [[find_register $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [patch_net $kind $net_name]
  $iterm connect $net
  touch $net
}
write_line "eco: [llength $added] cells added, [llength $rewired] register pins rewired"

# Remove the cells that the patch left dead
# A listed cell that still drives a load stops the stage.
set removed 0
foreach name $dead {
  if {![dict exists $inst_of $name]} {
    error "eco: dead cell $name is not in the database"
  }
  dict set dead_set $name 1
}
foreach name $dead {
  set inst [dict get $inst_of $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set load_name [string map {\\ {}} [[$load getInst] getName]]
      set load_master [[[$load getInst] getMaster] getName]
      if {$load ne $iterm && ![dict exists $dead_set $load_name] && ![string match *__diode_* $load_master]} {
        error "eco: $name is listed as dead but drives $load_name"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "eco: $name is listed as dead but drives a port"
    }
  }
}
set dead_nets [dict create]
foreach name $dead {
  set inst [dict get $inst_of $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dead_nets [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set nets_removed 0
dict for {name net} $dead_nets {
  dict unset touched $name
  set live 0
  foreach iterm [$net getITerms] {
    if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr live
    }
  }
  if {$live == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
    odb::dbNet_destroy $net
    incr nets_removed
  } else {
    dict set touched $name $net
  }
}
write_line "eco: $removed dead cells and $nets_removed nets removed"

# Place each new cell at the centre of what it connects to
# Nets of more than 40 pins, clock and reset among them, do not pull.
proc cell_xy {inst} {
  if {[info exists ::target([$inst getName])]} {
    return $::target([$inst getName])
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc pull_xy {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$other_inst getPlacementStatus] eq "NONE" && ![info exists ::target([$other_inst getName])]} {
        continue
      }
      lassign [cell_xy $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set xy [pull_xy $inst]
    if {$xy ne ""} {
      set target([$inst getName]) $xy
    }
  }
}
foreach inst $added {
  if {![info exists target([$inst getName])]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign $target([$inst getName]) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Join the flops' clock and reset to the nearest register that shares them
proc nearest {inst names} {
  lassign [cell_xy $inst] x y
  set best ""
  set best_distance 1e30
  foreach name $names {
    set other [find_register $name]
    lassign [cell_xy $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
# Reset synchronizer stages are passed over, so that the flops hang on
# ordinary leaves of the tree. The leaves were sized down to their loads,
# and few clk leaves reach the strip's top rows, so a flop joins a leaf
# driven by a clkbuf_8 or clkbuf_16 whose pins read at most 0.125 ns on
# placed wires, the one with a register nearest to the flop, and moves next
# to that register. On the trials the nearest register's leaf, 530 um off,
# read 152.6 ps at the new flop at tt against the 150 ps limit, and the
# nearest leaf buffer, a clkbuf_2, 0.58 ns at ss.
proc strong_leaf {inst names} {
  lassign [cell_xy $inst] x y
  set leaves [dict create]
  foreach name $names {
    set other [find_register $name]
    set net [[$other findITerm CLK] getNet]
    lassign [cell_xy $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {[dict exists $leaves [$net getName]] && [lindex [dict get $leaves [$net getName]] 0] <= $distance} {
      continue
    }
    dict set leaves [$net getName] [list $distance $other $net]
  }
  set best ""
  set best_distance 1e30
  dict for {name item} $leaves {
    lassign $item distance other net
    set strong 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {clkbuf_(8|16)$} [[[$iterm getInst] getMaster] getName]]} {
        set strong 1
      }
    }
    if {!$strong || $distance >= $best_distance} {
      continue
    }
    if {[get_property [get_pins "[$other getName]/CLK"] slew_max] <= 0.125} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of [$inst getName] has a strong driver and room"
  }
  return $best
}
estimate_parasitics -placement
dict for {name pin_names} $siblings {
  set inst [dict get $register_of $name]
  dict for {pin names} $pin_names {
    set names [lsearch -all -inline -not -regexp $names {_reset\.|read_flop_n}]
    if {$pin eq "CLK"} {
      set other [strong_leaf $inst $names]
      set target([$inst getName]) [cell_xy $other]
      $inst setLocation {*}[$other getLocation]
    } else {
      set other [nearest $inst $names]
    }
    set net [[$other findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
    write_line "eco: $name/$pin joins [$net getName] at [$other getName]"
  }
}

# Stitch each flop into a chain of its own clock
# The flop goes in ahead of the nearest scan flop on the same clock net, so
# the chain stays in one domain and grows by one. Reset synchronizer stages
# are passed over, since no chain may end on or feed a synchronizer.
dict for {name master_name} $flops {
  set inst [dict get $register_of $name]
  set clock_net [[$inst findITerm CLK] getNet]
  set candidates {}
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    set other_name [string map {\\ {}} [$other getName]]
    if {[regexp {_reset\.|read_flop_n} $other_name]} {
      continue
    }
    if {$other ne $inst && [$other findITerm SCD] ne "NULL" && [[$other findITerm SCD] getNet] ne "NULL"} {
      lappend candidates [string map {\\ {}} [$other getName]]
    }
  }
  set next ""
  set best 1e30
  lassign [cell_xy $inst] x y
  foreach candidate $candidates {
    set other [dict get $inst_of $candidate]
    lassign [cell_xy $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set next $other
      set best $distance
    }
  }
  if {$next eq ""} {
    error "eco: no scan flop shares the clock of $name"
  }
  set scan_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  foreach net [list $scan_in [[$inst findITerm SCE] getNet]] {
    touch $net
  }
  write_line "eco: $name stitched ahead of [$next getName]"
}
connect_supplies

# Lock every existing cell until the end
# The legalizer and the repairs then place and size new cells alone, and the
# wires of the cells that stay are kept.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Legalize the new cells
detailed_placement
check_placement -verbose

# Route the patch's nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_line "eco: [dict size $touched] nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack "eco: global routes" $report_file
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file

# Repair the patch's nets alone
# Every other net and cell is dont_touch, so the repair can only size the new
# cells and buffer the new and rewired nets.
set patch_insts [dict create]
foreach inst $added {
  dict set patch_insts [$inst getName] 1
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend frozen_nets $net
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $patch_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental
repair_design_scan_free
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves \
  -skip_placing_again -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend repaired $inst
    lappend added $inst
  }
}
write_line "eco: repair added [llength $repaired] cells"
detailed_placement
check_placement -verbose
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    touch $net
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack "eco: repaired" $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report_file
write_db $::env(RESULTS_DIR)/eco_repaired.odb

# Fill the rows again and route
# The tie cell's padding is for the legalizer alone, and fill may abut it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix ECO_DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
connect_supplies
set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
write_line "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Repair antennas on the new wires
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
write_line "eco: $antennas antenna violations after the first route"
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  write_line "eco: $antennas antenna violations after repair"
}
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc_file [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
write_line "eco: detailed route left $markers markers"

# Release the locked cells
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Count what changed against the start
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  incr kept
  lassign [dict get $before $name] x y master orient
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    incr moved
    write_line "eco: moved [$inst getName] from $x $y to $now_x $now_y"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
write_line "eco: [llength $added] cells added, $removed removed, $resized resized, $moved moved"
write_line "eco: [dict size $touched] nets routed again"

# Write the routed database
# The extraction below drops the router's patches from the database in
# memory, so the sizing stage (eco/eco_sizing.tcl) reads this one.
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_routed.odb

# Extract the routed wires at both corners and time them
foreach {corner rules} [list slow $::env(SLOW_RCX_RULES) fast $::env(FAST_RCX_RULES)] {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $::env(RESULTS_DIR)/eco_routed_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed_$corner.spef
}
report_corner_slack "eco: extracted" $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 >> $report_file

# List the patch's drivers of pins over the slew or capacitance limit
# On the first trial sign-off read two of the patch's pins at 0.517 ns
# against the 0.5 ns limit after the repair on global routes.
set controls [get_ports {scan_en test_mode}]
unset_case_analysis $controls
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators -scenes slow
}
set_case_analysis 0 $controls
set drivers [dict create]
set over 0
foreach line [split $limits "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    continue
  }
  incr over
  foreach driver [get_pins -of_objects [[get_pins $pin] net] -filter "direction == output"] {
    set name [get_full_name [$driver instance]]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $before [$inst getName]]} {
      dict set drivers $name 1
    }
  }
}
write_line "eco: $over pins over the slew or capacitance limit, [dict size $drivers] of them driven by the patch's cells"

# List the patch's cells for the sizing stage
set file [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match ECO_DECAP_* [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

