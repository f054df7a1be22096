# Clock tree and bank read path report of one corner

# Read the final design at this corner alone
set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES) -allow_connection_faults
write_spef $::env(RESULTS_DIR)/corner_$corner.spef
read_spef $::env(RESULTS_DIR)/corner_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/corner_$corner.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Measure each clock's arrival at its registers and banks
# The arrival is the mean of the early and late rising arrivals at each
# clock pin of a flop or a bank.
foreach clock {clk axi_clk} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    with_output_to_variable text {
      report_arrival -digits 4 $pin
    }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    error "no arrivals of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "clocks: %s corner, %s reaches %d clock pins from %.3f to %.3f ns, mean %.3f ns" \
    $corner $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Count the tree's cells on each clock
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr buffers $master
    }
  }
}
set total 0
dict for {master count} $buffers {
  say "clocks: $count $master on clock nets"
  incr total $count
}
say "clocks: $total buffers and inverters on clock nets"

# Tree figures, the paths between the clocks and the table's paths
source [file join [file dirname [info script]] clock_trees.tcl]
close $report
report_clock_trees "clocks: $corner corner" $::env(REPORTS_DIR)/corner_$corner.rpt {""}
report_table_paths "clocks: $corner corner" $::env(REPORTS_DIR)/corner_$corner.rpt {""}
write_clock_cells $::env(REPORTS_DIR)/clock_cells_$corner.tsv
set report [open $::env(REPORTS_DIR)/corner_$corner.rpt a]

# Report skew, slack and the clock network's power
say [format "clocks: %s corner, setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
with_output_to_variable text {
  report_clock_skew -digits 3
  report_clock_skew -hold -digits 3
  report_power -digits 3
}
puts $report $text
if {[regexp -line {^Clock\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)} $text -> internal switching leakage power]} {
  say [format "clocks: %s corner, clock network power %.2f mW" $corner [expr {$power * 1000.0}]]
} else {
  error "report_power gave no clock network line"
}

# Report each bank's read path
# The distance is from each read flop to its own dout0 pin. The scale is the
# factor on the bank's own clock-to-data delay at which the worst read path
# of the bank would reach zero slack: above it for setup, below it for hold.
set dbu [$block getDbUnitsPerMicron]
for {set bank 0} {$bank < 8} {incr bank} {
  set macro_name u_frame_buffer.u_bank$bank.u_macro
  set macro [$block findInst $macro_name]
  set farthest 0.0
  for {set bit 0} {$bit < 24} {incr bit} {
    set pin_box [[$macro findITerm "dout0\[$bit\]"] getBBox]
    set flop [$block findInst "u_frame_buffer.g_read\\\[$bank\\\].word\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      error "no read flop for bit $bit of bank $bank"
    }
    set flop_box [$flop getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$flop_box xMin] + [$flop_box xMax]) / 2.0) +
                         abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$flop_box yMin] + [$flop_box yMax]) / 2.0)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
  }
  set line [format "read: %s corner, bank %d, farthest read flop %.1f um from its pin" $corner $bank $farthest]
  foreach {check sign} {max 1 min -1} {
    set ends [find_timing_paths -through [get_pins $macro_name/dout0*] -path_delay $check]
    if {[llength $ends] == 0} {
      error "no $check read path from bank $bank"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    # The bank launches its read data on the falling edge at clk0.
    with_output_to_variable text {
      report_arrival -digits 4 [get_pins $macro_name/clk0]
    }
    if {![regexp {\(clk v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no falling clk arrival at bank $bank"
    }
    set clock_arrival [expr {$check eq "max" ? $late : $early}]
    set data_arrival ""
    foreach point [get_property $end points] {
      if {[string match "$macro_name/dout0*" [get_full_name [get_property $point pin]]]} {
        set data_arrival [get_property $point arrival]
      }
    }
    if {$data_arrival eq ""} {
      error "the $check read path of bank $bank does not start at dout0"
    }
    set own [expr {$data_arrival - $clock_arrival}]
    set scale [expr {1.0 + $sign * $slack / $own}]
    if {$check eq "max"} {
      append line [format ", setup slack %.3f ns with %.3f ns in the bank, fails at %.2f times" $slack $own $scale]
    } elseif {$scale > 0} {
      append line [format ", hold slack %.3f ns with %.3f ns in the bank, fails at %.2f times" $slack $own $scale]
    } else {
      append line [format ", hold slack %.3f ns with %.3f ns in the bank, met at any scale" $slack $own]
    }
  }
  say $line
}
close $report
