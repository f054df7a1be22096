# Pin order view

read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults 0

# Find the edge of every pin shape
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set edges {}
      if {[$box xMin] == [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] == [$die xMax]} {
        lappend edges east
      }
      if {[$box yMin] == [$die yMin]} {
        lappend edges south
      }
      if {[$box yMax] == [$die yMax]} {
        lappend edges north
      }
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[llength $edges] != 1} {
        puts [format "views: FAIL %s on %s at (%.3f, %.3f) touches %d die edges" $name $layer $x $y [llength $edges]]
        incr faults
        continue
      }
      lappend rows [list $name [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
        [lindex $edges 0] $layer $x $y]
    }
  }
  if {$shapes == 0} {
    puts "views: FAIL port $name has no pin"
    incr faults
  }
}
if {$faults > 0} {
  puts "views: $faults faults in the pin order, no file written"
  exit 1
}

# Number the pins along each edge
# North and south count from the west end, west and east from the south end.
set path $::env(VIEW_DIR)/acm_backend_pins.csv
set channel [open $path.new w]
puts $channel "name,direction,use,edge,layer,x_um,y_um,order"
foreach edge {north east south west} {
  set axis [expr {$edge in {north south} ? 5 : 6}]
  set on_edge [lsearch -all -inline -index 3 $rows $edge]
  set sorted [lsort -real -index $axis [lsort -dictionary -index 0 $on_edge]]
  set order 0
  foreach row $sorted {
    lassign $row name direction use edge_name layer x y
    puts $channel [format "%s,%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $use $edge $layer $x $y [incr order]]
  }
  puts "views: $order pins on the $edge edge"
}
close $channel
file rename -force $path.new $path
puts "views: wrote [llength $rows] pins of [llength [$block getBTerms]] ports"
