# Spare field with planted faults

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Lift dont_touch from a cell and its nets, so that they can be changed
proc unlock {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc planted {message} {
  puts "break_field: planted $message"
}

# Sort the clusters into the strip and the rest
set strip_floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_floor [expr {max($strip_floor, [[$inst getBBox] yMax])}]
  }
}
set strip {}
set others {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_tie1$} [$inst getName] -> cluster]} {
    if {[[$inst getBBox] yMin] >= $strip_floor} {
      lappend strip $cluster
    } else {
      lappend others $cluster
    }
  }
}
set strip [lsort -dictionary $strip]
set others [lsort -dictionary $others]
if {[llength $strip] < 1 || [llength $others] < 8} {
  error "break_field: the field has [llength $strip] clusters in the strip and [llength $others] elsewhere"
}

# Remove a member
set inst [$block findInst [lindex $others 0]_inv2]
unlock $inst
odb::dbInst_destroy $inst
planted "[lindex $others 0]_inv2 removed"

# Give a member the wrong cell
set inst [$block findInst [lindex $others 1]_nand1]
unlock $inst
$inst swapMaster [$db findMaster sky130_fd_sc_hd__nand2_1]
$inst setDoNotTouch 1
planted "[lindex $others 1]_nand1 made a nand2_1"

# Tie an input high
set cluster [lindex $others 2]
set inst [$block findInst ${cluster}_xor1]
unlock $inst
move $inst B [[[$block findInst ${cluster}_tie1] findITerm HI] getNet]
$inst setDoNotTouch 1
planted "${cluster}_xor1/B on ${cluster}_high"

# Load an output
set cluster [lindex $others 3]
set driver [$block findInst ${cluster}_buf1]
set load [$block findInst ${cluster}_inv1]
unlock $driver
unlock $load
set net [[$driver findITerm X] getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block ${cluster}_buf1_loaded]
  [$driver findITerm X] connect $net
}
move $load A $net
$driver setDoNotTouch 1
$load setDoNotTouch 1
planted "${cluster}_buf1/X loaded by ${cluster}_inv1/A"

# Clear dont_touch on a gate
set inst [$block findInst [lindex $others 4]_mux1]
$inst setDoNotTouch 0
planted "[lindex $others 4]_mux1 without dont_touch"

# Clock a flop below a clock gate
set gated ""
foreach candidate [$block getInsts] {
  if {[regexp {__sdlclkp_} [[$candidate getMaster] getName]] && [[$candidate findITerm GCLK] getNet] ne "NULL"} {
    set gated [[$candidate findITerm GCLK] getNet]
    break
  }
}
set inst [$block findInst [lindex $others 5]_dffr1]
unlock $inst
move $inst CLK $gated
planted "[lindex $others 5]_dffr1/CLK on gated net [$gated getName]"

# Clock a strip flop from clk
set inst [$block findInst [lindex $strip 0]_dffs1]
unlock $inst
move $inst CLK [[$block findBTerm clk] getNet]
planted "[lindex $strip 0]_dffs1/CLK on clk"

# Stitch a flop into a chain
set cluster [lindex $others 6]
set spare [$block findInst ${cluster}_dffr1]
set box [$spare getBBox]
set nearest ""
set nearest_distance Inf
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set other [$inst getBBox]
      set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $inst
        set next $iterm
      }
    }
  }
}
unlock $spare
set q_net [[$spare findITerm Q] getNet]
if {$q_net eq "NULL"} {
  set q_net [odb::dbNet_create $block ${cluster}_dffr1_stitched]
  [$spare findITerm Q] connect $q_net
}
move $spare SCD [[$nearest findITerm Q] getNet]
move $spare SCE [[$nearest findITerm SCE] getNet]
$next disconnect
$next connect $q_net
planted "${cluster}_dffr1 stitched between [$nearest getName] and [[$next getInst] getName]"

# Borrow another cluster's tie and add cells that no cluster holds
set cluster [lindex $others 7]
set inst [$block findInst ${cluster}_nor1]
unlock $inst
move $inst A [[[$block findInst [lindex $others 6]_tie1] findITerm LO] getNet]
$inst setDoNotTouch 1
planted "${cluster}_nor1/A on the tie of [lindex $others 6]"
odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] ${cluster}_inv3
planted "${cluster}_inv3 added, unplaced"
odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] spare_inv
planted "spare_inv added, unplaced"

write_db $::env(BAD_COPY)
