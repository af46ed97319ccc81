# Top power grid on M8 and M9, fed by bumps and joined to each partition's M6 straps
# and to the tie strips' M6 landings

set platform $::env(PLATFORM_DIR)
set out $::env(POWER_OUT)

read_db $::env(TOP_DB)

# Masters with every shape, in a database of their own
# The top holds the partitions as the tie strips' abstracts, whose interior is
# one cover a layer. The stacks must see the masters' own M7 wires, so these
# are taken from full abstracts of the same masters.
set full [odb::dbDatabase_create]
odb::read_lef $full $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(ABSTRACTS) {
    odb::read_lef $full $lef
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
foreach name {M6 M7 M8 M9 V6 V7 V8} {
    set layer($name) [$tech findLayer $name]
}

# Grid sizes
set m8_width [dbu 1.6]
set m8_spacing [dbu 1.0]
set m9_width [dbu 1.6]
set m9_spacing [dbu 1.0]
set m9_pitch [dbu 10.8]
set bump_size [dbu 20.0]
set bump_columns 6
set bump_rows 3
set stack_step [dbu 1.728]
set stack_clearance [dbu 0.1]
set m7_pitch [dbu 0.064]
set m7_offset [dbu 0.016]
set stack_cut [dbu 0.032]
set stack_cut_pitch [dbu 0.08]
set stack_rows 3
set stack_tracks 3
set stack_enclosure [dbu 0.011]
set hole_margin [dbu 0.2]
set min_m8_height [dbu 0.6]
set v8_cut [dbu 0.04]
set v8_pitch [dbu 0.114]
set v8_enclosure [dbu 0.02]

# Supply nets, joined to the partitions' VDD and VSS pins
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    set swire($name) [odb::dbSWire_create $net ROUTED]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source [file join [file dirname [info script]]/../top placed_box.tcl]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Partition straps and M7 shapes
# straps: instance, net and box of every M6 supply pin of a partition
set straps {}
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend partitions $inst
    set m7_shapes($inst) {}
    set master [$full findMaster [[$inst getMaster] getName]]
    if {$master eq "NULL"} {
        utl::error FLW 991 "no full abstract of [[$inst getMaster] getName] in $::env(ABSTRACTS)"
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend m7_shapes($inst) [placed_box $inst $box]
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer(M6) && $net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
                    lappend straps [list $inst [$net getName] [placed_box $inst $box]]
                }
            }
        }
    }
}
foreach inst $partitions {
    set count 0
    foreach strap $straps {
        if {[lindex $strap 0] eq $inst} {
            incr count
        }
    }
    if {$count < 2} {
        utl::error FLW 982 "[$inst getName] has no M6 supply straps"
    }
}

# M8 straps
# The deck wants 1.0 um between long M8 edges (M8.S.8), and the M6 straps of a
# pair stand 0.096 um apart. Each M8 strap therefore starts 0.5 um from the
# middle of its pair's gap and grows 1.6 um away from the partner, and its
# stacks reach it on M7. It ends 0.5 um short of an outline that another
# partition shares, and is left out when less than 0.6 um remains. Straps at the
# same height in abutting partitions are joined across the boundary.
# m8: net, box, and the y span of the M6 strap it serves
set die [$block getDieArea]
set m8 {}
set short_m8 0
foreach strap $straps {
    lassign $strap inst net box
    lassign $box x0 y0 x1 y1
    set gap ""
    foreach other $straps {
        lassign $other other_inst other_net other_box
        if {$other_inst ne $inst || $other_net eq $net} {
            continue
        }
        lassign $other_box ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 && $oy0 - $y1 < [dbu 0.2]} {
            set gap [expr {($y1 + $oy0) / 2}]
            set side below
        } elseif {$y0 >= $oy1 && $y0 - $oy1 < [dbu 0.2]} {
            set gap [expr {($oy1 + $y0) / 2}]
            set side above
        }
    }
    if {$gap eq ""} {
        utl::error FLW 995 "the $net strap of [$inst getName] at ($box) has no partner"
    }
    set outline [$inst getBBox]
    set low [$outline yMin]
    if {$low > [$die yMin]} {
        incr low [expr {$m8_spacing / 2}]
    }
    set high [$outline yMax]
    if {$high < [$die yMax]} {
        incr high [expr {-$m8_spacing / 2}]
    }
    if {$side eq "below"} {
        set top [expr {min($high, $gap - $m8_spacing / 2)}]
        set bottom [expr {max($low, $gap - $m8_spacing / 2 - $m8_width)}]
    } else {
        set bottom [expr {max($low, $gap + $m8_spacing / 2)}]
        set top [expr {min($high, $gap + $m8_spacing / 2 + $m8_width)}]
    }
    if {$top - $bottom < $min_m8_height} {
        incr short_m8
        continue
    }
    lappend m8 [list $net $x0 $bottom $x1 $top $y0 $y1]
}
set m8 [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 4 [lsort -integer -index 1 $m8]]]]
set joined {}
foreach strap $m8 {
    lassign $strap net x0 y0 x1 y1
    if {[llength $joined]} {
        lassign [lindex $joined end] last_net last_x0 last_y0 last_x1 last_y1
        if {$net eq $last_net && $y0 == $last_y0 && $y1 == $last_y1 && $x0 - $last_x1 <= [dbu 1.2]} {
            lset joined end 3 $x1
            continue
        }
    }
    lappend joined $strap
}
set m8 $joined

# index of the M8 strap that serves an M6 shape of a net and spans it along x
# but for reach at either end, or -1
proc find_m8 {net x0 y0 x1 y1 {reach 0}} {
    for {set i 0} {$i < [llength $::m8]} {incr i} {
        lassign [lindex $::m8 $i] strap_net mx0 my0 mx1 my1 sy0 sy1
        if {$strap_net eq $net && $sy0 <= $y0 && $sy1 >= $y1 && $mx0 - $x0 <= $reach && $x1 - $mx1 <= $reach} {
            return $i
        }
    }
    return -1
}

# Strip landings
# The tie strips' M6 stubs stop 0.1 um short of the lanes beside them, level
# with the lanes' straps. Each gets one stack on the M7 tracks nearest the lane
# that keep its cuts on the stub, VSS 14 tracks further out, and the lane's M8
# strap of its net is carried over it.
# landings: lane, net, left finger, stub
set landings {}
set margin [expr {$stack_cut / 2 + $stack_cut}]
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach sbox [$wire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $layer(M6)} {
                continue
            }
            set stub [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            lassign $stub x0 y0 x1 y1
            set beside ""
            foreach inst $partitions {
                set box [$inst getBBox]
                if {[overlaps $stub [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    utl::error FLW 992 "the $name M6 shape at ($stub) lies inside [$inst getName]"
                }
                if {[$box yMin] > $y0 || [$box yMax] < $y1} {
                    continue
                }
                set outward [expr {($name eq "VDD" ? 0 : 14) * $m7_pitch}]
                if {[$box xMin] >= $x1 && [$box xMin] - $x1 <= [dbu 1.0]} {
                    set beside $inst
                    set near [expr {(($x1 - $margin - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}]
                    set x [expr {$near - $outward - $stack_tracks * $m7_pitch}]
                } elseif {[$box xMax] <= $x0 && $x0 - [$box xMax] <= [dbu 1.0]} {
                    set beside $inst
                    set near [expr {(($x0 + $margin - $m7_offset + $m7_pitch - 1) / $m7_pitch) * $m7_pitch + $m7_offset}]
                    set x [expr {$near + $outward}]
                }
            }
            if {$beside eq ""} {
                continue
            }
            if {$x - $margin < $x0 || $x + $stack_tracks * $m7_pitch + $margin > $x1} {
                utl::error FLW 993 "the $name stub at ($stub) is too short for a stack"
            }
            set i [find_m8 $name $x0 $y0 $x1 $y1 [expr {$x1 - $x0 + [dbu 1.2]}]]
            if {$i < 0} {
                utl::error FLW 994 "the $name stub at ($stub) meets no M8 strap of [$beside getName]"
            }
            lassign [lindex $m8 $i] strap_net mx0 my0 mx1 my1
            lset m8 $i 1 [expr {min($mx0, $x0)}]
            lset m8 $i 3 [expr {max($mx1, $x1)}]
            lappend landings [list $beside $name $x $stub]
        }
    }
}

# M9 straps: VDD and VSS pairs across the die, centred on it
set pairs [expr {([$die dx] - 2 * $m9_width - $m9_spacing) / $m9_pitch + 1}]
set left [expr {([$die dx] - ($pairs - 1) * $m9_pitch - 2 * $m9_width - $m9_spacing) / 2}]

# The outermost pair is dropped when it would cover a die-edge tie strip,
# since a strip landing needs a hole in M8 that no M9 strap of its net covers.
set west [$die xMax]
set east [$die xMin]
foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
}
set strip [expr {max($west - [$die xMin], [$die xMax] - $east)}]
if {$strip > 0 && $left < $strip + $stack_clearance} {
    incr pairs -1
    set left [expr {([$die dx] - ($pairs - 1) * $m9_pitch - 2 * $m9_width - $m9_spacing) / 2}]
}
set m9 {}
for {set i 0} {$i < $pairs} {incr i} {
    set x [expr {$left + $i * $m9_pitch}]
    lappend m9 [list VDD $x [$die yMin] [expr {$x + $m9_width}] [$die yMax]]
    set x [expr {$x + $m9_width + $m9_spacing}]
    lappend m9 [list VSS $x [$die yMin] [expr {$x + $m9_width}] [$die yMax]]
}
foreach strap $m9 {
    lassign $strap net x0 y0 x1 y1
    odb::dbSBox_create $swire($net) $layer(M9) $x0 $y0 $x1 $y1 STRIPE
}

# M8 to M9 via arrays, one block via for each size
proc array_via {name bottom cut top cut_size pitch columns rows pad_x pad_y} {
    global block vias
    set key "$name $columns $rows $pad_x $pad_y"
    if {[info exists vias($key)]} {
        return $vias($key)
    }
    set via [odb::dbVia_create $block "${name}_${columns}x${rows}_${pad_x}_${pad_y}"]
    # An odd size keeps its extra unit above and to the right, as the via is
    # placed at the rounded-down centre of the crossing.
    odb::dbBox_create $via $bottom [expr {-($pad_x / 2)}] [expr {-($pad_y / 2)}] [expr {$pad_x - $pad_x / 2}] [expr {$pad_y - $pad_y / 2}]
    odb::dbBox_create $via $top [expr {-($pad_x / 2)}] [expr {-($pad_y / 2)}] [expr {$pad_x - $pad_x / 2}] [expr {$pad_y - $pad_y / 2}]
    set x0 [expr {-(($columns - 1) * $pitch + $cut_size) / 2}]
    set y0 [expr {-(($rows - 1) * $pitch + $cut_size) / 2}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [expr {$x0 + $i * $pitch}]
            set y [expr {$y0 + $j * $pitch}]
            odb::dbBox_create $via $cut $x $y [expr {$x + $cut_size}] [expr {$y + $cut_size}]
        }
    }
    set vias($key) $via
    return $via
}

# M8 to M9 wherever straps of one net cross
set m9_vias 0
foreach upper $m9 {
    lassign $upper net ux0 uy0 ux1 uy1
    foreach lower $m8 {
        lassign $lower lower_net lx0 ly0 lx1 ly1
        if {$lower_net ne $net || ![overlaps [lrange $upper 1 4] [lrange $lower 1 4]]} {
            continue
        }
        set x0 [expr {max($ux0, $lx0)}]
        set x1 [expr {min($ux1, $lx1)}]
        set y0 [expr {max($uy0, $ly0)}]
        set y1 [expr {min($uy1, $ly1)}]
        set columns [expr {($x1 - $x0 - 2 * $v8_enclosure - $v8_cut) / $v8_pitch + 1}]
        set rows [expr {($y1 - $y0 - 2 * $v8_enclosure - $v8_cut) / $v8_pitch + 1}]
        if {$columns < 1 || $rows < 1} {
            continue
        }
        set via [array_via via89 $layer(M8) $layer(V8) $layer(M9) $v8_cut $v8_pitch $columns $rows \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        odb::dbSBox_create $swire($net) $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr m9_vias
    }
}

# Stacks from M8 down to the M6 straps
# The deck wants every V6 exactly as wide as the M7 across it (V6.M7.AUX.2)
# and every V7 flush along x with an edge of the M8 across it (V7.M8.AUX.2).
# A stack is therefore two M7 fingers one cut wide, three tracks apart, each
# with a column of V6 on the partition's strap and of V7 beside a hole in the
# M8 strap between the fingers. The V6s land on the strap itself with no top
# M6, so no top shape meets the partition's own V5s.
set span [expr {($stack_rows - 1) * $stack_cut_pitch + $stack_cut}]
set cut_via(V6) [odb::dbVia_create $block stack_v6]
set cut_via(V7) [odb::dbVia_create $block stack_v7]
foreach cut {V6 V7} {
    for {set k 0} {$k < $stack_rows} {incr k} {
        set y [expr {-$span / 2 + $k * $stack_cut_pitch}]
        odb::dbBox_create $cut_via($cut) $layer($cut) [expr {-$stack_cut / 2}] $y [expr {$stack_cut / 2}] [expr {$y + $stack_cut}]
    }
    odb::dbBox_create $cut_via($cut) $layer(M7) [expr {-$stack_cut / 2}] [expr {-$span / 2 - $stack_enclosure}] \
        [expr {$stack_cut / 2}] [expr {$span / 2 + $stack_enclosure}]
}
odb::dbBox_create $cut_via(V7) $layer(M8) [expr {-$stack_cut / 2}] [expr {-$span / 2}] [expr {$stack_cut / 2}] [expr {$span / 2}]

# One stack with its left finger at x, from an M6 shape (y0, y1) to the M8
# strap of index i. Returns why it was left out, or an empty string once drawn.
# M7 is the partitions' top routing layer, so a stack is left out where one of
# their M7 shapes comes within 0.1 um. A hole must also keep 0.1 um from the
# M9 straps of its net, whose via arrays cover the M8 under them.
set holes {}
proc place_stack {net x y0 y1 i m7_shapes} {
    global m8 m9 holes layer swire cut_via span stack_cut stack_enclosure stack_clearance stack_tracks m7_pitch hole_margin
    lassign [lindex $m8 $i] strap_net mx0 my0 mx1 my1
    set strap_y [expr {($y0 + $y1) / 2}]
    if {$my0 >= $y1} {
        set hole_y [expr {$my0 + $hole_margin + $span / 2}]
    } else {
        set hole_y [expr {$my1 - $hole_margin - $span / 2}]
    }
    set right [expr {$x + $stack_tracks * $m7_pitch}]
    set finger_y0 [expr {min($strap_y, $hole_y) - $span / 2 - $stack_enclosure}]
    set finger_y1 [expr {max($strap_y, $hole_y) + $span / 2 + $stack_enclosure}]
    set keepout [list [expr {$x - $stack_cut / 2 - $stack_clearance}] [expr {$finger_y0 - $stack_clearance}] \
        [expr {$right + $stack_cut / 2 + $stack_clearance}] [expr {$finger_y1 + $stack_clearance}]]
    foreach shape $m7_shapes {
        if {[overlaps $shape $keepout]} {
            return M7
        }
    }
    set hole [list [expr {$x + $stack_cut / 2}] [expr {$hole_y - $span / 2}] [expr {$right - $stack_cut / 2}] [expr {$hole_y + $span / 2}]]
    lassign $hole hx0 hy0 hx1 hy1
    foreach strap $m9 {
        lassign $strap m9_net sx0 sy0 sx1 sy1
        if {$m9_net eq $net && [overlaps [list [expr {$sx0 - $stack_clearance}] $sy0 [expr {$sx1 + $stack_clearance}] $sy1] $hole]} {
            return M9
        }
    }
    foreach finger [list $x $right] {
        odb::dbSBox_create $swire($net) $layer(M7) [expr {$finger - $stack_cut / 2}] $finger_y0 \
            [expr {$finger + $stack_cut / 2}] $finger_y1 STRIPE
        odb::dbSBox_create $swire($net) $cut_via(V6) $finger $strap_y STRIPE
        odb::dbSBox_create $swire($net) $cut_via(V7) $finger $hole_y STRIPE
    }
    dict lappend holes $i $hole
    return ""
}

# They stand on the chip's M7 tracks, one every 1.728 um along each strap,
# VSS 14 tracks off VDD.
set tracks [expr {$stack_step / $m7_pitch}]
set stacks [open $out/stacks.txt w]
set placed 0
set left_out {M7 0 M9 0 M8 0}
foreach strap $straps {
    lassign $strap inst net box
    lassign $box x0 y0 x1 y1
    set i [find_m8 $net $x0 $y0 $x1 $y1]
    set phase [expr {$net eq "VDD" ? 0 : 14}]
    set first [expr {($x0 + $stack_clearance + $stack_cut / 2 - $m7_offset) / $m7_pitch / $tracks}]
    for {set k $first} {1} {incr k} {
        set x [expr {$m7_offset + ($k * $tracks + $phase) * $m7_pitch}]
        if {$x - $stack_cut / 2 < $x0 + $stack_clearance} {
            continue
        }
        if {$x + $stack_tracks * $m7_pitch + $stack_cut / 2 > $x1 - $stack_clearance} {
            break
        }
        if {$i < 0} {
            dict incr left_out M8
            continue
        }
        set reason [place_stack $net $x $y0 $y1 $i $m7_shapes($inst)]
        if {$reason ne ""} {
            dict incr left_out $reason
            continue
        }
        puts $stacks "[$inst getName] $net [expr {$x + $stack_tracks * $m7_pitch / 2}] [expr {($y0 + $y1) / 2}]"
        incr placed
    }
}
close $stacks

# Stacks on the strip landings
set landed {VDD 0 VSS 0}
set crowded 0
foreach landing $landings {
    lassign $landing inst net x stub
    lassign $stub x0 y0 x1 y1
    if {[place_stack $net $x $y0 $y1 [find_m8 $net $x0 $y0 $x1 $y1] $m7_shapes($inst)] ne ""} {
        incr crowded
        continue
    }
    dict incr landed $net
}

# M8 straps around the holes: full height between holes, and below and above
# each hole a piece that overlaps its neighbours so that the pieces join
set overlap [dbu 0.05]
for {set i 0} {$i < [llength $m8]} {incr i} {
    lassign [lindex $m8 $i] net x0 y0 x1 y1
    set from $x0
    set strap_holes {}
    if {[dict exists $holes $i]} {
        set strap_holes [lsort -integer -index 0 [dict get $holes $i]]
    }
    foreach hole $strap_holes {
        lassign $hole hx0 hy0 hx1 hy1
        odb::dbSBox_create $swire($net) $layer(M8) $from $y0 $hx0 $y1 STRIPE
        odb::dbSBox_create $swire($net) $layer(M8) [expr {$hx0 - $overlap}] $y0 [expr {$hx1 + $overlap}] $hy0 STRIPE
        odb::dbSBox_create $swire($net) $layer(M8) [expr {$hx0 - $overlap}] $hy1 [expr {$hx1 + $overlap}] $y1 STRIPE
        set from $hx1
    }
    odb::dbSBox_create $swire($net) $layer(M8) $from $y0 $x1 $y1 STRIPE
}

# Bumps: VDD and VSS alternate over an array of cells that tiles the die,
# each bump a pin on the M9 straps of its net under its footprint.
set bumps {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm($net_name) [odb::dbBTerm_create $net $net_name]
    $bterm($net_name) setIoType INOUT
    $bterm($net_name) setSigType [$net getSigType]
}
for {set i 0} {$i < $bump_columns} {incr i} {
    for {set j 0} {$j < $bump_rows} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {[$die xMin] + (2 * $i + 1) * [$die dx] / (2 * $bump_columns)}]
        set y [expr {[$die yMin] + (2 * $j + 1) * [$die dy] / (2 * $bump_rows)}]
        set footprint [list [expr {$x - $bump_size / 2}] [expr {$y - $bump_size / 2}] \
            [expr {$x + $bump_size / 2}] [expr {$y + $bump_size / 2}]]
        set bpin [odb::dbBPin_create $bterm($net)]
        foreach strap $m9 {
            lassign $strap strap_net x0 y0 x1 y1
            if {$strap_net ne $net || ![overlaps $footprint [lrange $strap 1 4]]} {
                continue
            }
            odb::dbBox_create $bpin $layer(M9) [expr {max($x0, [lindex $footprint 0])}] [expr {max($y0, [lindex $footprint 1])}] \
                [expr {min($x1, [lindex $footprint 2])}] [expr {min($y1, [lindex $footprint 3])}]
        }
        if {![llength [$bpin getBoxes]]} {
            utl::error FLW 983 "the $net bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) meets no $net strap on M9"
        }
        $bpin setPlacementStatus FIRM
        dict incr bumps $net
    }
}

write_def $out/top_grid.def
write_db $out/top_grid.odb

set handle [open $out/grid.txt w]
puts $handle "m8_straps       [llength $m8], $short_m8 left out as too short"
puts $handle "m9_straps       [llength $m9], pairs at [expr {$m9_pitch / double($dbu)}] um"
puts $handle "m8_m9_vias      $m9_vias"
puts $handle "stacks          $placed placed, left out [dict get $left_out M7] for M7 shapes, [dict get $left_out M9] for M9 vias, [dict get $left_out M8] without M8"
puts $handle "strip landings  [dict get $landed VDD] VDD, [dict get $landed VSS] VSS, $crowded left out"
puts $handle "bumps           [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS, [expr {$bump_size / double($dbu)}] um at [format %.3f [expr {[$die dx] / double($bump_columns) / $dbu}]] x [format %.3f [expr {[$die dy] / double($bump_rows) / $dbu}]] um"
close $handle
