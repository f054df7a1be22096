# Clock tree power at tt, estimated at the clock tree stage
#
# Reads a stage's database (CLOCK_POWER_ODB) with the typical library and
# placed-wire estimates, holds the ring table's entry gates closed (the
# workload writes the table once), and prints the power of each clock's
# tree cells by part: running (buffers no gate can stop), gate (the clock
# gates) and gated (buffers behind them). The clocks toggle at their
# periods; every other net takes the timer's default activity. The
# sign-off run's figure, on extracted wires and the simulated workload,
# came out 1.2% below this estimate on the trees of releases 1.0 and 1.1.
source [file join [file dirname [info script]] clock_trees.tcl]
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_POWER_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates [get_pins {u_ring_table.g_entry*.u_gate.u_cell/GATE}]
if {[llength $gates] != 128} {
  error "found [llength $gates] table entry gates, not 128"
}
set_power_activity -pins $gates -activity 0 -duty 0

set cells [file join $::env(REPORTS_DIR) clock_power_cells.tsv]
write_clock_cells $cells
set table [open $cells]
gets $table
set sums [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell clock part
  set power [lindex [sta::instance_power [get_cells [string map {\\ {}} $name]] [sta::cmd_scene]] 3]
  dict set sums "$clock $part" [expr {[dict exists $sums "$clock $part"] ? [dict get $sums "$clock $part"] + $power : $power}]
}
close $table
set total 0.0
foreach clock {clk axi_clk} {
  foreach part {running gate gated} {
    set power [expr {[dict exists $sums "$clock $part"] ? [dict get $sums "$clock $part"] * 1000.0 : 0.0}]
    set total [expr {$total + $power}]
    puts [format "clock power: %s %s %.3f mW" $clock $part $power]
  }
}
puts [format "clock power: %.3f mW in all" $total]
