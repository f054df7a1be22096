# Chip-level check of the timing views

set corner $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)
set tolerance $::env(CHECK_TOLERANCE)
set model $::env(VIEW_DIR)/acm_backend_$corner.lib

# Scale one output's clock-to-output table for the bad run
# The bad copy must fail the check, which shows that the check reads the model's arcs.
if {[info exists ::env(CHECK_BAD_PIN)] && $::env(CHECK_BAD_PIN) ne ""} {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set table ""
  set scaled 0
  set bad_lines {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set inside [expr {$name eq $::env(CHECK_BAD_PIN)}]
    }
    if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group]} {
      set table $group
    }
    if {$inside && $table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?")([-0-9.,e]+)(".*)$} $line -> head numbers tail]} {
      set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value * 1.1}]}] ,]$tail
      incr scaled
    }
    lappend bad_lines $line
  }
  if {$scaled == 0} {
    puts "check_views: FAIL no delay table of $::env(CHECK_BAD_PIN) in $model"
    exit 1
  }
  set model $check_dir/acm_backend_${corner}_bad.lib
  set channel [open $model w]
  puts -nonewline $channel [join $bad_lines \n]
  close $channel
  puts "check_views: bad model $model, $scaled delay rows of $::env(CHECK_BAD_PIN) scaled by 1.1"
}

# Read the chip with the block as an abstract
puts "check_views: chip-level $corner run on [file tail $model]"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VIEW_DIR)/acm_backend.lef
foreach lib $::env(CHECK_CELL_LIBS) {
  read_liberty $lib
}
read_liberty $model
read_verilog $::env(CHECK_TOP)
link_design view_top

# Drive, load and time the ports as the block's constraints do
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Move each budget to the absolute time of the flat run
set flat {}
set channel [open $check_dir/flat_$corner.txt]
while {[gets $channel row] >= 0} {
  lassign $row port direction timing
  dict set flat $port $row
  if {$timing eq "clocked"} {
    unset_path_exceptions -setup -from [get_ports $port]
  }
  foreach check {max min} first {3 7} {
    lassign [lrange $row $first [expr {$first + 3}]] slack clock budget required
    if {$slack eq "-"} {
      continue
    }
    if {$direction eq "input"} {
      set_input_delay -$check $budget -clock $clock [get_ports $port]
    } else {
      set_output_delay -$check $budget -clock $clock [get_ports $port]
    }
  }
}
close $channel

# Match the ports of the flat run, the model, the LEF abstract and the chip
set faults 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names [lmap pin [get_lib_pins -of_objects [get_lib_cells */acm_backend]] {get_name $pin}]
set buses [lsort -unique [lmap bit [lsearch -all -inline $names {*\[*}] {regsub {\[[0-9]+\]$} $bit {}}]]
set sides [dict create \
  "flat netlist" [concat $clock_ports [dict keys $flat]] \
  "Liberty model" [lmap name $names {expr {$name in $buses ? [continue] : $name}}] \
  "LEF abstract" [lmap mterm [[[ord::get_db] findMaster acm_backend] getMTerms] \
    {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}] \
  "chip top" [lmap port [get_ports *] {get_full_name $port}]]
set every [lsort -unique -dictionary [concat {*}[dict values $sides]]]
dict for {side ports} $sides {
  foreach port $every {
    if {$port ni $ports} {
      puts "check_views: FAIL $port is missing from the $side"
      incr faults
    }
  }
}
puts "check_views: [llength $every] ports looked up in the [join [dict keys $sides] {, }]"

# Compare the slack of every port
set largest 0.0
set compared 0
set untimed 0
set lines {}
foreach port [lsort -dictionary [dict keys $flat]] {
  set row [dict get $flat $port]
  lassign $row port direction timing
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set cells [list [expr {$timing eq "clocked" ? "$port (clocked)" : $port}]]
  foreach check {max min} first {3 7} {
    lassign [lrange $row $first [expr {$first + 3}]] flat_slack clock budget flat_required
    set ends [find_timing_paths $side [get_ports $port] -path_delay $check -sort_by_slack]
    if {$flat_slack eq "-" && [llength $ends] == 0} {
      lappend cells - - -
      incr untimed
      continue
    }
    if {$flat_slack eq "-" || [llength $ends] == 0} {
      lappend cells [expr {$flat_slack eq "-" ? "-" : [format %.3f $flat_slack]}] [expr {[llength $ends] ? "timed" : "-"}] MISSING
      incr faults
      continue
    }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    set difference [expr {$slack - $flat_slack}]
    incr compared
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    set mark [expr {abs($difference) > $tolerance ? "OVER" : ""}]
    if {$mark ne ""} {
      incr faults
    }

    # Outputs must see the flat run's required time, or the budgets were not moved right
    if {$direction eq "output"} {
      set required [sta::time_sta_ui [$worst data_required_time]]
      if {abs($required - $flat_required) > 0.001} {
        set mark BUDGET
        incr faults
      }
    }
    lappend cells [format %.3f $flat_slack] [format %.3f $slack] [format "%+.3f %s" $difference $mark]
  }
  lappend lines $cells
}

# Print the table
puts ""
puts [format "%-24s %9s %9s %-13s %9s %9s %-13s" "$corner port" "flat" "abstract" "setup diff" "flat" "abstract" "hold diff"]
foreach cells $lines {
  puts [format "%-24s %9s %9s %-13s %9s %9s %-13s" {*}$cells]
}
puts ""
puts [format "check_views: %s corner, %d slacks compared, %d untimed on both sides, largest difference %+.3f ns, tolerance %.3f ns" \
  $corner $compared $untimed $largest $tolerance]
if {$faults > 0} {
  puts "check_views: FAIL $corner, $faults faults: ports missing, slacks missing or over the tolerance, or budgets moved wrong"
  exit 1
}
puts "check_views: $corner passed"
