# Compares the pin shapes of two pins DEFs: SAME_PINS="CONFIG A.def B.def" openroad -exit same_pins.tcl

lappend auto_path [file join [file dirname [file dirname [file normalize [info script]]]] src kft]
package require kft
lassign $::env(SAME_PINS) config first second

proc pin_shapes {lefs file} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set block [[odb::read_def [$db getTech] $file] getBlock]
  set die [$block getDieArea]
  set shapes [dict create die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::dbDatabase_destroy $db
  return $shapes
}

set lefs [dict get [kft::read_config $config] lef]
set a [pin_shapes $lefs $first]
set b [pin_shapes $lefs $second]
set differences 0
foreach name [lsort -unique [concat [dict keys $a] [dict keys $b]]] {
  set left [expr {[dict exists $a $name] ? [lsort [dict get $a $name]] : "missing"}]
  set right [expr {[dict exists $b $name] ? [lsort [dict get $b $name]] : "missing"}]
  if {$left ne $right} {
    puts "differs: $name: $left / $right"
    incr differences
  }
}
puts "[dict size $a] and [dict size $b] pins compared, $differences differ"
exit [expr {$differences == 0 && [dict size $a] > 1 ? 0 : 1}]
