# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set scan_domains {clk axi_clk}
set column_width 25.0

proc scan_micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the clock port behind a clock pin
# Buffers and inverters pass the clock, and a clock gate passes the clock at
# its CLK pin. Roots are cached by net, since most flops share a few nets.
proc scan_clock_root {iterm} {
  global scan_roots
  set inverted 0
  set path {}
  set root ""
  while {$root eq ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    set name [$net getName]
    if {[info exists scan_roots($name)]} {
      lassign $scan_roots($name) root parity
      set inverted [expr {$inverted ^ $parity}]
      break
    }
    lappend path $name $inverted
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
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(dl|sdl)clkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      error "scan: clock net $name is driven by [$inst getName] ($master), which no chain can follow"
    }
  }
  # Cache the root of every net on the path
  foreach {name parity} $path {
    set scan_roots($name) [list $root [expr {$parity ^ $inverted}]]
  }
  return [list $root $inverted]
}
array unset scan_roots

# Sort the scan flops by clock
set domain_flops [dict create]
foreach domain $scan_domains {
  dict set domain_flops $domain {}
}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [scan_clock_root [$inst findITerm CLK]] domain inverted
  if {$domain ni $scan_domains} {
    error "scan: [$inst getName] is clocked from $domain, which has no chains"
  }
  if {$inverted} {
    error "scan: [$inst getName] is clocked on the falling edge of $domain"
  }
  set box [$inst getBBox]
  set x [scan_micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [scan_micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domain_flops $domain [list $inst $x $y]
  if {[string match {u_*reset.meta_n*} [$inst getName]]} {
    lappend first_stages $inst
  }
}
foreach domain $scan_domains {
  puts "scan: [llength [dict get $domain_flops $domain]] flops on $domain"
}

# Share the chains between the clocks
# Try every split and keep the one with the shortest longest chain.
set count_a [llength [dict get $domain_flops [lindex $scan_domains 0]]]
set count_b [llength [dict get $domain_flops [lindex $scan_domains 1]]]
set best_length ""
for {set chains_a 1} {$chains_a < $chain_count} {incr chains_a} {
  set chains_b [expr {$chain_count - $chains_a}]
  set longest [expr {max(($count_a + $chains_a - 1) / $chains_a, ($count_b + $chains_b - 1) / $chains_b)}]
  if {$best_length eq "" || $longest < $best_length} {
    set best_length $longest
    set split [list $chains_a $chains_b]
  }
}

# Cut each clock's flops into bands by y, north first
# Each band is ordered west to east in short columns, up and down in turn.
set bands {}
foreach domain $scan_domains bands_in_domain $split {
  set flops [lsort -real -decreasing -index 2 [dict get $domain_flops $domain]]
  set total [llength $flops]
  for {set band 0} {$band < $bands_in_domain} {incr band} {
    set first [expr {$band * $total / $bands_in_domain}]
    set last [expr {($band + 1) * $total / $bands_in_domain - 1}]
    set members [lrange $flops $first $last]
    set columns [dict create]
    foreach flop $members {
      dict lappend columns [expr {int(floor([lindex $flop 1] / $column_width))}] $flop
    }
    set order {}
    set down 1
    foreach column [lsort -integer [dict keys $columns]] {
      set sorted [lsort -real -index 2 [dict get $columns $column]]
      if {$down} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
      set down [expr {!$down}]
    }
    set mean_y 0.0
    foreach flop $members {
      set mean_y [expr {$mean_y + [lindex $flop 2]}]
    }
    lappend bands [list $domain [expr {$mean_y / [llength $members]}] $order]
  }
}

# Number the chains north to south, in the order of the pins
set bands [lsort -real -decreasing -index 1 $bands]

# Move a first stage off the end of its chain
# A reset synchronizer's first stage may go metastable, so it must feed only
# the second stage and never a scan output.
set chains {}
foreach band $bands {
  lassign $band domain mean_y order
  if {[lindex $order end 0] in $first_stages} {
    set position [expr {[llength $order] - 2}]
    while {$position >= 0 && [lindex $order $position 0] in $first_stages} {
      incr position -1
    }
    if {$position < 0} {
      error "scan: a chain holds only first stages of reset synchronizers"
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
  }
  lappend chains [list $domain $order]
}

# Drive each scan output through a buffer
# Synthesis left a buffer from the tie-low to each port, so its input moves to
# the chain. A port without one gets a new buffer beside the last flop. The
# buffer keeps the port off the flop's net, which may already feed an output.
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {__(buf|conb)_} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      } elseif {[$iterm isOutputSignal]} {
        return
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      scan_remove_unloaded $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_drive_output {bterm data last_flop} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {__buf_} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
        set buffer $driver
      } else {
        set loose [odb::dbNet_create $block "[$bterm getName]_tie"]
        $iterm disconnect
        $iterm connect $loose
        scan_remove_unloaded $loose
      }
    }
  }
  if {$buffer eq ""} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
    set buffer [odb::dbInst_create $block $master "[$bterm getName]_buffer"]
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $data
  if {$old ne "NULL"} {
    scan_remove_unloaded $old
  }
}

# Stitch the chains
# Each flop takes its scan data from the Q net of the flop before it.
set report {}
set index 0
foreach chain $chains {
  lassign $chain domain order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set west ""
  set east ""
  foreach flop $order {
    lassign $flop inst x y
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set west [expr {$west eq "" ? $x : min($west, $x)}]
    set east [expr {$east eq "" ? $x : max($east, $x)}]
  }
  scan_drive_output $scan_out $previous [lindex $order end 0]
  lappend report [list $index $domain [llength $order] $west $east]
  incr index
}

# Report the chains
puts [format "scan: %d chains on %s and %d on %s, longest %d flops" \
  [lindex $split 0] [lindex $scan_domains 0] [lindex $split 1] [lindex $scan_domains 1] $best_length]
puts [format "scan: %-5s %-7s %6s %9s %9s" chain clock flops "west um" "east um"]
foreach row $report {
  lassign $row index domain length west east
  puts [format "scan: %-5d %-7s %6d %9.1f %9.1f" $index $domain $length $west $east]
}

# Check that the constraints time each scan port on its chain's clock
foreach row $report {
  lassign $row index domain
  set timed {}
  foreach path [find_timing_paths -from [get_ports "scan_in\[$index\]"] -path_delay max] {
    lappend timed "scan_in\[$index\]" [get_name [get_property $path startpoint_clock]]
  }
  foreach path [find_timing_paths -to [get_ports "scan_out\[$index\]"] -path_delay max] {
    lappend timed "scan_out\[$index\]" [get_name [get_property $path endpoint_clock]]
  }
  if {[llength $timed] != 4} {
    error "scan: the constraints leave chain $index untimed at its ports"
  }
  foreach {port clock} $timed {
    if {$clock ne $domain} {
      error "scan: the constraints time $port on $clock, but chain $index runs on $domain"
    }
  }
}
