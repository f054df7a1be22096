# clk trunk

# clk enters at the middle of the north edge. A root buffer beside the pin
# feeds the strip's branch and a trunk that runs down the north row's
# middle gap to the channel's centreline, then west and east along it to
# one leaf buffer in each bank column. The tree builder then builds only
# the trees under the strip branch and the four leaves, so every channel
# register, bank clock pin and read register is reached through the same
# trunk, with the same number of trunk buffers.
set trunk_block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUF)]
if {$trunk_master eq "NULL"} {
  error "no cell $::env(CLOCK_TRUNK_BUF) for the clk trunk"
}

# Find the bank rows, the middle gap and the channel's centreline
set north_row {}
set south_top 0
foreach inst [$trunk_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {u_bank([0-3])\.} [$inst getName]]} {
    lappend north_row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set north_row [lsort -integer -index 0 $north_row]
if {[llength $north_row] != 4} {
  error "expected 4 banks in the north row, found [llength $north_row]"
}
set north_bottom [lindex $north_row 0 2]
set north_top [lindex $north_row 0 3]
set gap_x [expr {([lindex $north_row 1 1] + [lindex $north_row 2 0]) / 2}]
set centre_y [expr {($north_bottom + $south_top) / 2}]
set column_xs [lmap bank $north_row {expr {([lindex $bank 0] + [lindex $bank 1]) / 2}}]

# Find clk's pin and sinks
set clk_net [[$trunk_block findBTerm clk] getNet]
set pin_box [lindex [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set die_top [[$trunk_block getDieArea] yMax]
set sinks [$clk_net getITerms]

# Make one trunk buffer and its output net
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  set width [$::trunk_master getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# Build the trunk
# The root stands 20 um inside the die under the pin. Each buffer drives
# at most about 600 um of wire.
set microns [$trunk_block getDbUnitsPerMicron]
set root_net [trunk_buffer clk_trunk_root $pin_x [expr {$die_top - 30 * $microns}] $clk_net]
set gap_net [trunk_buffer clk_trunk_gap $gap_x [expr {$north_top - 20 * $microns}] $root_net]
set centre_net [trunk_buffer clk_trunk_centre $gap_x $centre_y $gap_net]
set west_x [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}]
set east_x [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]
set west_net [trunk_buffer clk_trunk_west $west_x $centre_y $centre_net]
set east_net [trunk_buffer clk_trunk_east $east_x $centre_y $centre_net]
set leaf_nets {}
foreach column {0 1 2 3} {
  set branch_net [expr {$column < 2 ? $west_net : $east_net}]
  lappend leaf_nets [trunk_buffer clk_trunk_column$column [lindex $column_xs $column] $centre_y $branch_net]
}

# Give the strip its own branch from the root
# The branch has as many buffers as the way to a column's leaf, so that the
# strip's registers are reached near the channel's time.
set strip_y [expr {$north_top + 140 * $microns}]
set strip_net $root_net
foreach stage {1 2 3 4} {
  set strip_net [trunk_buffer clk_trunk_strip$stage $pin_x $strip_y $strip_net]
}

# Hand each sink to its branch
# Sinks above the north row go to the strip's branch. The others go to the
# column whose centre is nearest.
set counts [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set location [[$iterm getInst] getLocation]
    lassign $location x y
  }
  if {$y > $north_top} {
    set net $strip_net
    set branch strip
  } else {
    set column 0
    set best ""
    foreach column_x $column_xs index {0 1 2 3} {
      set distance [expr {abs($x - $column_x)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set column $index
      }
    }
    set net [lindex $leaf_nets $column]
    set branch "column $column"
  }
  $iterm disconnect
  $iterm connect $net
  dict incr counts $branch
}
# Check that the port drives the root alone
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] ne [$trunk_block findInst clk_trunk_root]} {
    error "clk port still drives [[$iterm getInst] getName]"
  }
}
dict for {branch count} $counts {
  puts "cts: clk trunk $branch branch takes $count sinks"
}
global_connect

# List the nets that the tree builder builds on
# The builder leaves the nets behind clock gates as they are when it is
# given nets, so every gated clock is listed with the trunk's leaves.
set trunk_nets [concat [lmap net $leaf_nets {$net getName}] [$strip_net getName]]
lappend trunk_nets [[[$trunk_block findBTerm axi_clk] getNet] getName]
foreach inst [$trunk_block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend trunk_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: the tree builder builds on [llength $trunk_nets] nets"
