# Floorplan

# Read the design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Find the banks by master
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_bank([0-9]+)} [$inst getName] -> index]} {
    error "macro [$inst getName] is not a frame buffer bank"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  error "expected 8 frame buffer banks, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set macro_width [microns [$bank_master getWidth]]
set macro_height [microns [$bank_master getHeight]]
puts "floorplan: 8 banks of [$bank_master getName], $macro_width x $macro_height um"

# Measure the cells, each flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [$db findMaster [regsub {__(e?df[a-z]+_[0-9]+)$} [$master getName] {__s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: cell area with scan flops %.0f um2" $cell_area]

# Find the AXI strip's cells and measure them
source [file join [file dirname [info script]] strip_cells.tcl]
set strip_area 0.0
foreach inst $strip_cells {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {__(e?df[a-z]+_[0-9]+)$} [$master getName] {__s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set strip_area [expr {$strip_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: AXI strip cell area with scan flops %.0f um2" $strip_area]

# Take the frozen core outline
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set gap [snap_up $::env(MACRO_GAP) $site_width]
set clearance [snap_up $::env(MACRO_CLEARANCE) $site_width]
set keepout $::env(CHANNEL_KEEPOUT)
set tap_share [expr {$site_width / (2.0 * $::env(TAP_DISTANCE))}]

set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set row_count [expr {round($core_height / $row_height)}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height - $row_count * $row_height) > 1e-6} {
  error "core $core_width x $core_height um is off the site grid"
}
set row_width [expr {4 * [snap_up $macro_width $site_width] + 3 * $gap + 2 * $clearance}]
if {$core_width < $row_width} {
  error [format "core width %.2f um is under the %.2f um that the bank rows need" $core_width $row_width]
}
puts [format "floorplan: rows need %.2f um, core %.2f x %.2f um" $row_width $core_width $core_height]

# Keep each bank row's top edge 0.8 to 1.5 um above a global routing tile
# boundary (15 met2 pitches). Edges 2 to 4 um above one leave a row of
# tiles at the macro edge with little capacity, which overflows.
set tile [expr {15 * [microns [[[$db getTech] findLayer met2] getPitchX]]}]

proc on_tile_edge {top tile} {
  set above [expr {fmod($top, $tile)}]
  return [expr {$above >= 0.8 && $above <= 1.5}]
}

# Choose the die margins
# The core origin must lie on the site grid, which initialize_floorplan
# would otherwise snap to.
set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
while {![on_tile_edge [expr {$margin_y + $macro_height}] $tile]} {
  set margin_y [expr {$margin_y + $row_height}]
  if {$margin_y > 10 * $::env(CORE_MARGIN)} {
    error "no die margin puts the south row's top edge on a tile boundary"
  }
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

# Size the AXI strip for its cells at the fence density
set strip_density $::env(AXI_STRIP_DENSITY)
set strip_needed [expr {$strip_area / (($strip_density - $tap_share) * $core_width)}]

# Put the north row on the row grid, below the lowest strip that is high enough
set south_top [expr {$core_ly + $macro_height}]
set north_y ""
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {$core_ly + $row * $row_height}]
  set strip [expr {$core_uy - $y - $macro_height}]
  if {$y - $keepout < $south_top + $keepout || $strip < $strip_needed} {
    continue
  }
  if {[on_tile_edge [expr {$y + $macro_height}] $tile]} {
    set north_y $y
  }
}
if {$north_y eq ""} {
  error "no position for the north bank row"
}
set north_top [expr {$north_y + $macro_height}]
puts [format "floorplan: AXI strip %.2f um (%.2f um needed), channel %.2f um" \
  [expr {$core_uy - $north_top}] $strip_needed [expr {$north_y - $south_top}]]

# Make the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl
set die_area [expr {($core_ux + $margin_x) * ($core_uy + $margin_y)}]
if {$die_area > $::env(DIE_AREA_MAX)} {
  error [format "die area %.0f um2 is over the outline goal of %s um2" $die_area $::env(DIE_AREA_MAX)]
}

# Place the banks
# North row faces port 0 south, south row faces it north. Mirrored pairs
# turn each pair's side pins to the gap between them.
set orientations {0 MY 1 R0 2 MY 3 R0 4 R180 5 MX 6 R180 7 MX}
# Centre the rows on the site grid, or the row pieces between the halos
# start off the grid and the taps in them fail the placement check.
set side_column [expr {floor(($core_width - $row_width) / 2.0 / $site_width + 1e-9) * $site_width}]
set row_start [expr {$core_lx + $side_column + $clearance}]
set pitch [expr {[snap_up $macro_width $site_width] + $gap}]
dict for {index inst} $banks {
  set x [expr {$row_start + ($index % 4) * $pitch}]
  set y [expr {$index < 4 ? $north_y : $core_ly}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientations $index] -exact
}

# Halos
# Gaps stay open to buffers, so their blockages are soft. Clearances and
# the channel edge keep-outs are hard.
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set hard_halos {}
foreach {first y} [list 0 $north_y 4 $core_ly] {
  set top [expr {$y + $macro_height}]
  for {set index $first} {$index < $first + 3} {incr index} {
    set left [microns [[[dict get $banks $index] getBBox] xMax]]
    set right [microns [[[dict get $banks [expr {$index + 1}]] getBBox] xMin]]
    set gap_blockage [odb::dbBlockage_create $block [dbu $left] [dbu $y] [dbu $right] [dbu $top]]
    $gap_blockage setSoft
  }
  set west [microns [[[dict get $banks $first] getBBox] xMin]]
  set east [microns [[[dict get $banks [expr {$first + 3}]] getBBox] xMax]]
  lappend hard_halos [list [expr {$west - $clearance}] $y $west $top]
  lappend hard_halos [list $east $y [expr {$east + $clearance}] $top]
}
lappend hard_halos [list $core_lx [expr {$north_y - $keepout}] $core_ux $north_y]
lappend hard_halos [list $core_lx $south_top $core_ux [expr {$south_top + $keepout}]]
foreach halo $hard_halos {
  lassign $halo x1 y1 x2 y2
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Clear the gap mouths
# Nets from the gaps turn along the channel edge at each mouth, where the
# channel's own nets already run at capacity, so no cells stand there.
set mouth_depth $::env(GAP_MOUTH_DEPTH)
if {$mouth_depth > 0} {
  foreach {first y_edge direction} [list 0 [expr {$north_y - $keepout}] -1 4 [expr {$south_top + $keepout}] 1] {
    for {set index $first} {$index < $first + 3} {incr index} {
      set left [microns [[[dict get $banks $index] getBBox] xMax]]
      set right [microns [[[dict get $banks [expr {$index + 1}]] getBBox] xMin]]
      set y_far [expr {$y_edge + $direction * $mouth_depth}]
      lappend hard_halos [list $left [expr {min($y_edge, $y_far)}] $right [expr {max($y_edge, $y_far)}]]
      odb::dbBlockage_create $block [dbu $left] [dbu [expr {min($y_edge, $y_far)}]] \
        [dbu $right] [dbu [expr {max($y_edge, $y_far)}]]
    }
  }
}

# Fence the AXI units into the strip
# The fence is exclusive, so that the channel logic stays out of the strip.
set strip_region [odb::dbRegion_create $block axi_strip]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region [dbu $core_lx] [dbu $north_top] [dbu $core_ux] [dbu $core_uy]
set strip_group [odb::dbGroup_create $strip_region axi_strip]
foreach inst $strip_cells {
  $strip_group addInst $inst
}

# Cut rows under the banks and hard halos
# Row pieces under 14 um are dropped, since they get no tap.
set cuts $hard_halos
dict for {index inst} $banks {
  set box [$inst getBBox]
  lappend cuts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set min_piece [dbu $::env(TAP_DISTANCE)]
foreach row [$block getRows] {
  set box [$row getBBox]
  set ry1 [$box yMin]
  set ry2 [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $cuts {
    lassign $cut x1 y1 x2 y2
    if {[dbu $y2] <= $ry1 || [dbu $y1] >= $ry2} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece px1 px2
      if {[dbu $x1] > $px1} {
        lappend kept [list $px1 [expr {min($px2, [dbu $x1])}]]
      }
      if {[dbu $x2] < $px2} {
        lappend kept [list [expr {max($px1, [dbu $x2])}] $px2]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece px1 px2
    set sites [expr {($px2 - $px1) / $step}]
    if {$px2 - $px1 < $min_piece || $sites < 1} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $row_site $px1 $ry1 $orient HORIZONTAL $sites $step
    incr part
  }
}

# Place taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0 -row_min_width $::env(TAP_DISTANCE)

# Place pins
# Ports are taken in the order of the patterns, each bus from bit 0.
proc edge_ports {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set ports {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ports} {
        lappend ports $name
      }
    }
  }
  return $ports
}

proc place_edge_pins {edge start step ports} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach port $ports {
    if {$edge eq "north"} {
      set location [list $position [microns [$die yMax]]]
      set layer $::env(IO_PLACER_V)
    } else {
      set x [expr {$edge eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
      set location [list $x $position]
      set layer $::env(IO_PLACER_H)
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set side_pitch 2.72
set north_pitch 1.84
set clock_pitch 9.2
set channel_middle [expr {($south_top + $north_y) / 2.0}]
set die_middle [expr {($core_ux + $margin_x) / 2.0}]

# Symbols and scan inputs on the west edge, north to south
set ports [edge_ports {s_axis_sym_tvalid s_axis_sym_tuser s_axis_sym_tlast s_axis_sym_tdata*
  test_mode scan_en scan_in*}]
set top [expr {$channel_middle + ([llength $ports] - 1) * $side_pitch / 2.0}]
place_edge_pins west $top -$side_pitch $ports

# LLRs and scan outputs on the east edge, north to south
set ports [edge_ports {m_axis_llr_tvalid m_axis_llr_tlast m_axis_llr_tkeep* m_axis_llr_tuser*
  m_axis_llr_tdata* scan_out*}]
set top [expr {$channel_middle + ([llength $ports] - 1) * $side_pitch / 2.0}]
place_edge_pins east $top -$side_pitch $ports

# Clocks and resets at the centre of the north edge
set ports [edge_ports {clk rst_n axi_clk axi_rst_n}]
place_edge_pins north [expr {$die_middle - 1.5 * $clock_pitch}] $clock_pitch $ports

# AXI write channels west of the clocks
set ports [edge_ports {s_axi_aw* s_axi_w* s_axi_b*}]
set west_end [expr {$die_middle - 3 * $clock_pitch - ([llength $ports] - 1) * $north_pitch}]
place_edge_pins north $west_end $north_pitch $ports

# AXI read channels and status east of the clocks
set ports [edge_ports {s_axi_ar* s_axi_r* status_snr_valid status_snr* status_frame_aborted
  status_header_error status_modcod* status_frame*}]
place_edge_pins north [expr {$die_middle + 3 * $clock_pitch}] $north_pitch $ports

# Check that every port has its pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Report the outline
set taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set master [$inst getMaster]
    set taps [expr {$taps + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set halo_area [expr {2 * (3 * $gap + 2 * $clearance) * $macro_height + 2 * $keepout * $core_width}]
set base [expr {$core_width * $core_height - 8 * $macro_width * $macro_height - $halo_area}]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um at (%.2f %.2f)" \
  [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}] $die_area $core_width $core_height $core_lx $core_ly]
puts [format "floorplan: north row at y %.2f, south row at y %.2f, gaps %.2f um, clearances %.2f um" \
  $north_y $core_ly $gap $clearance]
puts [format "floorplan: utilization %.1f%% (cells %.0f, taps %.0f, base %.0f um2)" \
  [expr {100.0 * ($cell_area + $taps) / $base}] $cell_area $taps $base]
set strip_base [expr {$core_width * ($core_uy - $north_top)}]
puts [format "floorplan: AXI strip utilization %.1f%% (cells %.0f of %.0f um2, before taps)" \
  [expr {100.0 * $strip_area / $strip_base}] $strip_area $strip_base]

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
