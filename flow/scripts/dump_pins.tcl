# Pin shapes of one master, one line each: port layer x0 y0 x1 y1 (dbu), after the die size

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(OUT) w]
puts $out "die [$die dx] [$die dy] [$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr shapes
        }
    }
    if {!$shapes} {
        puts $out "nopin [$bterm getName]"
    }
}
close $out
