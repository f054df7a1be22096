# Spare cell field

read_db $::env(RESULTS_DIR)/4_1_global.odb
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cluster members, by row of the cluster
# Each entry is name, master, and the pins that go low and high. The tie
# stands in the upper row with a free site on each side, since conb_1 beside
# some cells breaks npc.2.
set lower_row {
  dffr1 sdfrtp_1 {D SCD SCE} {RESET_B}
  xor1 xor2_2 {A B} {}
  nand1 nand2_2 {A B} {}
  nor1 nor2_2 {A B} {}
  aoi1 a21oi_2 {A1 A2 B1} {}
  inv1 inv_2 {A} {}
  buf1 buf_4 {A} {}
}
set upper_row {
  dffs1 sdfstp_1 {D SCD SCE} {SET_B}
  mux1 mux2_2 {A0 A1 S} {}
  nand2 nand2_2 {A B} {}
  tie1 conb_1 {} {}
  nor2 nor2_2 {A B} {}
  oai1 o21ai_2 {A1 A2 B1} {}
  inv2 inv_2 {A} {}
}
set pitch $::env(SPARE_PITCH)
set margin_max $::env(SPARE_MARGIN)

# Spread points over a span
# The points stand at most the pitch apart, and as few as keep both end
# margins within margin_max.
proc grid_points {low high pitch margin_max} {
  set length [expr {$high - $low}]
  for {set count 1} {1} {incr count} {
    set step [expr {min($pitch, $length / double($count))}]
    set margin [expr {($length - ($count - 1) * $step) / 2.0}]
    if {$margin <= $margin_max} {
      break
    }
  }
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$low + $margin + $index * $step}]
  }
  return $points
}

# Read the floorplan's figures
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {[llength $banks] != 8} {
  error "spares: expected 8 banks, found [llength $banks]"
}
set banks [lsort -real -index 0 [lsort -real -index 1 $banks]]
set south_row [lsort -real -index 0 [lrange [lsort -real -index 1 $banks] 0 3]]
set north_row [lsort -real -index 0 [lrange [lsort -real -index 1 $banks] 4 7]]
set south_top [lindex $south_row 0 3]
set north_bottom [lindex $north_row 0 1]

# Find the rows' spans
# Rows are cut at the banks and the hard halos, so the rows themselves give
# the channel, the side columns and the gaps.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $row]
}
set row_height [microns [[[lindex $row_spans 0 4] getSite] getHeight]]
set site_width [microns [[[lindex $row_spans 0 4] getSite] getWidth]]

# Channel rows lie between the bank rows
set channel_low ""
set channel_high ""
foreach span $row_spans {
  lassign $span x1 y1 x2 y2
  if {$y1 >= $south_top && $y2 <= $north_bottom} {
    set channel_low [expr {$channel_low eq "" ? $y1 : min($channel_low, $y1)}]
    set channel_high [expr {$channel_high eq "" ? $y2 : max($channel_high, $y2)}]
  }
}
if {$channel_low eq ""} {
  error "spares: no row between the bank rows"
}

# Side columns end at the outer banks' hard halos
set west_side_end ""
set east_side_start ""
foreach span $row_spans {
  lassign $span x1 y1 x2 y2
  if {$y1 >= [lindex $south_row 0 1] && $y2 <= $south_top} {
    if {abs($x1 - $core_lx) < 1e-3 && $x2 <= [lindex $south_row 0 0]} {
      set west_side_end $x2
    }
    if {abs($x2 - $core_ux) < 1e-3 && $x1 >= [lindex $south_row 3 2]} {
      set east_side_start $x1
    }
  }
}
if {$west_side_end eq "" || $east_side_start eq ""} {
  error "spares: no row beside the outer banks"
}

# The ring table's band of entry columns
set band_low ""
set band_high ""
foreach inst [$block getInsts] {
  if {[string match {u_ring_table.g_entry*} [$inst getName]]} {
    set box [$inst getBBox]
    set band_low [expr {$band_low eq "" ? [microns [$box yMin]] : min($band_low, [microns [$box yMin]])}]
    set band_high [expr {$band_high eq "" ? [microns [$box yMax]] : max($band_high, [microns [$box yMax]])}]
  }
}
if {$band_low eq ""} {
  error "spares: no ring table entry found"
}
set strip_box [lindex [[$block findRegion axi_strip] getBoundaries] 0]
set strip_low [microns [$strip_box yMin]]
set strip_high [microns [$strip_box yMax]]
puts [format "spares: channel %.2f to %.2f um, table band %.2f to %.2f um, side columns end at %.2f um and start at %.2f um" \
  $channel_low $channel_high $band_low $band_high $west_side_end $east_side_start]

# Lay out the grid
# Each point is the centre of a cluster of two rows, given with its clock and
# its region. The strip's clusters take the two rows on each side of the
# band, which holds the table's entry columns over the strip's full width.
set columns [grid_points $core_lx $core_ux $pitch $margin_max]
set points {}
foreach y [grid_points $channel_low $channel_high $pitch $margin_max] {
  foreach x $columns {
    lappend points [list $x $y clk channel]
  }
}
foreach y [list [expr {$band_low - $row_height}] [expr {$band_high + $row_height}]] {
  if {$y - $row_height < $strip_low || $y + $row_height > $strip_high} {
    error "spares: the table band leaves no two rows beside it in the strip"
  }
  foreach x $columns {
    lappend points [list $x $y axi_clk strip]
  }
}
foreach bank_row [list $south_row $north_row] {
  set low [lindex $bank_row 0 1]
  set high [lindex $bank_row 0 3]
  set gap_columns [list [expr {($core_lx + $west_side_end) / 2.0}] [expr {($east_side_start + $core_ux) / 2.0}]]
  for {set index 0} {$index < 3} {incr index} {
    lappend gap_columns [expr {([lindex $bank_row $index 2] + [lindex $bank_row [expr {$index + 1}] 0]) / 2.0}]
  }
  foreach y [grid_points $low $high $pitch $margin_max] {
    foreach x $gap_columns {
      lappend points [list $x $y clk gap]
    }
  }
}

# Number the columns and rows
set xs [lsort -real -unique [lmap point $points {format %.2f [lindex $point 0]}]]
set ys [lsort -real -unique [lmap point $points {format %.2f [lindex $point 1]}]]

# Find the row that holds a point
proc row_at {x y} {
  foreach span $::row_spans {
    lassign $span x1 y1 x2 y2 row
    if {$y >= $y1 && $y < $y2 && $x >= $x1 && $x < $x2} {
      return $span
    }
  }
  return ""
}

# Collect the fixed cells by row
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
}

# Pack a row's cells from a start, stepping over fixed cells
# Returns the x of each cell, or an empty list if the row piece ends first.
proc pack_row {span start widths} {
  lassign $span x1 y1 x2 y2
  set taken [expr {[dict exists $::fixed_spans [dbu $y1]] ? [dict get $::fixed_spans [dbu $y1]] : {}}]
  set x [expr {$x1 + round(($start - $x1) / $::site_width) * $::site_width}]
  set places {}
  foreach width $widths {
    set moved 1
    while {$moved} {
      set moved 0
      foreach piece $taken {
        if {$x < [lindex $piece 1] - 1e-6 && $x + $width > [lindex $piece 0] + 1e-6} {
          set x [lindex $piece 1]
          set moved 1
        }
      }
    }
    if {$x < $x1 - 1e-6 || $x + $width > $x2 + 1e-6} {
      return {}
    }
    lappend places $x
    set x [expr {$x + $width}]
  }
  return $places
}

# Build the clusters
set strip_group [$block findGroup axi_strip]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] axi_clk [[$block findBTerm axi_clk] getNet]]
set counts [dict create]
set cluster_count 0
foreach point $points {
  lassign $point x y clock region
  set column [lsearch -exact $xs [format %.2f $x]]
  set row [lsearch -exact $ys [format %.2f $y]]
  set prefix spare_${column}_${row}
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  # Lay out the two rows around the point
  foreach members [list $lower_row $upper_row] offset {-0.5 0.5} {
    set span [row_at $x [expr {$y + $offset * $row_height}]]
    if {$span eq ""} {
      error [format "spares: no row at (%.2f, %.2f) for cluster %s" $x [expr {$y + $offset * $row_height}] $prefix]
    }
    set widths {}
    foreach {name master lows highs} $members {
      set width [microns [[$db findMaster sky130_fd_sc_hd__$master] getWidth]]
      if {$master eq "conb_1"} {
        lappend widths [expr {$width + 2 * $site_width}]
      } else {
        lappend widths $width
      }
    }
    set total [tcl::mathop::+ {*}$widths]
    set places [pack_row $span [expr {$x - $total / 2.0}] $widths]
    if {$places eq ""} {
      set places [pack_row $span [expr {[lindex $span 2] - $total - 4 * $site_width}] $widths]
    }
    if {$places eq ""} {
      error [format "spares: cluster %s does not fit its row at y %.2f" $prefix [lindex $span 1]]
    }

    # Create, place and tie each member
    set index 0
    foreach {name master lows highs} $members {
      set x_cell [lindex $places $index]
      if {$master eq "conb_1"} {
        set x_cell [expr {$x_cell + $site_width}]
      }
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] ${prefix}_$name]
      $inst setOrient [[lindex $span 4] getOrient]
      $inst setLocation [dbu $x_cell] [dbu [lindex $span 1]]
      $inst setPlacementStatus FIRM
      incr index
      if {$master eq "conb_1"} {
        [$inst findITerm LO] connect $low
        [$inst findITerm HI] connect $high
      } else {
        foreach mterm [[$inst getMaster] getMTerms] {
          set pin [$mterm getName]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {$pin eq "CLK"} {
            [$inst findITerm $pin] connect [dict get $clock_nets $clock]
          } elseif {$pin in $highs} {
            [$inst findITerm $pin] connect $high
          } else {
            [$inst findITerm $pin] connect $low
          }
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      if {$region eq "strip"} {
        $strip_group addInst $inst
      }
      dict incr counts $master
    }
  }
  incr cluster_count
}

# Report the field
set cells 0
set area 0.0
dict for {master count} $counts {
  set size [$db findMaster sky130_fd_sc_hd__$master]
  set area [expr {$area + $count * [microns [$size getWidth]] * [microns [$size getHeight]]}]
  incr cells $count
  puts "spares: $count $master"
}
puts [format "spares: %d clusters on %d columns and %d rows, %d cells, %.0f um2" \
  $cluster_count [llength $xs] [llength $ys] $cells $area]

odb::dbIntProperty_create $block spare_clusters $cluster_count
source [file join [file dirname [info script]] backend_common.tcl]
check_spares spares

write_db $::env(RESULTS_DIR)/4_2_spares.odb
