# Bank read registers

# Each bank's 24 read flops and their clock gate are placed in the channel
# rows under the bank's dout0 pins and fixed for global placement, which
# otherwise pulls them toward the bank select, up to 650 um from the macro.
# Each flop is put on the free sites nearest its own pin, on the two or
# three rows next to the channel keep-out.
set read_block [ord::get_db_block]
set read_dbu [$read_block getDbUnitsPerMicron]

# Collect each row's occupied spans
proc row_spans {row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] &&
        [$ibox xMax] > [$box xMin] && [$ibox xMin] < [$box xMax]} {
      lappend spans [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return $spans
}

# Find the free site nearest a target x in a row
proc free_site {row spans width target} {
  set box [$row getBBox]
  set step [$row getSpacing]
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

set read_rows_used 3
set read_report {}
for {set bank 0} {$bank < 8} {incr bank} {
  set macro [$read_block findInst "u_frame_buffer.u_bank$bank.u_macro"]
  if {$macro eq "NULL"} {
    error "no macro for bank $bank"
  }
  set macro_box [$macro getBBox]
  set north [expr {$bank < 4}]

  # Pick the rows beside the bank's channel edge
  set rows {}
  foreach row [$read_block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} {
      continue
    }
    if {$north && [$box yMax] <= [$macro_box yMin]} {
      lappend rows [list [expr {[$macro_box yMin] - [$box yMax]}] $row]
    } elseif {!$north && [$box yMin] >= [$macro_box yMax]} {
      lappend rows [list [expr {[$box yMin] - [$macro_box yMax]}] $row]
    }
  }
  set nearest [lindex [lsort -integer -index 0 $rows] 0 0]
  set row_height [[[lindex $rows 0 1] getSite] getHeight]
  set rows [lmap entry $rows {
    if {[lindex $entry 0] < $nearest + $read_rows_used * $row_height} {
      lindex $entry 1
    } else {
      continue
    }
  }]
  if {[llength $rows] == 0} {
    error "no channel rows beside bank $bank"
  }

  # Place each read flop beside its dout0 pin
  set pin_xs {}
  set cells {}
  for {set bit 0} {$bit < 24} {incr bit} {
    set iterm [$macro findITerm "dout0\[$bit\]"]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {$north ? [$pin_box yMin] : [$pin_box yMax]}]
    lappend pin_xs $pin_x
    set flop [$read_block findInst "u_frame_buffer.g_read\\\[$bank\\\].word\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      error "no read flop for bit $bit of bank $bank"
    }
    lappend cells [list $flop $pin_x $pin_y]
  }
  set gate [$read_block findInst "u_frame_buffer.g_read\\\[$bank\\\].u_read_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no read clock gate for bank $bank"
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
  lappend cells [list $gate $mean_x $pin_y]

  set worst 0.0
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell inst target_x pin_y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set x [free_site $row [row_spans $row] $width [expr {$target_x - $width / 2}]]
      if {$x eq ""} {
        continue
      }
      set box [$row getBBox]
      set y_edge [expr {$north ? [$box yMax] : [$box yMin]}]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y_edge - $pin_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x [$box yMin] [$row getOrient]]
      }
    }
    if {$best eq ""} {
      error "no free site for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, $cost / double($read_dbu))}]
  }
  puts [format "place: bank %d read flops fixed beside its dout0 pins, farthest %.1f um" $bank $worst]
}
