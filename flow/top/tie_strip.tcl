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

# the partitions beside a strip: instance, the side it lies on (1 right, -1
# left) and the x of its edge
set reach [expr {round(1.0 * $dbu)}]
proc facing {block strip reach} {
    lassign $strip sx0 sy0 sx1 sy1
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= $sy0 || [$box yMin] >= $sy1} {
            continue
        }
        if {[$box xMin] >= $sx1 && [$box xMin] - $sx1 <= $reach} {
            lappend found [list $inst 1 [$box xMin]]
        } elseif {[$box xMax] <= $sx0 && $sx0 - [$box xMax] <= $reach} {
            lappend found [list $inst -1 [$box xMax]]
        }
    }
    return $found
}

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

# Power: rails in the strip rows, and a pair of M5 straps at the die side of each strip
# The straps are as wide as a V4 cut and are joined through the kit's own
# V2 and V4, because the deck wants every via exactly as wide as the metal
# across it (V2.M3.AUX.2, V4.M5.AUX.2). Wider straps with generated via arrays,
# as in the masters, raised three markers at each rail. These raise one, where
# pdngen widens the M4 landing to its minimum area (V3.M4.AUX.2).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set core [$block getCoreArea]
set die [$block getDieArea]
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

# Supply stubs
# The partitions' M6 stripes end at their core, 0.54 um inside the outline. An
# M6 stub from each strap to a stripe end joins the strip to that partition's
# grid. A stripe end is taken only when no other M6 shape of the partition
# lies within 0.1 um of the stub. The stub runs 50 nm past the strap, so that
# the via's M6 pad does not bend its end (M6.AUX.3).
set strap_layer [$tech findLayer M5]
set stub_layer [$tech findLayer M6]
set stub_via [$tech findVia VIA56]
set overlap [expr {round(0.16 * $dbu)}]
set beyond [expr {round(0.05 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]

# a master box in chip coordinates
proc placed_box {inst box} {
    set bbox [$inst getBBox]
    set master [$inst getMaster]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { }
        MY { lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1 }
        MX { lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1 }
        R180 {
            lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
            lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
        }
        default { utl::error FLW 964 "[$inst getName] is turned ([$inst getOrient])" }
    }
    return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
}

# the strap of a supply net inside a strip
proc strap_of {net strip layer} {
    lassign $strip sx0 sy0 sx1 sy1
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
                continue
            }
            if {[$sbox xMin] >= $sx0 && [$sbox xMax] <= $sx1} {
                return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return ""
}

set swires {}
set stubs {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
    dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set blocked 0
foreach strip $strips {
    set strip_stubs 0
    foreach neighbour [facing $block $strip $reach] {
        lassign $neighbour inst side edge

        # partition metal in the margin along the facing edge
        set near {}
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] ne $stub_layer} {
                continue
            }
            lassign [placed_box $inst $obstruction] ox0 oy0 ox1 oy1
            if {($side > 0 && $ox0 < $edge + $reach) || ($side < 0 && $ox1 > $edge - $reach)} {
                lappend near [list $ox0 $oy0 $ox1 $oy1]
            }
        }

        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                continue
            }
            set strap [strap_of $net $strip $strap_layer]
            if {$strap eq ""} {
                utl::error FLW 965 "the strip at ($strip) has no [$strap_layer getName] strap of [$net getName]"
            }
            lassign $strap tx0 ty0 tx1 ty1
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach pin_box [$mpin getGeometry] {
                    if {[$pin_box getTechLayer] ne $stub_layer} {
                        continue
                    }
                    lassign [placed_box $inst $pin_box] px0 py0 px1 py1
                    if {$py0 < $ty0 || $py1 > $ty1} {
                        continue
                    }
                    set middle [expr {($py0 + $py1) / 2}]
                    set centre [expr {($tx0 + $tx1) / 2}]
                    if {$side > 0} {
                        if {$px0 - $edge > $reach} {
                            continue
                        }
                        set stub [list [expr {$centre - $beyond}] $py0 [expr {$px0 + $overlap}] $py1]
                        set margin [list $edge [expr {$py0 - $clearance}] $px0 [expr {$py1 + $clearance}]]
                    } else {
                        if {$edge - $px1 > $reach} {
                            continue
                        }
                        set stub [list [expr {$px1 - $overlap}] $py0 [expr {$centre + $beyond}] $py1]
                        set margin [list $px1 [expr {$py0 - $clearance}] $edge [expr {$py1 + $clearance}]]
                    }
                    lassign $margin mx0 my0 mx1 my1
                    set clear 1
                    foreach shape $near {
                        lassign $shape ox0 oy0 ox1 oy1
                        if {$ox0 < $mx1 && $ox1 > $mx0 && $oy0 < $my1 && $oy1 > $my0} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} {
                        incr blocked
                        continue
                    }
                    set swire [dict get $swires [$net getName]]
                    odb::dbSBox_create $swire $stub_layer {*}$stub STRIPE
                    odb::dbSBox_create $swire $stub_via $centre $middle STRIPE
                    dict incr stubs [$net getName]
                    incr strip_stubs
                }
            }
        }
    }
    if {!$strip_stubs} {
        utl::error FLW 966 "no partition supply stripe can be reached from the strip at ($strip)"
    }
}
utl::info FLW 967 "supply stubs: [dict get $stubs VDD] VDD, [dict get $stubs VSS] VSS, $blocked stripe ends blocked"

# Partitions that no tie net reaches are left out of the route
# Pin access is worked out once for each master and orientation, on the first
# such instance, which would be a partition far from the strips and outside
# the M5 blockage below. The others are put back before the DEF is written.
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

# M5 blockage along the partition edges that face a strip
# Pin access otherwise drops onto the M4 pins from M5 and leaves M5 pads
# under the minimum area inside the partition. M5 is a routing layer here so
# that the router honours the blockage, and a pin is then reached on M4 from
# the strip.
set blockages {}
foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    foreach neighbour [facing $block $strip $reach] {
        set edge [lindex $neighbour 2]
        lappend blockages [odb::dbObstruction_create $block $strap_layer \
            [expr {$edge - $reach}] $sy0 [expr {$edge + $reach}] $sy1]
    }
}

# Tie wires. A tied pin may sit on M6, since the planner uses both W and E
# pin layers, so M6 routes too.
set_routing_layers -signal M2-M6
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

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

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
puts $handle "supply stubs        [dict get $stubs VDD] VDD, [dict get $stubs VSS] VSS, $blocked stripe ends left for want of clearance"
puts $handle "tie nets routed     [llength $tie_nets]"
puts $handle "router violations   $violations"
puts $handle "runtime             [expr {[clock seconds] - $start}] s"
close $handle
