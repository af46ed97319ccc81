# Top level of the abutted chip: die-edge tie cells placed, powered and routed

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_OUT)
set start [clock seconds]
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(ABSTRACTS) {
    read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)
read_def -floorplan_initialize $::env(TOP_FLOORPLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] placed_box.tcl]

# partition pins of a net: layer name and box
proc partition_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [[$box getTechLayer] getName] {*}[placed_box $inst $box] $iterm]
            }
        }
    }
    return $pins
}

# Chip ports on their host pins
# The floorplan's top DEF lines the ports up along the host's die edge without
# knowing the planner's pins, so each port pin is redrawn as a copy of its host
# partition's pin where that pin meets the die edge. The port then needs no top
# wire. The host pins are taken off the nets for the route like every other
# partition pin and joined again before the DEF is written.
set die [$block getDieArea]
set port_hosts {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set facing {}
    set hosts {}
    foreach pin [partition_pins $net] {
        lassign $pin layer x0 y0 x1 y1 iterm
        set host "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$host ni $hosts} {
            lappend hosts $host
        }
        if {$x0 == [$die xMin] || $y0 == [$die yMin] || $x1 == [$die xMax] || $y1 == [$die yMax]} {
            dict lappend facing $host [list $layer $x0 $y0 $x1 $y1]
        }
    }
    if {![llength $hosts]} {
        utl::error FLW 975 "chip port [$bterm getName] reaches no partition pin"
    }
    if {![dict size $facing]} {
        utl::error FLW 976 "chip port [$bterm getName]: its host pin [join $hosts {, }] does not face the die"
    }
    if {[dict size $facing] > 1} {
        utl::error FLW 977 "chip port [$bterm getName] has more than one host pin on the die edge: [dict keys $facing]"
    }
    set host [lindex [dict keys $facing] 0]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $facing $host] {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
    lappend port_hosts [list [$bterm getName] {*}[split $host /]]
}
utl::info FLW 978 "[llength $port_hosts] chip ports placed on their host pins"

# Routing netlist
# Nets between partitions join by abutment and must get no top wire, so their
# partition pins are taken off the nets and the router sees only the nets of
# top cells. The chip ports keep their nets, which then hold no instance pin.
set top_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend top_cells $inst
    }
}

# A plan that ties nothing at the die leaves the top only its chip ports
if {![llength $top_cells]} {
    write_def $out/top.def
    write_db $out/top.odb
    set handle [open $out/report.txt w]
    puts $handle "strips              0, no tie cell"
    puts $handle "tie cells           0"
    puts $handle "chip ports          [llength $port_hosts], each on its host pin at the die edge"
    puts $handle "tie nets routed     0"
    puts $handle "runtime             [expr {[clock seconds] - $start}] s"
    close $handle
    exit
}
set tie_nets {}
foreach net [$block getNets] {
    set own 0
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set own 1
        }
    }
    if {$own} {
        lappend tie_nets $net
        continue
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    if {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
if {![llength $tie_nets]} {
    utl::error FLW 960 "$::env(TOP_NETLIST) has no top cell"
}
write_verilog $out/routing.v

# Tie positions from the planner's report, in database units
set targets {}
set report [open $::env(TOP_REPORT)]
foreach line [split [read $report] \n] {
    if {[regexp {^\s*top\s+(\S+)\s+drives\s+(\S+)\s+at\s+(-?\d+)\s+(-?\d+)\s*$} $line -> name pin x y]} {
        dict set targets $name [list $x $y]
    }
}
close $report
foreach inst $top_cells {
    if {![dict exists $targets [$inst getName]]} {
        utl::error FLW 961 "top cell [$inst getName] has no position in $::env(TOP_REPORT)"
    }
}
foreach name [dict keys $targets] {
    if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 962 "$::env(TOP_REPORT) places $name, which $::env(TOP_NETLIST) lacks"
    }
}

# Strips: the rows of the top, grouped by their extent in x
set strips {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set key "[$box xMin] [$box xMax]"
    if {[dict exists $strips $key]} {
        lassign [dict get $strips $key] x0 y0 x1 y1
        dict set strips $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
    } else {
        dict set strips $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set strips [dict values $strips]
utl::info FLW 963 "[llength $strips] strips of [llength [$block getRows]] rows"

# Taps at both ends of every row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

# Tie cells level with their pins, then legalized in the strip rows
foreach inst $top_cells {
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
set moved 0
foreach inst $top_cells {
    lassign [dict get $targets [$inst getName]] x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set moved [expr {max($moved, $distance)}]
}

# Own vias
# The deck wants the metal over a via exactly as wide as the cut across the
# metal's length, which it takes along y for M4 (V3.M4.AUX.2) but along x for
# the horizontal M6 (V5.M6.AUX.2). VIA34_STRAP is the kit's VIA34 with its M4
# as tall as the cut and long enough for the minimum area, where pdngen pads
# the kit's via to a 46 nm square. VIA56_FLUSH is the kit's VIA56 with no M6
# beyond the cut, so that a V5 passes where an M6 wire starts at its edge.
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set kit_via34 [$tech findVia VIA34]
set strap_via [odb::dbVia_create $block VIA34_STRAP]
foreach box [$kit_via34 getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq "V3"} {
        set cut_height [$box getDY]
    }
    if {$layer ne $m4} {
        odb::dbBox_create $strap_via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set half_length [expr {int(ceil([$m4 getArea] * $dbu * $dbu / $cut_height / 2.0))}]
odb::dbBox_create $strap_via $m4 -$half_length [expr {-$cut_height / 2}] $half_length [expr {$cut_height / 2}]

set kit_via56 [$tech findVia VIA56]
set flush_via [odb::dbVia_create $block VIA56_FLUSH]
foreach box [$kit_via56 getBoxes] {
    if {[[$box getTechLayer] getName] eq "V5"} {
        set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach box [$kit_via56 getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m6} {
        odb::dbBox_create $flush_via $m6 {*}$cut
    } else {
        odb::dbBox_create $flush_via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Power: rails in the strip rows, and a pair of M5 straps at the die side of each strip
# The straps are as wide as a V4 cut and are joined to every rail through the
# kit's V2 and V4, because the deck wants every via exactly as wide as the
# metal across it (V2.M3.AUX.2, V4.M5.AUX.2).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set core [$block getCoreArea]
set strap_width 0.024
set strap_spacing 0.072
set strap_inset 0.09
foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x0 - [$die xMin] < [$die xMax] - $x1} {
        set left [expr {$x0 / double($dbu) + $strap_inset}]
    } else {
        set left [expr {$x1 / double($dbu) - $strap_inset - 2 * $strap_width - $strap_spacing}]
    }
    add_pdn_stripe -grid strip -layer M5 -width $strap_width -spacing $strap_spacing -pitch 5.4 \
        -offset [expr {$left + $strap_width / 2 - [$core xMin] / double($dbu)}] -number_of_straps 1 -snap_to_grid
}
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5} -fixed_vias {VIA23 VIA45}
pdngen

# pdngen's V3 and its M4 pad swapped for VIA34_STRAP
set stacks 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getTechVia] eq $kit_via34} {
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $strap_via $x $y STRIPE
                incr stacks
            } elseif {![$sbox isVia] && [$sbox getTechLayer] eq $m4} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
}

# Partitions that no tie net reaches are left out of the route
# Pin access is worked out once for each master and orientation, on the first
# such instance, which would be a partition far from the strips. The others
# are put back before the DEF is written.
set parked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            set used 1
        }
    }
    if {!$used} {
        lappend parked [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# Hops onto M6 pins
# The router runs every wire past its vias, which the deck flags at each V5
# under a horizontal M6. A tie pin on M6 is therefore reached by a hop: the
# router takes the net to an M5 pad on the strip's M5 track nearest the
# partition, and a VIA56_FLUSH and an M6 wire from its cut to the pin's outer
# end are added after routing.
set pad_width [$m5 getWidth]
set pad_half [expr {int(ceil([$m5 getArea] * $dbu * $dbu / $pad_width / 2.0))}]
set clearance [expr {round(0.1 * $dbu)}]
set tracks [[$block findTrackGrid $m5] getGridX]
set hops {}
foreach net $tie_nets {
    foreach pin [partition_pins $net] {
        lassign $pin layer px0 py0 px1 py1 iterm
        if {$layer ne "M6"} {
            continue
        }
        set outline [[$iterm getInst] getBBox]
        if {$px0 != [$outline xMin] && $px1 != [$outline xMax]} {
            utl::error FLW 972 "[$net getName] ends on an M6 pin that is not on a W or E edge"
        }
        set y [expr {($py0 + $py1) / 2}]
        set candidates {}
        foreach x $tracks {
            if {$px0 == [$outline xMin] && $x + $pad_width / 2 + $clearance <= $px0} {
                set candidates [linsert $candidates 0 $x]
            } elseif {$px1 == [$outline xMax] && $x - $pad_width / 2 - $clearance >= $px1} {
                lappend candidates $x
            }
        }
        set found ""
        foreach x $candidates {
            set free 1
            foreach hop $hops {
                lassign $hop hop_x hop_y
                if {$hop_x == $x && abs($hop_y - $y) < 2 * $pad_half + $clearance} {
                    set free 0
                }
            }
            if {$free} {
                set found $x
                break
            }
        }
        if {$found eq ""} {
            utl::error FLW 973 "no M5 track in the strip for the hop of [$net getName]"
        }
        set bterm [odb::dbBTerm_create $net "[$net getName]_hop"]
        $bterm setIoType OUTPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m5 [expr {$found - $pad_width / 2}] [expr {$y - $pad_half}] \
            [expr {$found + $pad_width / 2}] [expr {$y + $pad_half}]
        $bpin setPlacementStatus FIRM
        $iterm disconnect
        lappend hops [list $found $y $net $iterm $bterm [list $px0 $py0 $px1 $py1]]
    }
}

# Blockages over the partitions
# Free space inside an outline, where the abstract has no shape, is otherwise
# open to the router. Each tie pin keeps a hole 0.1 um wider than the pin, for
# the spacing of its wire to the blockage.
set holes {}
foreach net $tie_nets {
    foreach pin [partition_pins $net] {
        lassign $pin layer px0 py0 px1 py1
        dict lappend holes $layer [list [expr {$px0 - $clearance}] [expr {$py0 - $clearance}] \
            [expr {$px1 + $clearance}] [expr {$py1 + $clearance}]]
    }
}

proc cut {pieces hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x0 >= $hx1 || $x1 <= $hx0 || $y0 >= $hy1 || $y1 <= $hy0} {
            lappend result $piece
            continue
        }
        if {$x0 < $hx0} {
            lappend result [list $x0 $y0 $hx0 $y1]
        }
        if {$x1 > $hx1} {
            lappend result [list $hx1 $y0 $x1 $y1]
        }
        set cx0 [expr {max($x0, $hx0)}]
        set cx1 [expr {min($x1, $hx1)}]
        if {$y0 < $hy0} {
            lappend result [list $cx0 $y0 $cx1 $hy0]
        }
        if {$y1 > $hy1} {
            lappend result [list $cx0 $hy1 $cx1 $y1]
        }
    }
    return $result
}

set routing_layers {M2 M3 M4 M5}
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach name $routing_layers {
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {[dict exists $holes $name]} {
            foreach hole [dict get $holes $name] {
                set pieces [cut $pieces $hole]
            }
        }
        foreach piece $pieces {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] {*}$piece]
        }
    }
}

# Tie wires
# The chip ports are made special for the route, since the detailed router
# otherwise drops a via stack from every port pin above M5 to the top routing
# layer and leaves min-area patches on M6 and M7.
foreach entry $port_hosts {
    [[$block findBTerm [lindex $entry 0]] getNet] setSpecial
}
set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set handle [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations} {
    utl::error FLW 970 "the router leaves $violations violations, listed in $out/route_drc.rpt"
}
set unrouted {}
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 968 "[llength $unrouted] tie nets have no wire: [lrange $unrouted 0 4]"
}

# The hops: M5 pad, V5 and an M6 wire from the cut to the pin
# The wire stops at the outline and meets the pin end to end. The partition's
# own wire and V5 under the pin are not seen here, and a top wire over the pin
# would reach such a V5, which the boundary judge then counts as the top's.
foreach hop $hops {
    lassign $hop x y net iterm bterm pin
    lassign $pin px0 py0 px1 py1
    odb::dbBTerm_destroy $bterm
    $iterm connect $net
    lassign $cut cx0 cy0 cx1 cy1
    if {$x < $px0} {
        set stub [list $cx0 [expr {$py0 - $y}] [expr {$px0 - $x}] [expr {$py1 - $y}]]
    } else {
        set stub [list [expr {$px1 - $x}] [expr {$py0 - $y}] $cx1 [expr {$py1 - $y}]]
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $m5 ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {-$pad_width / 2}] -$pad_half [expr {$pad_width / 2}] $pad_half
    $encoder newPath $m5 ROUTED
    $encoder addPoint $x $y
    $encoder addVia $flush_via
    $encoder newPath $m6 ROUTED
    $encoder addPoint $x $y
    $encoder addRect {*}$stub
    $encoder end
}

# M6 landings for the top grid
# The partitions' M6 stripes end 0.54 um inside their outlines, where no top
# shape may go, so the strips are not joined to them. Each strap instead gets
# an M6 stub level with every M6 stripe of the partition beside the strip,
# from a V5 flush with the stub's end to 0.1 um short of the outline, where
# the top grid can land. A stub that would come within 0.1 um of a hop is
# left out.
set reach [expr {round(1.0 * $dbu)}]
set landings {VDD 0 VSS 0}
set crowded 0
foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [$box yMax] <= $sy0 || [$box yMin] >= $sy1} {
            continue
        }
        if {[$box xMin] >= $sx1 && [$box xMin] - $sx1 <= $reach} {
            set edge [$box xMin]
        } elseif {[$box xMax] <= $sx0 && $sx0 - [$box xMax] <= $reach} {
            set edge [$box xMax]
        } else {
            continue
        }
        foreach net [list [$block findNet VDD] [$block findNet VSS]] {
            set strap ""
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia] && [$sbox getTechLayer] eq $m5 && [$sbox xMin] >= $sx0 && [$sbox xMax] <= $sx1} {
                        set strap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
            if {$strap eq ""} {
                utl::error FLW 965 "the strip at ($strip) has no M5 strap of [$net getName]"
            }
            lassign $strap tx0 ty0 tx1 ty1
            set x [expr {($tx0 + $tx1) / 2}]
            lassign $cut cx0 cy0 cx1 cy1
            set swire [odb::dbSWire_create $net ROUTED]
            foreach pin [partition_pins $net] {
                lassign $pin layer px0 py0 px1 py1 iterm
                if {[$iterm getInst] ne $inst || $layer ne "M6" || $py0 < $ty0 || $py1 > $ty1 ||
                    ($edge == [$box xMin] && $px0 - $edge > $reach) || ($edge == [$box xMax] && $edge - $px1 > $reach)} {
                    continue
                }
                if {$edge == [$box xMin]} {
                    set stub [list [expr {$x + $cx0}] $py0 [expr {$edge - $clearance}] $py1]
                } else {
                    set stub [list [expr {$edge + $clearance}] $py0 [expr {$x + $cx1}] $py1]
                }
                lassign $stub lx0 ly0 lx1 ly1
                set clear 1
                foreach hop $hops {
                    lassign [lindex $hop 5] hx0 hy0 hx1 hy1
                    set hop_x [lindex $hop 0]
                    if {$ly0 < $hy1 + $clearance && $ly1 > $hy0 - $clearance &&
                        $lx0 < max($hx1, $hop_x) + $clearance && $lx1 > min($hx0, $hop_x) - $clearance} {
                        set clear 0
                    }
                }
                if {!$clear} {
                    incr crowded
                    continue
                }
                set y [expr {($py0 + $py1) / 2}]
                odb::dbSBox_create $swire $flush_via $x $y STRIPE
                odb::dbSBox_create $swire $m6 {*}$stub STRIPE
                dict incr landings [$net getName]
            }
        }
    }
}

foreach obstruction $blockages {
    odb::dbObstruction_destroy $obstruction
}
foreach entry $parked {
    lassign $entry name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
foreach entry $port_hosts {
    lassign $entry port inst_name pin_name
    set net [[$block findBTerm $port] getNet]
    $net clearSpecial
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Top shapes inside the partitions
# Nothing of the top may lie inside an outline except wire or a port pin on a
# pin of its own net. Wires are read back with the decoder, whose RECT patches carry their
# offsets only in the wire's data.
proc wire_boxes {wire} {
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        if {$op == $odb::dbWireDecoder_PATH} {
            set point {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set next [list {*}[$decoder getPoint] $half]
            } else {
                set next [$decoder getPoint_ext]
            }
            if {[llength $point]} {
                lassign $point x0 y0 ext0
                lassign $next x1 y1 ext1
                if {$x0 + $y0 > $x1 + $y1} {
                    lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
                }
                if {$y0 == $y1} {
                    lappend boxes [list [$layer getName] [expr {$x0 - $ext0}] [expr {$y0 - $half}] \
                        [expr {$x1 + $ext1}] [expr {$y1 + $half}]]
                } else {
                    lappend boxes [list [$layer getName] [expr {$x0 - $half}] [expr {$y0 - $ext0}] \
                        [expr {$x1 + $half}] [expr {$y1 + $ext1}]]
                }
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $point x y
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            set point [list $x $y $half]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign $point x y
            lassign [lindex $rects 0] dx0 dy0 dx1 dy1
            set rects [lrange $rects 1 end]
            lappend boxes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                [expr {$x + $dx1}] [expr {$y + $dy1}]]
        } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
            utl::error FLW 974 "[[$wire getNet] getName]: wire opcode $op cannot be checked"
        }
    }
    return $boxes
}

set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set shapes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend shapes [list "cell [$inst getName]" - [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }
}
foreach net [$block getNets] {
    set pins [partition_pins $net]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [expr {[$sbox isVia] ? "-" : [[$sbox getTechLayer] getName]}]
            lappend shapes [list [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $pins]
        }
    }
    if {[$net getWire] ne "NULL"} {
        foreach box [wire_boxes [$net getWire]] {
            lappend shapes [list [$net getName] {*}$box $pins]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$net getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins]
            }
        }
    }
}
set intruders {}
foreach shape $shapes {
    lassign $shape owner layer x0 y0 x1 y1 pins
    foreach outline $outlines {
        lassign $outline name ox0 oy0 ox1 oy1
        set ix0 [expr {max($x0, $ox0)}]
        set iy0 [expr {max($y0, $oy0)}]
        set ix1 [expr {min($x1, $ox1)}]
        set iy1 [expr {min($y1, $oy1)}]
        if {$ix0 >= $ix1 || $iy0 >= $iy1} {
            continue
        }
        set landed 0
        foreach pin $pins {
            lassign $pin pin_layer px0 py0 px1 py1
            if {$pin_layer eq $layer && $ix0 >= $px0 && $iy0 >= $py0 && $ix1 <= $px1 && $iy1 <= $py1} {
                set landed 1
            }
        }
        if {!$landed} {
            lappend intruders "$owner $layer ($ix0 $iy0 $ix1 $iy1) in $name"
        }
    }
}
if {[llength $intruders]} {
    utl::error FLW 971 "[llength $intruders] top shapes lie inside a partition off their pins: [lrange $intruders 0 4]"
}

write_def $out/top.def
write_db $out/top.odb

# Figures
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getType]
}
set handle [open $out/report.txt w]
puts $handle "strips              [llength $strips], [llength [$block getRows]] rows"
puts $handle "tie cells           [llength $top_cells], largest move from the planned place [format %.3f [expr {double($moved) / $dbu}]] um"
puts $handle "tap and fill cells  [dict get $counts CORE_WELLTAP] taps, [dict get $counts CORE_SPACER] fillers"
puts $handle "rail-to-strap stacks $stacks"
puts $handle "M6 landings         [dict get $landings VDD] VDD, [dict get $landings VSS] VSS, $crowded left out beside a hop"
puts $handle "chip ports          [llength $port_hosts], each on its host pin at the die edge"
puts $handle "tie nets routed     [llength $tie_nets], [llength $hops] of them by a hop onto an M6 pin"
puts $handle "router violations   $violations"
puts $handle "top shapes checked  [llength $shapes], inside a partition off their pins 0"
puts $handle "runtime             [expr {[clock seconds] - $start}] s"
close $handle
