# Clock tree

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
load_stage $::env(RESULTS_DIR)/4_place.odb 0

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file delete $reports/6_cts.rpt

# Find the north bank row and its gaps
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
set north_y [lindex [lsort -integer -index 0 $banks] end 0]
set north_banks {}
foreach bank [lsort -integer -index 1 $banks] {
  if {[lindex $bank 0] == $north_y} {
    lappend north_banks [lindex $bank 2]
  }
}
set north_bottom [[[lindex $north_banks 0] getBBox] yMin]
set north_top [[[lindex $north_banks 0] getBBox] yMax]
set gaps {}
foreach west [lrange $north_banks 0 end-1] east [lrange $north_banks 1 end] {
  lappend gaps [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
}

# Open the AXI strip
# The strip's fence has placed its cells, and new cells would join no group.
# With the fence standing, the tree builder put its 1,500 strip buffers in
# the gaps, whose mouths then needed 20 times their tracks.
set strip_group [$block findGroup axi_strip]
foreach inst [$strip_group getInsts] {
  $strip_group removeInst $inst
}
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy [$block findRegion axi_strip]

# Build the trees
# Both trees start at the north pins. clk's tree drops into the channel
# through the north row's middle gap, and axi_clk's stays in the strip with
# its registers. The slew aim at the slow corner keeps the clock pins' edges
# under 150 ps at the typical one.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set tree_options [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)]
foreach {variable option} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
    CTS_LEAF_BUF -sink_clustering_buffer CTS_BUF_DISTANCE -distance_between_buffers CTS_MAX_SINK_SLEW -max_sink_slew} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend tree_options $option $::env($variable)
  }
}
# Give clk's strip registers a branch of their own
# About 250 of clk's registers stand in the strip, spread along its width by
# the status registers' read and write-back paths. Left on the port net, the
# builder fed them from the channel back up through the gaps, and clk came
# 4.1 to 4.5 ns after its pin. A buffer beside the pin that drives them alone
# makes the builder build them a branch of their own and balance it with the
# channel's tree.
if {$::env(STRIP_CLK_BRANCH)} {
  set clk_net [[$block findBTerm clk] getNet]
  set branch_net [odb::dbNet_create $block clk_strip_branch]
  $branch_net setSigType CLOCK
  set moved 0
  foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getBBox] yMin] >= $north_top} {
      $iterm disconnect
      $iterm connect $branch_net
      incr moved
    }
  }
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] clk_strip_branch_root]
  [$branch findITerm A] connect $clk_net
  [$branch findITerm X] connect $branch_net
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $branch setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]
  $branch setPlacementStatus PLACED
  puts "cts: $moved of clk's strip registers moved to a branch of their own"
}

puts "cts: clock_tree_synthesis $tree_options"
if {$::env(CLOCK_TRUNK)} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  detailed_placement
  lappend tree_options -clk_nets $trunk_nets
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $reports/6_cts_tree.rpt

# Move each clock's root buffer to its pin
# The builder puts the root buffer near the centre of the tree's first
# branches, about 200 um inside the north edge, so the port's driver, which
# is weak (buf_4 in the constraints), drives that wire. Beside the pin the
# root's own clkbuf_16 drives it instead. Every register of a clock is
# reached through its root, so the move shifts the whole tree alike.
if {$::env(CTS_ROOT_AT_PIN)} {
  foreach clock {clk axi_clk} {
    set port [$block findBTerm $clock]
    set root [lindex [[$port getNet] getITerms] 0]
    if {[llength [[$port getNet] getITerms]] != 1 || ![$root isInputSignal]} {
      error "$clock's port does not drive one root buffer"
    }
    set root [$root getInst]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
    set core [$block getCoreArea]
    set y [expr {[$core yMax] - 2 * [[$root getMaster] getHeight]}]
    lassign [$root getLocation] old_x old_y
    $root setLocation $x $y
    puts [format "cts: %s's root buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $clock [$root getName] \
      [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_corner_slack "cts: tree built" $reports/6_cts.rpt

# Size the leaf buffers down to their loads
# The builder drives every leaf cluster with the leaf driver, also where the
# cluster is light: a few registers, or a few clock gates on axi_clk. Each
# leaf clkbuf_16 is tried as clkbuf_8 and then clkbuf_4, and the smallest
# that keeps every clock pin it drives within the slew aim at ss is kept.
# The trees are then evened out again. On the trial placement this took
# 0.6 mW off the trees at tt and left clk's mean insertion as it was.
if {$::env(CTS_DOWNSIZE)} {
  proc load_worst_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      with_output_to_variable text {
        report_slews -scene slow -digits 4 [get_pins $name]
      }
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set worst [expr {max($worst, $value)}]
      }
    }
    return $worst
  }
  set sized [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" || ![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set kept sky130_fd_sc_hd__clkbuf_16
    foreach smaller {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4} {
      replace_cell [get_cells $name] $smaller
      if {[load_worst_slew $inst] > $::env(CTS_MAX_SLEW)} {
        replace_cell [get_cells $name] $kept
        break
      }
      set kept $smaller
    }
    dict incr sized $kept
  }
  puts "cts: leaf buffers by size after sizing to their loads: $sized"
  if {![info exists ::env(CLOCK_TREE_EVEN_HOOK)] || ![file exists $::env(CLOCK_TREE_EVEN_HOOK)]} {
    error "cts: no step to even out the trees (CLOCK_TREE_EVEN_HOOK)"
  }
  source $::env(CLOCK_TREE_EVEN_HOOK)
  detailed_placement
  estimate_parasitics -placement
  report_corner_slack "cts: leaves sized" $reports/6_cts.rpt
}

# Report where clk's tree crosses the north row
# The tree's cells in the row's band are counted by the gap that holds them,
# and each net of the tree that spans the row with no cell in it is listed
# with the gap under its pins' centre.
proc place_in_row {x} {
  set index 0
  foreach gap $::gaps {
    lassign $gap west east
    if {$x >= $west && $x <= $east} {
      return "gap $index"
    }
    incr index
  }
  set west [[[lindex $::north_banks 0] getBBox] xMin]
  set east [[[lindex $::north_banks end] getBBox] xMax]
  return [expr {$x > $west && $x < $east ? "banks" : "outer column"}]
}

set tree_nets [list [[$block findBTerm clk] getNet]]
set places [dict create]
set report [open $reports/6_cts.rpt a]
for {set next 0} {$next < [llength $tree_nets]} {incr next} {
  set net [lindex $tree_nets $next]
  set above [llength [$net getBTerms]]
  set below 0
  set pin_xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pin_xs $x
    if {$y > $north_top} {
      incr above
    } elseif {$y < $north_bottom} {
      incr below
    }
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *clkbuf* [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree_nets [[$inst findITerm X] getNet]
    if {$y >= $north_bottom && $y <= $north_top} {
      dict incr places [place_in_row $x]
    }
  }
  if {$above > 0 && $below > 0} {
    set x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
    set line [format "cts: clk tree net %s spans the north row with no cell in it, its pins centred at x %.1f um (%s)" \
      [$net getName] [expr {$x / 1000.0}] [place_in_row $x]]
    puts $line
    puts $report $line
  }
}
lassign [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] getLocation] x y
set where [expr {$y > $north_top ? "strip" : ($y < $north_bottom ? "channel" : "north row's [place_in_row $x]")}]
set lines [list [format "cts: clk's root buffer stands at (%.1f, %.1f) um, in the %s" \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] $where]]
dict for {place count} $places {
  lappend lines "cts: $count cells of clk's tree stand in the north row's $place"
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# Count the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
# Hold is repaired with a margin, because these estimates are placed wires
# and sign-off reads extracted ones.
# Buffering is left out of setup repair because it rebuilt the whole netlist
# for three failing endpoints, with 19,000 new buffers that the channel
# could not route. Sizing and pin swaps close it.
puts "cts: repair_timing -setup"
repair_timing -setup -skip_buffering -skip_gate_cloning
puts "cts: repair_timing -hold"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize the repairs
detailed_placement
check_placement -verbose
connect_supplies

# Report the trees and timing
estimate_parasitics -placement
report_corner_slack "cts: repaired" $reports/6_cts.rpt
report_clock_trees "cts: repaired" $reports/6_cts.rpt {slow fast}
report_table_paths "cts: repaired" $reports/6_cts.rpt {slow}
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 3 >> $reports/6_cts.rpt
  report_clock_skew -hold -scenes $corner -digits 3 >> $reports/6_cts.rpt
  report_clock_latency -scenes $corner -digits 3 >> $reports/6_cts.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $reports/6_cts.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
    -digits 3 >> $reports/6_cts.rpt
}
report_design_area

# Report the skew between each bank and its read register
# The register takes the bank's read data half a cycle after the falling
# edge, so both clock pins of the macro and the register's flops are compared
# at each corner.
proc rising_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set report [open $reports/6_cts.rpt a]
foreach corner {slow fast} {
  foreach bank [lsort [lmap inst [get_cells u_frame_buffer.u_bank*.u_macro] {get_full_name $inst}]] {
    regexp {u_bank([0-9]+)} $bank -> index
    set macro_times [lmap pin {clk0 clk1} {rising_arrival [get_pins $bank/$pin] $corner}]
    set register_times [lmap pin [get_pins "u_frame_buffer.g_read\\\[$index\\\].word*/CLK"] {
      rising_arrival $pin $corner
    }]
    set times [concat $macro_times $register_times]
    set line [format "cts: %s corner, bank %d at %.3f and %.3f ns, its %d read flops %.3f to %.3f ns, skew %.3f ns" \
      $corner $index {*}$macro_times [llength $register_times] \
      [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $line
    puts $report $line
  }
}
close $report

check_spares cts
write_db $::env(RESULTS_DIR)/6_cts.odb
write_def $::env(RESULTS_DIR)/6_cts.def
