# Ring table placed by entry

# Each of the ring table's 128 entries is one clock gate and 52 flip-flops
# (word 0, the valid flag and word 1). Left to itself, placement orders the
# table by bit, because each flop's data net and its select net are per bit,
# and every entry's gated clock then spans the strip. Here each entry is put
# in a column of its own, its flops one above the other with the gate in the
# middle, and each bit on the same row in every column. The write data and
# the entry select of a bit then run along that bit's row, and each gated
# clock stays in its column. The cells are fixed for global placement, which
# places the write data fan-out, the selects and the rest of the strip
# around them, and are released with the read registers after it.
set table_block [ord::get_db_block]
set table_dbu [$table_block getDbUnitsPerMicron]
set table_entries 128
set table_flops 52

# Find the entries' gates and flops by name
# The flops are ordered word 0 bits 0 to 26, the valid flag, word 1 bits 0 to
# 23, and the gate takes the middle slot.
set table_cells [dict create]
foreach inst [$table_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {u_ring_table.g_entry*} $name]} {
    continue
  }
  if {[regexp {^u_ring_table\.g_entry\[([0-9]+)\]\.word0\[([0-9]+)\]} $name -> entry bit]} {
    set slot $bit
  } elseif {[regexp {^u_ring_table\.g_entry\[([0-9]+)\]\.valid} $name -> entry]} {
    set slot 27
  } elseif {[regexp {^u_ring_table\.g_entry\[([0-9]+)\]\.word1\[([0-9]+)\]} $name -> entry bit]} {
    set slot [expr {28 + $bit}]
  } elseif {[regexp {^u_ring_table\.g_entry\[([0-9]+)\]\.u_gate\.u_cell$} $name -> entry]} {
    set slot gate
  } else {
    error "ring table cell $name is neither an entry flop nor an entry gate"
  }
  if {[dict exists $table_cells $entry $slot]} {
    error "two cells for slot $slot of table entry $entry"
  }
  dict set table_cells $entry $slot $inst
}
if {[dict size $table_cells] != $table_entries} {
  error "found [dict size $table_cells] table entries, not $table_entries"
}
dict for {entry slots} $table_cells {
  if {[dict size $slots] != $table_flops + 1} {
    error "table entry $entry has [expr {[dict size $slots] - 1}] flops and gates, not $table_flops and one"
  }
}

# Order the columns by the entry select's fan-in
# Synthesis builds each bit's 128-way select as a tree whose leaves group
# the entries by their number's bits 1 to 3, then bits 4 and 5, bit 6 and
# bit 0, and every bit's tree has the same groups of 16 entries. The columns
# take the entries in the order that a walk back from the fetched copy of
# word 0 bit 0 meets them, so each subtree of each bit's select stands over
# neighbouring columns.
set table_fetch ""
foreach inst [$table_block getInsts] {
  if {[regexp {^u_ring_table\.fetched_word0\[0\]} [string map {\\ {}} [$inst getName]]]} {
    set table_fetch $inst
  }
}
if {$table_fetch eq ""} {
  error "no fetched copy of table word 0 bit 0"
}
set table_order {}
array unset table_seen
proc table_walk {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {![$driver isOutputSignal] || [info exists ::table_seen($cell)]} {
        continue
      }
      set ::table_seen($cell) 1
      if {[regexp {^u_ring_table\.g_entry\[([0-9]+)\]} [string map {\\ {}} [$cell getName]] -> entry]} {
        lappend ::table_order $entry
      } elseif {![regexp {__(s?e?df|dlx|dlr|s?dlclkp)} [[$cell getMaster] getName]]} {
        table_walk $cell
      }
    }
  }
}
table_walk $table_fetch
if {[lsort -integer -unique $table_order] ne [lsort -integer [dict keys $table_cells]]} {
  error "the walk back from [$table_fetch getName] met [llength $table_order] entries, not each of the $table_entries once"
}
puts "place: table columns from west to east hold entries $table_order"

# Pick the strip rows of the band
# The band of 53 rows stands in the middle of the strip, and the rows above
# and below it take the AXI slave, the status registers and the table's
# shared logic.
set table_region_box [lindex [[$table_block findRegion axi_strip] getBoundaries] 0]
set table_rows {}
foreach row [$table_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$table_region_box yMin] && [$box yMax] <= [$table_region_box yMax]} {
    lappend table_rows [list [$box yMin] $row]
  }
}
set table_rows [lmap entry [lsort -integer -index 0 $table_rows] {lindex $entry 1}]
set table_band [expr {$table_flops + 1}]
if {[llength $table_rows] < $table_band} {
  error "the strip has [llength $table_rows] rows, fewer than the table's $table_band"
}
set table_first_row [expr {([llength $table_rows] - $table_band) / 2 + $::env(TABLE_ROW_OFFSET)}]
if {$table_first_row < 0 || $table_first_row + $table_band > [llength $table_rows]} {
  error "TABLE_ROW_OFFSET $::env(TABLE_ROW_OFFSET) puts the band outside the strip"
}

# Collect each band row's occupied spans once
set table_row_spans [dict create]
for {set index 0} {$index < $table_band} {incr index} {
  set row [lindex $table_rows [expr {$table_first_row + $index}]]
  dict set table_row_spans [[$row getBBox] yMin] {}
}
foreach inst [$table_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {y spans} $table_row_spans {
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend table_row_spans $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the free site nearest a target x in a row, given its occupied spans
proc table_free_site {row spans width target} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set origin [$box xMin]
  set start [expr {$origin + round(double($target - $origin) / $step) * $step}]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach x [list [expr {$start - $offset * $step}] [expr {$start + $offset * $step}]] {
      if {$x < $origin || $x + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

# Place the entries
set table_pitch [expr {double([$table_region_box dx]) / $table_entries}]
set table_worst 0.0
for {set column 0} {$column < $table_entries} {incr column} {
  set entry [lindex $table_order $column]
  set centre [expr {[$table_region_box xMin] + ($column + 0.5) * $table_pitch}]
  set slots [dict get $table_cells $entry]
  set order {}
  for {set slot 0} {$slot < $table_flops} {incr slot} {
    if {$slot == $table_flops / 2} {
      lappend order gate
    }
    lappend order $slot
  }
  set index 0
  foreach slot $order {
    set inst [dict get $slots $slot]
    set row [lindex $table_rows [expr {$table_first_row + $index}]]
    set y [[$row getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    set x [table_free_site $row [dict get $table_row_spans $y] $width [expr {round($centre - $width / 2.0)}]]
    if {$x eq ""} {
      error "no free site for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend table_row_spans $y [list $x [expr {$x + $width}]]
    set table_worst [expr {max($table_worst, abs($x + $width / 2.0 - $centre) / $table_dbu)}]
    incr index
  }
}
puts [format "place: %d table entries fixed in columns of %.2f um on strip rows %d to %d, farthest %.1f um off its column's centre" \
  $table_entries [expr {$table_pitch / $table_dbu}] $table_first_row [expr {$table_first_row + $table_band - 1}] $table_worst]
