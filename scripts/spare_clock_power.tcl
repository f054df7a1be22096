# Clock power of the spare flops

read_db $::env(SPARE_POWER_ODB)
set block [ord::get_db_block]

# Read the sign-off run's power of each instance
set power [dict create]
set table [open $::env(SPARE_POWER_TABLE)]
gets $table header
if {[lrange [split $header "\t"] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
  error "spare_clock_power: $::env(SPARE_POWER_TABLE) has the header '$header'"
}
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 5]]} {
    error "spare_clock_power: unread row '$line'"
  }
  dict set power [string map {\\ {}} [lindex $fields 0]] [lindex $fields 5]
}
close $table

proc instance_power {name} {
  set key [string map {\\ {}} $name]
  if {![dict exists $::power $key]} {
    error "spare_clock_power: $key has no power row"
  }
  return [dict get $::power $key]
}

# Sum the flops' own power and their share of the leaves that drive them
# A leaf's share is its power times the spare flops' part of its sinks.
set flops 0
set own 0.0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_*_dff* [$inst getName]]} {
    continue
  }
  incr flops
  set own [expr {$own + [instance_power [$inst getName]]}]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "spare_clock_power: [$inst getName] has no clock"
  }
  dict incr leaves [$net getName]
}
set share 0.0
set whole 0.0
dict for {name spares} $leaves {
  set net [$block findNet $name]
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      incr sinks
    }
  }
  if {$driver eq ""} {
    error "spare_clock_power: clock net $name has no driver"
  }
  set leaf [instance_power $driver]
  set whole [expr {$whole + $leaf}]
  set share [expr {$share + $leaf * $spares / double($sinks)}]
}
puts [format "spare_clock_power: %d spare flops, own power %.3f mW" $flops [expr {$own * 1000}]]
puts [format "spare_clock_power: %d leaf buffers drive them, %.3f mW in all, the spare flops' share by sink count %.3f mW" \
  [dict size $leaves] [expr {$whole * 1000}] [expr {$share * 1000}]]
puts [format "spare_clock_power: spare flops' clock power %.3f mW" [expr {($own + $share) * 1000}]]
