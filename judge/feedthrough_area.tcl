# Area of the feedthrough cells of one hardened master, in OpenSTA

proc judge_fail {message} {
    puts stderr "ERROR: $message"
    exit 2
}

# Fixpoints: cells fed only by ports and clean cells, and cells read only by ports and clean cells
proc clean_set {relation} {
    set clean {}
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name others} $relation {
            if {[dict exists $clean $name]} {
                continue
            }
            set ok 1
            foreach other $others {
                if {[string match port:* $other]} {
                    continue
                }
                if {![dict exists $clean $other]} {
                    set ok 0
                    break
                }
            }
            if {$ok} {
                dict set clean $name 1
                set changed 1
            }
        }
    }
    return $clean
}

# A Tcl error anywhere below is a crash, status 2, never a verdict.
if {[catch {
    foreach name {JUDGE_MASTER JUDGE_NETLIST JUDGE_OUT FLOW_HOME} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            judge_fail "$name is not set"
        }
    }
    set master $::env(JUDGE_MASTER)
    set netlist $::env(JUDGE_NETLIST)
    set limit [expr {[info exists ::env(JUDGE_LIMIT)] ? $::env(JUDGE_LIMIT) : 3.0}]
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    if {![file isfile $netlist]} {
        judge_fail "netlist $netlist does not exist"
    }
    set start [clock seconds]

    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]]
            if {![llength $found]} {
                judge_fail "no $group $vt Liberty file in $lib_dir"
            }
            read_liberty [lindex $found 0]
        }
    }
    set handle [open $netlist]
    set macros [lsort -unique [regexp -all -inline {fakeram7_\w+} [read $handle]]]
    close $handle
    foreach macro $macros {
        if {![file isfile $lib_dir/$macro.lib]} {
            judge_fail "no Liberty for $macro"
        }
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $netlist
    if {[catch {link_design $master} message]} {
        judge_fail "link_design $master: $message"
    }

    # Cells that hold state or stand outside the standard-cell area
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set area {}
    set kind {}
    set total 0.0
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {$lib_cell eq ""} {
            judge_fail "cell $name has no Liberty view"
        }
        set type [get_property $lib_cell name]
        if {[string match fakeram7_* $type]} {
            dict set kind $name macro
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $type]} {
            dict set kind $name physical
            continue
        }
        set cell_area [get_property $lib_cell area]
        dict set area $name $cell_area
        set total [expr {$total + $cell_area}]
        dict set kind $name [expr {[dict exists $registers $name] ? "register" : "logic"}]
    }
    if {$total <= 0} {
        judge_fail "$master has no standard-cell area"
    }

    # Drivers and loads of every logic cell, with ports as their own nodes
    set drivers {}
    set loads {}
    dict for {name what} $kind {
        if {$what ne "logic"} {
            continue
        }
        dict set drivers $name {}
        dict set loads $name {}
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set direction [get_property $pin direction]
            set others {}
            foreach other [get_pins -of_objects $net] {
                set other_direction [get_property $other direction]
                set owner [get_full_name [get_cells -of_objects $other]]
                if {$owner eq $name} {
                    continue
                }
                if {$direction eq "input" && $other_direction eq "output"} {
                    lappend others $owner
                } elseif {$direction eq "output" && $other_direction eq "input"} {
                    lappend others $owner
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                set port_direction [get_property $port direction]
                if {$direction eq "input" && $port_direction eq "input"} {
                    lappend others "port:[get_full_name $port]"
                } elseif {$direction eq "output" && $port_direction eq "output"} {
                    lappend others "port:[get_full_name $port]"
                }
            }
            if {$direction eq "input"} {
                dict lappend drivers $name {*}$others
            } elseif {$direction eq "output"} {
                dict lappend loads $name {*}$others
            }
        }
    }

    set from_ports [clean_set $drivers]
    set to_ports [clean_set $loads]

    # The exits are the output ports with the planner's marks, and any other output
    # port whose cone reaches back to input ports alone, as a baseline feedthrough's
    # does. A cell counts when it lies in the cone of an exit and everything it
    # drives ends at output ports, so a shared input buffer or the clock tree root
    # that also feeds the master's own logic does not.
    set mark {_ft[0-9]*(_in|_out)|_thru_|_tie}
    set exits {}
    set queue {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "output"} {
            continue
        }
        set name [get_full_name $port]
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set driver [get_full_name [get_cells -of_objects $pin]]
            if {[regexp $mark $name] || [dict exists $from_ports $driver]} {
                dict set exits $name 1
                lappend queue $driver
            }
        }
    }
    set feed {}
    while {[llength $queue]} {
        set queue [lassign $queue name]
        if {[dict exists $feed $name] || ![dict exists $to_ports $name] || ![dict exists $loads $name]} {
            continue
        }
        dict set feed $name 1
        foreach other [dict get $drivers $name] {
            if {![string match port:* $other]} {
                lappend queue $other
            }
        }
    }

    set feed_area 0.0
    set feed_cells [lsort [dict keys $feed]]
    set by_type {}
    foreach name $feed_cells {
        set feed_area [expr {$feed_area + [dict get $area $name]}]
        dict incr by_type [get_property [get_lib_cells -of_objects [get_cells $name]] name]
    }

    set percent [expr {100.0 * $feed_area / $total}]
    set pass [expr {$percent <= $limit}]
    set lines [list "# feedthrough area of $master from $netlist" "" \
        [format "standard-cell area      %10.3f um2" $total] \
        [format "feedthrough exits       %10d" [dict size $exits]] \
        [format "feedthrough cells       %10d" [llength $feed_cells]] \
        [format "feedthrough area        %10.3f um2" $feed_area] \
        [format "share                   %10.2f %% (at most %.1f %%)" $percent $limit] \
        "cells by type:"]
    dict for {type count} $by_type {
        lappend lines [format "  %-24s %6d" $type $count]
    }
    lappend lines "runtime [expr {[clock seconds] - $start}] s" \
        "FEEDTHROUGH AREA $master [expr {$pass ? {PASS} : {FAIL}}]"
    set handle [open $::env(JUDGE_OUT) w]
    puts $handle [join $lines \n]
    puts $handle "\ncells:"
    puts $handle [join [lsort $feed_cells] \n]
    close $handle
    puts [join [lrange $lines 2 6] \n]
    puts [lindex $lines end]
    exit [expr {$pass ? 0 : 1}]
} message]} {
    judge_fail "crashed: $message"
}
