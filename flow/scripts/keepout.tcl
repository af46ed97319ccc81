# Routing keepout along the outline, open only at the pins
#
# A band narrower than the end-of-line width of its layer (50 nm on M6 and M7)
# has line ends at every gap, whose keepout rule then flags each pin. At 50 nm
# the band counts as wide metal instead, so each gap leaves one free track on
# either side of its pin.

# Each gap is the pin widened by the band's spacing and two grid steps.
proc keepout_gaps {pins layer axis lo hi depth} {
    set spacing [expr {[$layer getSpacing $depth 0] + 2}]
    set gaps {}
    foreach pin $pins {
        lassign $pin pin_layer xl yl xh yh
        if {$pin_layer ne [$layer getName]} {
            continue
        }
        if {$axis eq "y"} {
            lappend gaps [list [expr {$yl - $spacing}] [expr {$yh + $spacing}]]
        } else {
            lappend gaps [list [expr {$xl - $spacing}] [expr {$xh + $spacing}]]
        }
    }
    set open {}
    set from $lo
    foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap start end
        if {$start > $from} {
            lappend open [list $from $start]
        }
        set from [expr {max($from, $end)}]
    }
    if {$from < $hi} {
        lappend open [list $from $hi]
    }
    return $open
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set depth [expr {round($::env(BLOCK_KEEPOUT) * [$block getDbUnitsPerMicron])}]

set bands [list \
    W [list $x0 $y0 [expr {$x0 + $depth}] $y1] y \
    E [list [expr {$x1 - $depth}] $y0 $x1 $y1] y \
    S [list $x0 $y0 $x1 [expr {$y0 + $depth}]] x \
    N [list $x0 [expr {$y1 - $depth}] $x1 $y1] x]

set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set count 0
foreach {edge band axis} $bands {
    lassign $band bx0 by0 bx1 by1
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMax] > $bx0 && [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1} {
                    lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
            continue
        }
        if {$axis eq "y"} {
            set stretches [keepout_gaps $pins $layer y $by0 $by1 $depth]
        } else {
            set stretches [keepout_gaps $pins $layer x $bx0 $bx1 $depth]
        }
        foreach stretch $stretches {
            lassign $stretch lo hi
            if {$axis eq "y"} {
                odb::dbObstruction_create $block $layer $bx0 $lo $bx1 $hi
            } else {
                odb::dbObstruction_create $block $layer $lo $by0 $hi $by1
            }
            incr count
        }
    }
}
utl::info FLW 931 "$count keepout obstructions along the outline, [expr {$depth / double([$block getDbUnitsPerMicron])}] um deep"
