# Clock tree figures
#
# report_clock_trees writes, for the loaded design and each scene given:
# each clock's insertion at its registers (min, mean and max of the rising
# arrival, early and late averaged), its clock buffers, leaf buffers and
# gates, the buffers under the ring table's entry gates, and the worst
# paths between clk and axi_clk with the insertion difference between the
# registers at their two ends. The clock stage and the experiment runs
# read the trees with it.

# Walk a clock's tree from its port through buffers, inverters and gates
proc clock_tree_walk {net counts_name} {
  upvar 1 $counts_name counts
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master]} {
        dict incr counts buffers
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[regexp {dlclkp} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict incr counts gates
          lappend queue [[$inst getFirstOutput] getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} {
        continue
      } else {
        dict incr counts sinks
        set leaf 1
      }
    }
    if {$leaf} {
      dict incr counts leaf_nets
    }
  }
}

# Count each clock's buffers, and those under the table's entry gates
proc clock_tree_counts {} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach clock {clk axi_clk} {
    set counts [dict create buffers 0 gates 0 sinks 0 leaf_nets 0]
    clock_tree_walk [[$block findBTerm $clock] getNet] counts
    dict set result $clock $counts
  }
  set table [dict create buffers 0 gates 0 sinks 0 leaf_nets 0]
  foreach inst [$block getInsts] {
    if {[regexp {^u_ring_table\.g_entry\[[0-9]+\]\.u_gate\.u_cell$} [string map {\\ {}} [$inst getName]]]} {
      dict incr table gates
      clock_tree_walk [[$inst getFirstOutput] getNet] table
    }
  }
  dict set result table $table
  return $result
}

# The timer's -scene option, or none where one corner is loaded (scene "")
proc scene_option {scene} {
  return [expr {$scene eq "" ? {} : [list -scene $scene]}]
}

# Rising clock arrival at a register's clock pin, early and late averaged
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text {
    report_arrival {*}[scene_option $scene] -digits 4 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc report_clock_trees {label file scenes} {
  set report [open $file a]
  set lines {}
  set counts [clock_tree_counts]
  foreach clock {clk axi_clk} {
    set c [dict get $counts $clock]
    lappend lines [format "%s: %s tree, %d buffers, %d leaf nets, %d gates, %d register pins" \
      $label $clock [dict get $c buffers] [dict get $c leaf_nets] [dict get $c gates] [dict get $c sinks]]
  }
  set c [dict get $counts table]
  lappend lines [format "%s: under the %d table entry gates, %d buffers and %d leaf nets for %d register pins" \
    $label [dict get $c gates] [dict get $c buffers] [dict get $c leaf_nets] [dict get $c sinks]]

  foreach scene $scenes {
    set where [expr {$scene eq "" ? "" : "$scene corner, "}]
    # Insertion at each register
    array unset arrival
    foreach clock {clk axi_clk} {
      set times {}
      foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set time [clock_pin_arrival $pin $scene $clock]
        if {$time ne ""} {
          lappend times $time
          set arrival([get_full_name [get_cells -of_objects $pin]]) $time
        }
      }
      if {[llength $times] == 0} {
        error "no arrivals of $clock ($where)"
      }
      lappend lines [format "%s: %s%s insertion %.3f to %.3f ns, mean %.3f ns, over %d clock pins" \
        $label $where $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }

    # Paths between the clocks
    foreach {from to} {clk axi_clk axi_clk clk} {
      foreach check {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
          {*}[scene_option $scene] -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          error "no $check paths from $from to $to ($where)"
        }
        set worst ""
        set spread 0.0
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
          set finish [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
          if {[info exists arrival($start)] && [info exists arrival($finish)]} {
            set spread [expr {max($spread, abs($arrival($start) - $arrival($finish)))}]
          }
        }
        lappend lines [format "%s: %s%s from %s to %s, worst slack %.3f ns over %d endpoints, insertion differs by up to %.3f ns between the ends" \
          $label $where [expr {$check eq "max" ? "setup" : "hold"}] $from $to $worst [llength $ends] $spread]
      }
    }
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Worst setup slack of the ring table's entry select and fetch paths
# The select paths start at the entry flops and end at the fetched copy and
# the AXI read data; the fetch paths start at the fetched copy and end in
# the core on clk.
proc report_table_paths {label file scenes} {
  set report [open $file a]
  set entries [get_cells {u_ring_table.g_entry*}]
  set copies [get_cells {u_ring_table.fetched_*}]
  foreach scene $scenes {
    set where [expr {$scene eq "" ? "" : "$scene corner, "}]
    foreach {name from to} [list select $entries [all_registers] fetch $copies [get_clocks clk]] {
      set ends [find_timing_paths -from $from -to $to -path_delay max {*}[scene_option $scene] -group_path_count 1]
      if {[llength $ends] == 0} {
        error "no $name paths ($where)"
      }
      set end [lindex $ends 0]
      set line [format "%s: %stable %s paths, worst setup slack %.3f ns, to %s" $label $where $name \
        [get_property $end slack] [get_full_name [get_property $end endpoint]]]
      puts $line
      puts $report $line
    }
  }
  close $report
}

# List each clock tree cell with its clock and part of the tree
# The part is "running" for the buffers and inverters that no gate can
# stop, "gate" for the clock gates (their clock input always runs) and
# "gated" for the buffers behind a gate.
proc write_clock_cells {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "instance\tcell\tclock\tpart"
  foreach clock {clk axi_clk} {
    set queue [list [list [[$block findBTerm $clock] getNet] running]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net part
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master]} {
          puts $out "[$inst getName]\t$master\t$clock\t$part"
          lappend queue [list [[$inst getFirstOutput] getNet] $part]
        } elseif {[regexp {dlclkp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          puts $out "[$inst getName]\t$master\t$clock\tgate"
          lappend queue [list [[$inst getFirstOutput] getNet] gated]
        }
      }
    }
  }
  close $out
}
