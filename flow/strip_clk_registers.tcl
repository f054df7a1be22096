# clk's registers in the AXI strip placed together

# About 250 of the strip's registers run on clk: the status registers that
# the core writes and the AXI slave reads, and the core's read handshake.
# With the ring table's band across the middle of the strip, global
# placement spread them over 1,200 um of its width, and clk's tree followed
# them along the strip. Here they are fixed in a block on the strip's
# bottom rows, centred over the north row's middle gap, where clk's tree
# comes up from the channel and their data comes in from the core. They are
# released with the read registers after global placement.
set sclk_block [ord::get_db_block]
set sclk_region_box [lindex [[$sclk_block findRegion axi_strip] getBoundaries] 0]
set sclk_net [[$sclk_block findBTerm clk] getNet]

# Find the strip's registers whose clock pin is on clk's port net
set sclk_cells {}
foreach iterm [$sclk_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "axi_strip"} {
    continue
  }
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    error "[$inst getName] in the AXI strip is on clk but no flip-flop"
  }
  lappend sclk_cells $inst
}
if {[llength $sclk_cells] == 0} {
  error "no register of the AXI strip is on clk"
}
set sclk_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sclk_cells]

# The rows below the table's band, bottom first, or those above it, top
# first
if {$::env(STRIP_CLK_ROWS) eq "bottom"} {
  set sclk_rows [lrange $table_rows 0 [expr {$table_first_row - 1}]]
} elseif {$::env(STRIP_CLK_ROWS) eq "top"} {
  set sclk_rows [lreverse [lrange $table_rows [expr {$table_first_row + $table_band}] end]]
} else {
  error "STRIP_CLK_ROWS is $::env(STRIP_CLK_ROWS), not bottom or top"
}
if {[llength $sclk_rows] == 0} {
  error "no strip rows $::env(STRIP_CLK_ROWS) of the table's band"
}

# The block is wide enough to hold the registers at half density on those
# rows with a fifth of them to spare
set sclk_area 0
foreach inst $sclk_cells {
  set sclk_area [expr {$sclk_area + [[$inst getMaster] getWidth]}]
}
set sclk_width [expr {round(2.5 * $sclk_area / [llength $sclk_rows])}]
set sclk_centre [expr {([$sclk_region_box xMin] + [$sclk_region_box xMax]) / 2}]
set sclk_west [expr {$sclk_centre - $sclk_width / 2}]

# Collect the rows' occupied spans
set sclk_spans [dict create]
foreach row $sclk_rows {
  dict set sclk_spans [[$row getBBox] yMin] {}
}
foreach inst [$sclk_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {y spans} $sclk_spans {
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend sclk_spans $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Fill the block row by row from the strip's edge, every other cell width
# apart
set row_index 0
set next_x $sclk_west
foreach inst $sclk_cells {
  set width [[$inst getMaster] getWidth]
  if {$next_x + $width > $sclk_west + $sclk_width} {
    incr row_index
    set next_x $sclk_west
  }
  if {$row_index >= [llength $sclk_rows]} {
    error "clk's strip registers do not fit the block"
  }
  set row [lindex $sclk_rows $row_index]
  set y [[$row getBBox] yMin]
  set x [table_free_site $row [dict get $sclk_spans $y] $width $next_x]
  if {$x eq ""} {
    error "no free site for [$inst getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend sclk_spans $y [list $x [expr {$x + $width}]]
  set next_x [expr {$x + 2 * $width}]
}
puts [format "place: %d clk registers of the AXI strip fixed in a block %.1f um wide on %d rows at its %s edge" \
  [llength $sclk_cells] [expr {$sclk_width / double($table_dbu)}] [expr {$row_index + 1}] \
  [expr {$::env(STRIP_CLK_ROWS) eq "bottom" ? "south" : "north"}]]
