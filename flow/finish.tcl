# Fill and final database

source [file join [file dirname [info script]] backend_common.tcl]
read_db $::env(RESULTS_DIR)/7_eco4.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Fill the gaps that the decap left
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Give every row position of the core a row
# The keep-outs along the channel edges leave some row positions with no
# row at all, and OpenROAD's check_placement then fails on an index out of
# range. An empty row of one site at the core's west edge stands in for each.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set row_height [$site getHeight]
set taken [lsort -unique -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
set added 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  if {$y ni $taken} {
    set flipped [expr {(($y - [[$first_row getBBox] yMin]) / $row_height) % 2}]
    set orient [expr {$flipped == ([$first_row getOrient] eq "R0") ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_EMPTY_$y $site [$core xMin] $y $orient HORIZONTAL 1 [$site getWidth]
    incr added
  }
}
puts "finish: $added empty rows added where the keep-outs left none"

# Connect every cell to the supplies
connect_supplies
check_power_grid -net VPWR
check_power_grid -net VGND

# Report the cell mix
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind logic
  foreach {pattern name} {*__fill_* fill *__decap_* decap *__tap* tap *__diode_* diode sky130_sram_* macro} {
    if {[string match $pattern $master]} {
      set kind $name
      break
    }
  }
  dict incr counts $kind
}
set report [open $reports/8_finish.rpt w]
dict for {kind count} $counts {
  puts "finish: $count $kind cells"
  puts $report "finish: $count $kind cells"
}
close $report
report_design_area

# Write the database and the DEF
# This is release 1.3's final design, the start of the pin moves.
check_spares finish
write_db $::env(RESULTS_DIR)/8_finish.odb
write_def $::env(RESULTS_DIR)/8_finish.def
