# Floorplan check

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_floorplan: FAIL $message"
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Find the banks
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank([0-9]+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
puts "check_floorplan: [dict size $banks] banks in [file tail $::env(CHECK_DEF)]"
if {[dict size $banks] != 8} {
  fail "expected 8 banks, found [dict size $banks]"
  exit 1
}
set macro [[dict get $banks 0] getMaster]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]

# Check the outline
# The core must keep the frozen dimensions, and the die the outline goal.
if {abs($core_width - $::env(CORE_WIDTH)) > 0.001 || abs($core_height - $::env(CORE_HEIGHT)) > 0.001} {
  fail [format "core is %.2f x %.2f um, the frozen outline is %s x %s um" \
    $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts [format "check_floorplan: die %.2f x %.2f um, %.0f um2 (goal at most %s)" \
  [um [$die dx]] [um [$die dy]] $die_area $::env(DIE_AREA_MAX)]
if {$die_area > $::env(DIE_AREA_MAX)} {
  fail [format "die area %.0f um2 is over the outline goal of %s um2" $die_area $::env(DIE_AREA_MAX)]
}
set gap [expr {ceil($::env(MACRO_GAP) / $site_width - 1e-9) * $site_width}]
set clearance [expr {ceil($::env(MACRO_CLEARANCE) / $site_width - 1e-9) * $site_width}]
set row_width [expr {4 * $macro_width + 3 * $gap + 2 * $clearance}]
if {$core_width < $row_width - 0.001} {
  fail [format "core width %.2f um is under the %.2f um that the bank rows need" $core_width $row_width]
}

# Check each bank's row, order, orientation and grid
set orientations {MY R0 MY R0 R180 MX R180 MX}
set north_y [um [[[dict get $banks 0] getBBox] yMin]]
set south_y [um [$core yMin]]
set grid [$tech getManufacturingGrid]
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set name [$inst getName]
  set want [lindex $orientations $index]
  if {[$inst getOrient] ne $want} {
    fail "$name is [$inst getOrient], its row needs $want"
  }
  set row_y [expr {$index < 4 ? $north_y : $south_y}]
  if {abs([um [$box yMin]] - $row_y) > 0.001} {
    fail [format "%s is at y %.3f, off its row at y %.3f" $name [um [$box yMin]] $row_y]
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {$index % 4 != 0} {
    set west [[dict get $banks [expr {$index - 1}]] getBBox]
    set space [um [expr {[$box xMin] - [$west xMax]}]]
    if {$space < $::env(MACRO_GAP) - 0.001} {
      fail [format "gap west of %s is %.2f um, under %s um" $name $space $::env(MACRO_GAP)]
    }
  }
}
set south_top [um [[[dict get $banks 4] getBBox] yMax]]
if {$north_y - $::env(CHANNEL_KEEPOUT) < $south_top + $::env(CHANNEL_KEEPOUT)} {
  fail "the bank rows leave no channel"
}

# Collect the halos
set hard_halos {}
set gaps {}
foreach first {0 4} {
  set y1 [[[dict get $banks $first] getBBox] yMin]
  set y2 [[[dict get $banks $first] getBBox] yMax]
  set west [[[dict get $banks $first] getBBox] xMin]
  set east [[[dict get $banks [expr {$first + 3}]] getBBox] xMax]
  lappend hard_halos [list [expr {$west - round($clearance * $dbu)}] $y1 $west $y2]
  lappend hard_halos [list $east $y1 [expr {$east + round($clearance * $dbu)}] $y2]
  for {set index $first} {$index < $first + 3} {incr index} {
    set x1 [[[dict get $banks $index] getBBox] xMax]
    set x2 [[[dict get $banks [expr {$index + 1}]] getBBox] xMin]
    lappend gaps [list $x1 $y1 $x2 $y2]
  }
}

# Check that a soft blockage covers every gap
foreach gap_box $gaps {
  lassign $gap_box x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "no soft blockage covers the gap at x %.2f to %.2f um" [um $x1] [um $x2]]
  }
}

set keepout [expr {round($::env(CHANNEL_KEEPOUT) * $dbu)}]
set north_bottom [[[dict get $banks 0] getBBox] yMin]
set south_top_dbu [[[dict get $banks 4] getBBox] yMax]
lappend hard_halos [list [$core xMin] [expr {$north_bottom - $keepout}] [$core xMax] $north_bottom]
lappend hard_halos [list [$core xMin] $south_top_dbu [$core xMax] [expr {$south_top_dbu + $keepout}]]

# Check the keep-outs and measure the cells
# Gaps are soft, so legalization may put a cell there. They are counted,
# not failed.
set cell_area 0.0
set in_halos 0
set in_gaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {__(fill|decap)_} $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach halo $hard_halos {
    if {[overlaps $box {*}$halo]} {
      incr in_halos
      if {$in_halos <= 5} {
        fail "[$inst getName] ($master_name) lies in a bank keep-out"
      }
    }
  }
  if {[regexp {__tap} $master_name]} {
    continue
  }
  foreach gap_box $gaps {
    if {[overlaps $box {*}$gap_box]} {
      incr in_gaps
    }
  }
}
if {$in_halos > 5} {
  fail "$in_halos cells lie in keep-outs"
}
puts "check_floorplan: $in_halos cells in keep-outs, $in_gaps cells in bank gaps"

# Check the AXI strip fence
# The fence spans the core above the north row. Every flop of the AXI units
# must lie in it, and no cell outside its group may.
set strip_region [$block findRegion axi_strip]
set strip_group [$block findGroup axi_strip]
if {$strip_region eq "NULL" || $strip_group eq "NULL"} {
  fail "no AXI strip fence"
} else {
  set strip_box [lindex [$strip_region getBoundaries] 0]
  set north_top [[[dict get $banks 0] getBBox] yMax]
  if {[$strip_box xMin] != [$core xMin] || [$strip_box xMax] != [$core xMax] ||
      [$strip_box yMin] != $north_top || [$strip_box yMax] != [$core yMax]} {
    fail "the AXI strip fence does not span the core above the north row"
  }
  set strip_area 0.0
  set astray 0
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__tap} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$strip_box xMin] && [$box xMax] <= [$strip_box xMax] &&
                      [$box yMin] >= [$strip_box yMin] && [$box yMax] <= [$strip_box yMax]}]
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "axi_strip"}]
    set unit [lindex [split [$inst getName] .] 0]
    if {($member || $unit in $::env(AXI_STRIP_UNITS)) && !$inside} {
      incr astray
      if {$astray <= 5} {
        fail "[$inst getName] belongs to the AXI strip but lies outside it"
      }
    }
    if {!$member && [overlaps $box [$strip_box xMin] [$strip_box yMin] [$strip_box xMax] [$strip_box yMax]]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the AXI strip but is not in its fence"
      }
    }
    if {$member} {
      set strip_area [expr {$strip_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {$astray > 5 || $intruders > 5} {
    fail "$astray AXI strip cells lie outside it, $intruders other cells lie in it"
  }
  puts [format "check_floorplan: AXI strip %.2f um high, %d cells at %.1f%% utilization" \
    [um [$strip_box dy]] [llength [$strip_group getInsts]] \
    [expr {100.0 * $strip_area / ([um [$strip_box dx]] * [um [$strip_box dy]])}]]
}

# Check the utilization
set halo_area [expr {2 * (3 * $gap + 2 * $clearance) * $macro_height + 2 * $::env(CHANNEL_KEEPOUT) * $core_width}]
set base [expr {$core_width * $core_height - 8 * $macro_width * $macro_height - $halo_area}]
set utilization [expr {100.0 * $cell_area / $base}]
puts [format "check_floorplan: utilization %.1f%% of %.0f um2 (at most %s%%)" $utilization $base $::env(UTILIZATION_MAX)]
if {$utilization > $::env(UTILIZATION_MAX)} {
  fail [format "utilization %.1f%% is over the %s%% that the frozen outline allows" $utilization $::env(UTILIZATION_MAX)]
}

# Check the pin sides
# Clocks and resets must also lie near the middle of the north edge.
set sides {
  s_axis_sym_* west scan_in* west scan_en west test_mode west
  m_axis_llr_* east scan_out* east
  s_axi_* north status_* north clk north axi_clk north rst_n north axi_rst_n north
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      if {$side ne $want} {
        fail "pin $name is on the $side edge, its interface needs $want"
      }
      if {$name in {clk axi_clk rst_n axi_rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 50 * $dbu} {
        fail "pin $name is not at the middle of the north edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
        fail "pin $name is on [[$box getTechLayer] getName], above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}

# Check the scan chains
# Each chain runs from scan_in[i] to scan_out[i] through the flops' SCD pins
# and any buffers that repair put on the way.
set chain_count 16
set scan_clocks {clk axi_clk}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]
}

# Find the scan data pins and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_buffer $driver] || [regexp {__(inv|clkinv|bufinv)_\d+$} [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
}

# Count the scan flops and scan enables
# Spare flops (spare_<column>_<row>_dffr1 and _dffs1) are counted apart,
# since they belong on no chain and scan_en must not reach them.
set scan_flops [dict create]
set spare_flops [dict create]
set scan_enables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[$master findMTerm SCD] ne "NULL"} {
      dict set spare_flops $name 0
    }
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    dict set scan_flops $name 0
  }
  if {[$master findMTerm SCE] ne "NULL"} {
    incr scan_enables
  }
}

# Check that each spare flop's SCE and SCD are on its own cluster's tie
# The low net must be driven by the LO pin of spare_<column>_<row>_tie1.
set spare_untied 0
dict for {name visits} $spare_flops {
  set inst [$block findInst $name]
  if {![regexp {^(spare_[0-9]+_[0-9]+)_dff[rs][0-9]+$} $name -> cluster]} {
    fail "spare flop $name does not follow the cluster naming"
    incr spare_untied
    continue
  }
  set tie [$block findInst ${cluster}_tie1]
  set low "NULL"
  if {$tie ne "NULL" && [$tie findITerm LO] ne "NULL"} {
    set low [[$tie findITerm LO] getNet]
  }
  foreach pin {SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    if {$low eq "NULL" || $net ne $low} {
      incr spare_untied
      set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
      fail "spare flop $name has $pin on $net_name, not on the LO of ${cluster}_tie1"
    }
  }
}

# Walk each chain from its input
# A reset synchronizer's first stage must not end a chain, since its output
# may be metastable.
set chain_y {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  set sum_y 0.0
  set xs {}
  while {1} {
    set loads [scan_loads $net]
    set from [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]
    if {[llength $loads] == 0} {
      fail "chain $index breaks after $from, $length flops from scan_in\[$index\]"
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $index forks into [llength $loads] scan loads after $from"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set end [$load getName]
      break
    }
    set name [$load getName]
    if {[dict exists $spare_flops $name]} {
      fail "chain $index runs through spare flop $name"
      if {[dict get $spare_flops $name] > 0} {
        break
      }
      dict incr spare_flops $name
    } elseif {[dict get $scan_flops $name] > 0} {
      fail "chain $index reaches $name, which is already on a chain"
      break
    } else {
      dict incr scan_flops $name
    }
    incr length
    dict set clocks [clock_root [$load findITerm CLK]] 1
    set box [$load getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set last $load
    set net [[$load findITerm Q] getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at $end"
  }
  if {$length == 0} {
    fail "chain $index holds no flops"
    continue
  }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni $scan_clocks} {
    fail "chain $index runs on [join [dict keys $clocks] { and }]"
  }
  if {[string match {u_*reset.meta_n*} [$last getName]]} {
    fail "chain $index ends on [$last getName], a reset synchronizer's first stage"
  }

  # Check the order west to east by the mean x of each eighth of the chain
  # Legalization moves single flops after stitching, so single steps may go west.
  set parts 8
  set means {}
  for {set part 0} {$part < $parts} {incr part} {
    set piece [lrange $xs [expr {$part * $length / $parts}] [expr {($part + 1) * $length / $parts - 1}]]
    if {[llength $piece] > 0} {
      lappend means [expr {[tcl::mathop::+ {*}$piece] / [llength $piece]}]
    }
  }
  foreach west [lrange $means 0 end-1] east [lrange $means 1 end] {
    if {$east <= $west} {
      fail [format "chain %d runs west, from a mean x of %.1f um to %.1f um" $index $west $east]
      break
    }
  }
  set mean_y [expr {$sum_y / $length}]
  if {$index > 0 && $mean_y > [lindex $chain_y end]} {
    fail "chain $index lies north of chain [expr {$index - 1}], against the pin order"
  }
  lappend chain_y $mean_y
  puts [format "check_floorplan: chain %2d on %-7s %4d flops, x %.1f to %.1f um, mean y %.1f um" \
    $index [join [dict keys $clocks]] $length [lindex $xs 0] [lindex $xs end] $mean_y]
}

# Check that every scan flop is on a chain
set off_chains 0
dict for {name visits} $scan_flops {
  if {$visits == 0} {
    incr off_chains
    if {$off_chains <= 5} {
      fail "scan flop $name is on no chain"
    }
  }
}
if {$off_chains > 5} {
  fail "$off_chains scan flops are on no chain"
}
puts "check_floorplan: [expr {[dict size $scan_flops] - $off_chains}] of [dict size $scan_flops] scan flops on chains"
set spares_chained [llength [lsearch -all -not -exact [dict values $spare_flops] 0]]
puts "check_floorplan: [dict size $spare_flops] spare flops kept apart, $spares_chained of them on chains,\
  $spare_untied SCE or SCD pins off their tie"

# Check that scan_en reaches every scan enable through buffers
# An unbuffered scan_en would drive thousands of pins from one net.
set enable_fanout_limit 100
set nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set enables 0
set spare_enables 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE" && [string match spare_* [$inst getName]]} {
        incr spare_enables
        if {$spare_enables <= 5} {
          fail "scan_en reaches spare flop [$inst getName]"
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr depth
}
puts "check_floorplan: scan_en reaches $enables of $scan_enables scan enables and $spare_enables spare flops,\
  $depth levels, at most $widest loads a net"
if {$enables != $scan_enables} {
  fail "scan_en reaches $enables of $scan_enables scan enables"
}
if {$spare_enables > 5} {
  fail "scan_en reaches $spare_enables spare flops"
}
if {$widest > $enable_fanout_limit} {
  fail "a scan_en net drives $widest loads, more than $enable_fanout_limit"
}

# Check the routing layers
set top [[$tech findLayer met4] getRoutingLevel]
if {$max_layer > $top} {
  fail "signals may route on $::env(MAX_ROUTING_LAYER), above met4"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
