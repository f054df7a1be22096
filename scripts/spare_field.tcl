# Spare field measurement

read_db $::env(SPARE_FIELD_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set report_lines {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "spare_field: FAIL $message"
}

proc note {line} {
  global report_lines
  lappend report_lines $line
  puts "spare_field: $line"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {master_name} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {__(inv|clkinv|bufinv)_\d+$} $master_name]
}

# Cluster members and their cells
set members {
  tie1 conb_1 inv1 inv_2 inv2 inv_2 nand1 nand2_2 nand2 nand2_2 nor1 nor2_2 nor2 nor2_2
  aoi1 a21oi_2 oai1 o21ai_2 xor1 xor2_2 mux1 mux2_2 buf1 buf_4 dffr1 sdfrtp_1 dffs1 sdfstp_1
}
set library sky130_fd_sc_hd__

# Collect the clusters by name
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+[0-9]+)$} $name -> cluster member]} {
    fail "$name does not follow the spare naming"
    continue
  }
  dict set clusters $cluster $member $inst
}
puts "spare_field: [dict size $clusters] clusters in [file tail $::env(SPARE_FIELD_ODB)]"
if {[dict size $clusters] == 0} {
  fail "no spare cluster found"
  exit 1
}

# Find the AXI strip
# The strip spans the core above the north bank row, so its floor is the
# highest top edge of a bank.
set strip_floor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [[$inst getBBox] yMax]
    if {$strip_floor eq "" || $top > $strip_floor} {
      set strip_floor $top
    }
  }
}
if {$strip_floor eq ""} {
  fail "no bank found to place the AXI strip by"
  exit 1
}

# Drop one cluster for the bad-input run
# With auto, the cluster dropped is the one whose loss leaves the largest hole.
# For each placed cell the nearest and second nearest cluster centres are
# found, and the cluster whose cells lie farthest from a second one is chosen.
set drop $::env(SPARE_DROP)
set dropped [dict create]
if {$drop eq "auto"} {
  set centres {}
  dict for {cluster cells} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    dict for {member inst} $cells {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list $cluster [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
  }
  set holes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]] || ![$inst isPlaced]} {
      continue
    }
    lassign [centre $inst] x y
    set first ""
    set first_distance Inf
    set second_distance Inf
    foreach entry $centres {
      lassign $entry cluster cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $first_distance} {
        set second_distance $first_distance
        set first_distance $distance
        set first $cluster
      } elseif {$distance < $second_distance} {
        set second_distance $distance
      }
    }
    if {![dict exists $holes $first] || [dict get $holes $first] < $second_distance} {
      dict set holes $first $second_distance
    }
  }
  set drop ""
  set hole 0
  dict for {cluster distance} $holes {
    if {$distance > $hole} {
      set hole $distance
      set drop $cluster
    }
  }
  puts [format "spare_field: the loss of %s leaves cells %.1f um from the next cluster centre" $drop [expr {$hole / $dbu}]]
}
if {$drop ne ""} {
  if {![dict exists $clusters $drop]} {
    fail "no cluster $drop to drop"
    exit 1
  }
  set dropped [dict create]
  dict for {member inst} [dict get $clusters $drop] {
    dict set dropped [$inst getName] 1
  }
  dict unset clusters $drop
  note "BAD INPUT: cluster $drop left out of the field"
}

# Read the spares that a change has taken
# They keep their cell and place, and their pins are the change's, so their
# ties and loads are not checked. The coverage counts them as laid, and is
# given without them as well.
set used [dict create]
if {$::env(SPARE_USED) ne ""} {
  set used_file [open $::env(SPARE_USED)]
  foreach line [split [read $used_file] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+[0-9])$} $line -> cluster member]
        || ![dict exists $clusters $cluster $member]} {
      fail "$line, named as taken by a change, is no spare of the field"
      continue
    }
    dict set used $line 1
  }
  close $used_file
  note "spares taken by a change: [dict size $used] ([join [lsort [dict keys $used]] {, }])"
}

# Check each cluster's members, ties, outputs and dont_touch
set spare_insts {}
set flop_count 0
set flops_touched 0
dict for {cluster cells} $clusters {
  dict for {member inst} $cells {
    if {![dict exists $members $member]} {
      fail "$cluster has a member $member that no cluster holds"
    }
  }
  dict for {member cell} $members {
    if {![dict exists $cells $member]} {
      fail "$cluster lacks ${cluster}_$member ($cell)"
    }
  }
  set low "NULL"
  set high "NULL"
  if {[dict exists $cells tie1]} {
    set tie [dict get $cells tie1]
    if {[$tie findITerm LO] ne "NULL"} {
      set low [[$tie findITerm LO] getNet]
      set high [[$tie findITerm HI] getNet]
    }
    if {$low eq "NULL" || [$low getName] ne "${cluster}_low"} {
      fail "${cluster}_tie1 LO is not on net ${cluster}_low"
    }
    if {$high eq "NULL" || [$high getName] ne "${cluster}_high"} {
      fail "${cluster}_tie1 HI is not on net ${cluster}_high"
    }
  }
  dict for {member inst} $cells {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $members $member]} {
      set want_cell $library[dict get $members $member]
      if {$master_name ne $want_cell} {
        fail "$name is $master_name, not $want_cell"
      }
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    lappend spare_insts $inst
    set flop [string match dff* $member]

    # Dont_touch on gates and the tie, none needed on flops
    if {$flop} {
      incr flop_count
      if {[$inst isDoNotTouch]} {
        incr flops_touched
      }
    } elseif {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }

    # Inputs on the cluster's tie, outputs unloaded
    if {[dict exists $used $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$member eq "tie1" || $net eq "NULL"} {
          continue
        }
        set load_names {}
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            lappend load_names [[$load getInst] getName]/[[$load getMTerm] getName]
            if {[[$load getMTerm] getName] eq "SCD"} {
              fail "$name is on a scan chain, its $pin drives [lindex $load_names end]"
            }
          }
        }
        foreach bterm [$net getBTerms] {
          lappend load_names [$bterm getName]
        }
        if {[llength $load_names] > 0} {
          fail "$name/$pin is loaded by [join [lrange $load_names 0 2] {, }] on net [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal] || ($flop && $pin eq "CLK")} {
        continue
      }
      if {$pin in {RESET_B SET_B}} {
        set want $high
        set side HI
      } else {
        set want $low
        set side LO
      }
      if {$want eq "NULL" || $net ne $want} {
        set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        fail "$name/$pin is on $net_name, not on the $side of ${cluster}_tie1"
      }
    }
  }

  # Check that the ties feed only their own cluster
  foreach net [list $low $high] {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
        fail "tie net [$net getName] also reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Trace each spare flop's clock to its port
# Only buffers and inverters may stand between a spare flop and the port, so
# that a metal-only change can use the flop as it stands. Flops in the strip
# run on axi_clk, every other on clk.
set on_leaves 0
set on_ports 0
foreach inst $spare_insts {
  if {![string match *_dff* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [centre $inst] x y
  set want [expr {$y >= $strip_floor ? "axi_clk" : "clk"}]
  set iterm [$inst findITerm CLK]
  set root ""
  set inverted 0
  set depth 0
  set problem ""
  while {$root eq "" && $problem eq ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set problem "has no clock net"
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      set problem "is on net [$net getName], which has no driver"
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[is_buffer $master_name]} {
      set iterm [$driver findITerm A]
    } elseif {[is_inverter $master_name]} {
      set iterm [$driver findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      set problem "hangs below [$driver getName] ($master_name), not on an ungated tree"
    }
    incr depth
  }
  if {$problem ne ""} {
    fail "$name clock $problem"
  } elseif {$root ne $want} {
    fail "$name lies [expr {$want eq "axi_clk" ? "in" : "outside"} ] the AXI strip but is clocked from $root"
  } elseif {$inverted} {
    fail "$name is clocked from $root through an odd number of inverters"
  } elseif {$depth == 0} {
    incr on_ports
  } else {
    incr on_leaves
  }
}

# Count the spares and the design's cells
# The design's cells are every standard cell other than taps, fill and decap
# cells, spares, clock buffers and antenna diodes included.
set by_cell [dict create]
set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  dict incr by_cell [$master getName]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set design_cells {}
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
    continue
  }
  if {[dict exists $dropped [$inst getName]]} {
    continue
  }
  lappend design_cells $inst
  set design_area [expr {$design_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set spare_count [llength $spare_insts]
set cell_share [expr {100.0 * $spare_count / [llength $design_cells]}]
set area_share [expr {100.0 * $spare_area / $design_area}]
note "clusters: [dict size $clusters]"
note [format "spare cells: %d of %d design cells (%.2f%%, at most %s%%)" \
  $spare_count [llength $design_cells] $cell_share $::env(SPARE_CELL_SHARE_MAX)]
note [format "spare area: %.1f of %.1f um2 of design cells (%.2f%%, at most %s%%), %.1f um2 a cluster" \
  $spare_area $design_area $area_share $::env(SPARE_AREA_SHARE_MAX) [expr {$spare_area / [dict size $clusters]}]]
note "design cells: every standard cell other than taps, fill and decap cells, bank gaps included,\
  with spares, clock buffers and antenna diodes counted"
if {$cell_share > $::env(SPARE_CELL_SHARE_MAX)} {
  fail [format "spares are %.2f%% of the cells, over %s%%" $cell_share $::env(SPARE_CELL_SHARE_MAX)]
}
if {$area_share > $::env(SPARE_AREA_SHARE_MAX)} {
  fail [format "spares are %.2f%% of the cell area, over %s%%" $area_share $::env(SPARE_AREA_SHARE_MAX)]
}
note "spare flops: $flop_count, $on_leaves on clock tree buffers, $on_ports on a clock port, $flops_touched dont_touch"
note "cells by type:"
dict for {cell count} [lsort -stride 2 -index 0 $by_cell] {
  note [format "  %-28s %5d" $cell $count]
}

# Bin the design's cells by centre
# Each bin keeps the box around its cells' centres, which bounds the distance
# from any of them to a spare.
set bin_size [expr {round(100 * $dbu)}]
set bins [dict create]
foreach inst $design_cells {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  set key [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] x1 y1 x2 y2 cells
    dict set bins $key [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}] \
      [lappend cells [list $x $y $inst]]]
  } else {
    dict set bins $key [list $x $y $x $y [list [list $x $y $inst]]]
  }
}

# Measure the largest distance to a spare of each cell type
# A bin's cells are all within the smallest farthest-corner distance to any
# spare, so a bin whose bound is under the largest distance found so far is
# skipped, and only spares within that bound of the box are tried.
note [format "largest Manhattan distance between cell centres, from a design cell to a spare of each type (at most %s um):" \
  $::env(SPARE_DISTANCE_MAX)]
set limit [expr {$::env(SPARE_DISTANCE_MAX) * $dbu}]
proc largest_distance {spares} {
  set bounded {}
  dict for {key bin} $::bins {
    lassign $bin x1 y1 x2 y2
    set bound Inf
    foreach spare $spares {
      lassign $spare sx sy
      set far [expr {max(abs($sx - $x1), abs($sx - $x2)) + max(abs($sy - $y1), abs($sy - $y2))}]
      set bound [expr {min($bound, $far)}]
    }
    lappend bounded [list $bound $key]
  }
  set worst -1
  foreach entry [lsort -real -decreasing -index 0 $bounded] {
    lassign $entry bound key
    if {$bound <= $worst} {
      break
    }
    lassign [dict get $::bins $key] x1 y1 x2 y2 cells
    set near {}
    foreach spare $spares {
      lassign $spare sx sy
      set dx [expr {$sx < $x1 ? $x1 - $sx : ($sx > $x2 ? $sx - $x2 : 0)}]
      set dy [expr {$sy < $y1 ? $y1 - $sy : ($sy > $y2 ? $sy - $y2 : 0)}]
      if {$dx + $dy <= $bound} {
        lappend near $spare
      }
    }
    foreach item $cells {
      lassign $item x y inst
      set nearest Inf
      foreach spare $near {
        lassign $spare sx sy spare_inst
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_spare $spare_inst
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_item [list $inst $x $y $nearest_spare]
      }
    }
  }
  return [list $worst {*}$worst_item]
}

foreach cell [lsort -unique [dict values $members]] {
  set spares {}
  set free {}
  set master_name $library$cell
  foreach inst $spare_insts {
    if {[[$inst getMaster] getName] eq $master_name && [$inst isPlaced]} {
      lappend spares [list {*}[centre $inst] $inst]
      if {![dict exists $used [$inst getName]]} {
        lappend free [list {*}[centre $inst] $inst]
      }
    }
  }
  if {[llength $spares] == 0} {
    fail "no spare $cell left to measure"
    continue
  }
  lassign [largest_distance $spares] worst worst_cell worst_x worst_y worst_spare
  note [format "  %-10s %4d spares  %6.1f um  from %s (%s) at (%.1f, %.1f) to %s" \
    $cell [llength $spares] [expr {$worst / $dbu}] [$worst_cell getName] \
    [string map [list $library {}] [[$worst_cell getMaster] getName]] \
    [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}] [$worst_spare getName]]
  if {$worst > $limit} {
    fail [format "%s (%.1f, %.1f) is %.1f um from the nearest spare %s, over %s um" \
      [$worst_cell getName] [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}] [expr {$worst / $dbu}] \
      $cell $::env(SPARE_DISTANCE_MAX)]
  }
  if {[llength $free] < [llength $spares] && [llength $free] > 0} {
    lassign [largest_distance $free] worst worst_cell worst_x worst_y worst_spare
    note [format "  %-10s %4d left   %6.1f um  from %s at (%.1f, %.1f) to %s, without those taken" \
      $cell [llength $free] [expr {$worst / $dbu}] [$worst_cell getName] \
      [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}] [$worst_spare getName]]
  }
}

# Write the spare list
# Rows go by cluster, and each cell's x and y are its placed lower-left corner.
if {$::env(SPARE_FIELD_LIST) ne ""} {
  set list_file [open $::env(SPARE_FIELD_LIST) w]
  puts $list_file "# Generated by scripts/spare_field.tcl from [file tail $::env(SPARE_FIELD_ODB)].\
    x and y are the lower-left corner of each placed cell, in um. Spares taken by a change are left out."
  puts $list_file "name,cell,x,y,cluster"
  set order [lsort -dictionary [dict keys $clusters]]
  foreach cluster $order {
    dict for {member cell} $members {
      if {![dict exists $clusters $cluster $member]} {
        continue
      }
      set inst [dict get $clusters $cluster $member]
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      puts $list_file [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $cluster]
    }
  }
  close $list_file
  puts "spare_field: wrote $::env(SPARE_FIELD_LIST)"
}

# Write the report
set report [open $::env(SPARE_FIELD_REPORT) w]
puts $report "Spare field of [file tail $::env(SPARE_FIELD_ODB)]"
puts $report ""
foreach line $report_lines {
  puts $report $line
}
puts $report ""
foreach message $failures {
  puts $report "FAIL $message"
}
puts $report [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
close $report
puts "spare_field: wrote $::env(SPARE_FIELD_REPORT)"

if {[llength $failures] > 0} {
  puts "spare_field: [llength $failures] failures"
  exit 1
}
puts "spare_field: pass"
