# Global route

read_db $::env(RESULTS_DIR)/4_place.odb
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS_DIR)

# Derate the lower layers
# met1 loses most to cell pins and rails, met2 to the rail vias.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the clock source nets out of the route
# Before the clock tree, clk and axi_clk are single flat nets from the north
# pins to every sink, and their route would cross the middle gap unlike the
# tree that replaces them. The router skips special nets, so these are marked
# special for the route and cleared again after it.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
foreach net $clock_nets {
  $net setSpecial
  puts "grt: [$net getName] left to the clock tree ([llength [$net getITerms]] pins)"
}

# Route
# Congestion is accepted here so that the report and map show where it is.
# The gap check below fails the stage instead.
puts "grt: global route"
global_route -congestion_report_file $reports/5_grt_congestion.rpt -allow_congestion -verbose

foreach net $clock_nets {
  $net clearSpecial
}

# Find the gaps between the banks of each row
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set gaps {}
dict for {y_min banks} $rows {
  set banks [lsort -integer -index 0 $banks]
  for {set index 1} {$index < [llength $banks]} {incr index} {
    lassign [lindex $banks [expr {$index - 1}]] - left_edge y_max
    lassign [lindex $banks $index] right_edge
    lappend gaps [list [expr {double($left_edge) / $dbu}] [expr {double($y_min) / $dbu}] \
      [expr {double($right_edge) / $dbu}] [expr {double($y_max) / $dbu}]]
  }
}
if {[llength $gaps] != 6} {
  error "expected 6 gaps between the banks, found [llength $gaps]"
}

# Count congested tiles, and those in the gaps and their mouths
# A tile counts for a gap when its centre lies in the gap or in the tile row
# just beyond either end, where the gap's nets turn into the strip or channel.
set overflow 0
set gap_tiles 0
set gap_tracks 0
set tracks 0
if {![file exists $reports/5_grt_congestion.rpt]} {
  error "global route wrote no congestion report"
}
set report [open $reports/5_grt_congestion.rpt]
set text [read $report]
close $report
set pattern {capacity:(\d+) usage:(\d+) congestion:-?\d+\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
set tiles [regexp -all -inline $pattern $text]
set overflow [llength [regexp -all -inline {violation type} $text]]
if {[llength $tiles] != 7 * $overflow} {
  error "could not read every entry of the congestion report"
}
foreach {- capacity usage x1 y1 x2 y2} $tiles {
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set reach [expr {$y2 - $y1}]
  incr tracks [expr {max(0, $usage - $capacity)}]
  foreach gap $gaps {
    lassign $gap gx1 gy1 gx2 gy2
    if {$x > $gx1 && $x < $gx2 && $y > $gy1 - $reach && $y < $gy2 + $reach} {
      incr gap_tiles
      incr gap_tracks [expr {max(0, $usage - $capacity)}]
      break
    }
  }
}
puts "grt: $overflow congested tiles ($tracks tracks over), $gap_tiles of them in the gaps ($gap_tracks tracks over)"

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_grt.rpt
report_worst_slack -min >> $reports/5_grt.rpt
report_tns >> $reports/5_grt.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  >> $reports/5_grt.rpt
report_wire_length -net * -global_route -summary >> $reports/5_grt.rpt
puts "grt: worst slack [format %.3f [worst_slack -max]] ns,\
  total negative slack [format %.3f [total_negative_slack -max]] ns"

write_guides $::env(RESULTS_DIR)/5_grt.guide
write_db $::env(RESULTS_DIR)/5_grt.odb
write_def $::env(RESULTS_DIR)/5_grt.def

# Fail on overflow in the gaps
# The gaps are the only way between the strip and the channel, so no overflow
# is allowed there. Elsewhere the estimate is kept as a figure, since the
# detailed router has closed the channel's remaining overflow without a
# marker.
if {$gap_tiles > 0} {
  error "global route left $gap_tiles congested tiles in the gaps, see $reports/5_grt_congestion.rpt"
}
