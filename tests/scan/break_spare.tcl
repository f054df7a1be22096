# Spare flop bad copy

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(BAD_SOURCE)
set block [ord::get_db_block]
set kind $::env(BAD_KIND)

# Take the first spare flop on clk, by name
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_dffr* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set spare ""
foreach name [lsort -dictionary $names] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getName] eq "clk"} {
    set spare [$block findInst $name]
    break
  }
}
if {$spare eq ""} {
  error "break_spare: no spare flop on clk in [file tail $::env(BAD_SOURCE)]"
}
set box [$spare getBBox]
set spare_x [$box xMin]
set spare_y [$box yMin]

# Find the nearest scan flop that feeds the next one's SCD directly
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
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $spare_x) + abs([$box yMin] - $spare_y)}]
  if {$distance < $nearest_distance} {
    set nearest_distance $distance
    set nearest $inst
    set nearest_next $next
  }
}
if {$nearest eq ""} {
  error "break_spare: no stitched scan flop found"
}

if {$kind eq "chain"} {
  # Stitch the spare between the flop and the next one on its chain
  # Its SCE goes onto the flop's enable as well, so that the longer chain
  # still shifts.
  set chain_net [[$nearest findITerm Q] getNet]
  set sce [$spare findITerm SCE]
  $sce disconnect
  $sce connect [[$nearest findITerm SCE] getNet]
  set scd [$spare findITerm SCD]
  $scd disconnect
  $scd connect $chain_net
  set q [$spare findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block [$spare getName]_stitched]
    $q connect $q_net
  }
  $nearest_next disconnect
  $nearest_next connect $q_net
  puts "break_spare: stitched [$spare getName] between [$nearest getName] and [[$nearest_next getInst] getName]"
} elseif {$kind eq "enable"} {
  # Move the spare's SCE onto the nearest scan flop's enable
  set enable_net [[$nearest findITerm SCE] getNet]
  set sce [$spare findITerm SCE]
  $sce disconnect
  $sce connect $enable_net
  puts "break_spare: moved [$spare getName]/SCE onto [$enable_net getName], the SCE of [$nearest getName]"
} else {
  error "break_spare: BAD_KIND is chain or enable, not $kind"
}

write_def $::env(BAD_COPY).def
write_verilog $::env(BAD_COPY).v
