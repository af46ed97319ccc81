# Inter-partition nets of an assembled chip that abutted pins do not join
#
# tclsh assembly.tcl TOP_NETLIST MODULE TOP_DEF MASTER_DIR MASTERS REPORT
# MASTER_DIR holds each master's netlist (MASTER.v) and its pin shapes
# (MASTER.pins.txt from dump_pins.tcl). A net between partitions is joined when
# every sink pin touches the driver's pin on one layer in chip coordinates.

lassign $argv netlist module top_def master_dir masters report_file
source [file join [file dirname [info script]] netlist.tcl]

# Top netlist and placement
set text [slurp $netlist]
lassign [module_ports $text $module] top_ports body
set wires [module_wires $top_ports $body]
set master_ports [dict create]
set pins [dict create]
set size [dict create]
foreach master $masters {
    dict set master_ports $master [lindex [module_ports [slurp $master_dir/$master.v] $master] 0]
    foreach line [split [slurp $master_dir/$master.pins.txt] \n] {
        switch [lindex $line 0] {
            die {dict set size $master [lrange $line 1 2]}
            pin {dict lappend pins $master/[lindex $line 1] [lrange $line 2 end]}
        }
    }
}
set instances [top_instances $body $wires $master_ports $masters 0]

set def [slurp $top_def]
set place [dict create]
foreach {-> inst master x y orient} [regexp -all -inline -line {^-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} $def] {
    if {[dict exists $instances $inst]} {
        dict set place $inst [list $x $y $orient]
    }
}

# A master-frame rectangle in chip coordinates
proc chip_rect {inst rect} {
    global place instances size
    lassign [dict get $place $inst] x y orient
    lassign [dict get $size [dict get $instances $inst master]] w h
    lassign $rect layer x0 y0 x1 y1
    switch $orient {
        N {set r [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
        FN {set r [list [expr {$x + $w - $x1}] [expr {$y + $y0}] [expr {$x + $w - $x0}] [expr {$y + $y1}]]}
        FS {set r [list [expr {$x + $x0}] [expr {$y + $h - $y1}] [expr {$x + $x1}] [expr {$y + $h - $y0}]]}
        S {set r [list [expr {$x + $w - $x1}] [expr {$y + $h - $y1}] [expr {$x + $w - $x0}] [expr {$y + $h - $y0}]]}
        default {error "$inst is turned ($orient)"}
    }
    return [list $layer {*}$r]
}

proc instance_box {inst} {
    global place instances size
    lassign [dict get $place $inst] x y
    lassign [dict get $size [dict get $instances $inst master]] w h
    return [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}

# Shapes that meet along a segment or overlap, on one layer
proc touch {a b} {
    lassign $a la ax0 ay0 ax1 ay1
    lassign $b lb bx0 by0 bx1 by1
    if {$la ne $lb} {
        return 0
    }
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0)}]
}

# The segment two abutting instances share, or empty
proc shared_edge {a b} {
    lassign [instance_box $a] ax0 ay0 ax1 ay1
    lassign [instance_box $b] bx0 by0 bx1 by1
    if {($ax1 == $bx0 || $bx1 == $ax0) && min($ay1, $by1) > max($ay0, $by0)} {
        set x [expr {$ax1 == $bx0 ? $ax1 : $ax0}]
        return [list $x [expr {max($ay0, $by0)}] $x [expr {min($ay1, $by1)}]]
    }
    if {($ay1 == $by0 || $by1 == $ay0) && min($ax1, $bx1) > max($ax0, $bx0)} {
        set y [expr {$ay1 == $by0 ? $ay1 : $ay0}]
        return [list [expr {max($ax0, $bx0)}] $y [expr {min($ax1, $bx1)}] $y]
    }
    return {}
}

proc on_segment {shapes segment} {
    lassign $segment sx0 sy0 sx1 sy1
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 <= $sx1 && $x1 >= $sx0 && $y0 <= $sy1 && $y1 >= $sy0} {
            return 1
        }
    }
    return 0
}

proc pin_shapes {inst pin} {
    global pins instances
    set master [dict get $instances $inst master]
    if {![dict exists $pins $master/$pin]} {
        return {}
    }
    return [lmap rect [dict get $pins $master/$pin] {chip_rect $inst $rect}]
}

# Every net between partitions, from its driver to each sink
set ends [dict create]
set floating 0
dict for {inst entry} $instances {
    dict for {port info} [dict get $master_ports [dict get $entry master]] {
        lassign $info direction msb lsb
        foreach pin [port_bits $msb $lsb $port] {
            if {![dict exists $entry pins $pin]} {
                if {$direction eq "input"} {
                    incr floating
                }
                continue
            }
            lassign [dict get $entry pins $pin] direction net
            if {[string match "*'b*" $net]} {
                continue
            }
            dict lappend ends $net [list $inst $pin $direction]
        }
    }
}
set chip_nets [dict create]
dict for {name port} $top_ports {
    lassign $port direction msb lsb
    foreach bit [port_bits $msb $lsb $name] {
        dict set chip_nets $bit 1
    }
}

set counts [dict create nets 0 joined 0 unconnected 0 misaligned 0 top_wire 0 sinks 0 failing_sinks 0 open_outputs 0]
set listing {}
dict for {net members} $ends {
    if {[dict exists $chip_nets $net]} {
        continue
    }
    set drivers [lmap member $members {expr {[lindex $member 2] eq "output" ? $member : [continue]}}]
    set sinks [lmap member $members {expr {[lindex $member 2] ne "output" ? $member : [continue]}}]
    dict incr counts nets
    if {![llength $drivers] && [string match "*tie*" $net]} {
        # driven by a tie cell of the top, so no net between partitions
        dict incr counts nets -1
        continue
    }
    if {[llength $drivers] == 1 && ![llength $sinks]} {
        # an output that no partition reads, such as a feedthrough exit at the die
        dict incr counts nets -1
        dict incr counts open_outputs
        continue
    }
    if {[llength $drivers] != 1} {
        dict incr counts unconnected
        lappend listing "$net unconnected: [llength $drivers] drivers, [llength $sinks] sinks"
        continue
    }
    lassign [lindex $drivers 0] driver_inst driver_pin
    set driver_shapes [pin_shapes $driver_inst $driver_pin]
    set verdict joined
    foreach sink $sinks {
        lassign $sink sink_inst sink_pin
        dict incr counts sinks
        set sink_shapes [pin_shapes $sink_inst $sink_pin]
        if {![llength $driver_shapes] || ![llength $sink_shapes]} {
            set kind unconnected
        } else {
            set kind top_wire
            foreach a $driver_shapes {
                foreach b $sink_shapes {
                    if {[touch $a $b]} {
                        set kind joined
                    }
                }
            }
            if {$kind ne "joined"} {
                set edge [shared_edge $driver_inst $sink_inst]
                if {[llength $edge] && [on_segment $driver_shapes $edge] && [on_segment $sink_shapes $edge]} {
                    set kind misaligned
                }
            }
        }
        if {$kind ne "joined"} {
            dict incr counts failing_sinks
            lappend listing "$net $kind: $driver_inst/$driver_pin to $sink_inst/$sink_pin"
            if {$verdict eq "joined" || $kind eq "unconnected" || ($kind eq "top_wire" && $verdict eq "misaligned")} {
                set verdict $kind
            }
        }
    }
    dict incr counts $verdict
}

set out [open $report_file w]
puts $out [join [lsort $listing] \n]
close $out
dict for {name value} $counts {
    puts "FIGURE $name $value"
}
puts "FIGURE floating_inputs $floating"
