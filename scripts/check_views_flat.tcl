# Flat port timing for the view check

set corner $::env(CHECK_CORNER)
puts "check_views: flat $corner run"
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_DIR)/acm_backend.v
link_design acm_backend
read_spef $::env(VIEW_DIR)/acm_backend_$corner.spef

# Read the block's constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Skip the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Time the bounded inputs as clocked inputs
# A set_max_delay that ignores clock latency can't be carried by a Liberty arc, because the model
# folds the clock tree into its checks. Both runs drop such bounds and time those ports against
# the clock of their input delay.
set bounded {}
foreach port [all_inputs] {
  foreach end [find_timing_paths -from $port -path_delay max] {
    if {[$end is_path_delay]} {
      lappend bounded [get_full_name $port]
      break
    }
  }
}
if {[llength $bounded] > 0} {
  unset_path_exceptions -setup -from [get_ports $bounded]
  puts "check_views: timed as clocked inputs: [join $bounded {, }]"
}

# Record each port's worst slack and the absolute time of its budget
# The budgets count from the clock arrival at a register inside the block, which the abstract
# lacks. The chip-level run takes the same absolute times, so only the block's own timing differs.
set path $::env(CHECK_DIR)/flat_$corner.txt
set channel [open $path w]
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $port $direction [expr {$port in $bounded ? "clocked" : "budget"}]]
  foreach check {max min} {
    set ends [find_timing_paths $side [get_ports $port] -path_delay $check -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend row - - - -
      continue
    }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    if {$direction eq "input"} {
      set clock [get_name [get_property $worst startpoint_clock]]
      set budget [sta::time_sta_ui [[[$worst path] start_path] arrival]]
    } else {
      set clock [get_name [$worst target_clk]]
      set margin [sta::time_sta_ui [$worst margin]]
      set latency [sta::time_sta_ui [$worst target_clk_delay]]
      set budget [expr {$check eq "max" ? $margin - $latency : -$margin - $latency}]
    }
    set required [sta::time_sta_ui [$worst data_required_time]]
    lappend row $slack $clock $budget $required
  }
  puts $channel $row
  incr timed
}
close $channel
puts "check_views: wrote $timed ports to $path"
