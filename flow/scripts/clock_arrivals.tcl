# Clock arrival at every partition's clock inputs on the flat chip, one corner a process

if {[catch {source [file join [file dirname [info script]] .. .. judge flat_chip.tcl]} message]} {
    puts stderr "ERROR: $message"
    exit 2
}

if {[catch {
    need_env {JUDGE_CORNER JUDGE_MASTERS JUDGE_TOP_V JUDGE_TOP JUDGE_SDC JUDGE_OUT FLOW_HOME}
    set corner $::env(JUDGE_CORNER)
    set start [clock seconds]
    set chip [load_flat_chip $corner $::env(JUDGE_MASTERS) $::env(JUDGE_TOP_V) $::env(JUDGE_TOP) \
        $::env(JUDGE_SDC) [file rootname $::env(JUDGE_OUT)].spef]
    set partitions [dict get $chip partitions]

    # A pin arrival read before any search crashes this OpenSTA, so one path search runs first.
    find_timing_paths -path_delay max -group_path_count 1

    # Cell inputs inside the partition on the net of each of its input pins
    set rows {}
    foreach instance [dict keys $partitions] {
        foreach object [get_pins -quiet $instance/*] {
            if {[get_property $object direction] ne "input"} {
                continue
            }
            set net [get_nets -quiet -of_objects $object]
            if {$net eq ""} {
                continue
            }
            set loads {}
            set connected [$net connected_pin_iterator]
            while {[$connected has_next]} {
                set leaf [$connected next]
                if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"
                        && [string match $instance/* [get_full_name $leaf]]} {
                    lappend loads $leaf
                }
            }
            $connected finish
            if {![llength $loads]} {
                continue
            }
            set clocks [lsort [lmap clock [get_property [lindex $loads 0] clocks] {get_full_name $clock}]]
            if {![llength $clocks]} {
                continue
            }

            # The load nearest the port stands for the pin, which has no timing node of its own.
            set first {}
            set latest {}
            foreach load $loads {
                set late [get_property $load arrival_max_rise]
                if {$first eq "" || $late < [lindex $first 1]} {
                    set first [list $load $late [get_property $load arrival_min_rise]]
                }
                if {$latest eq "" || $late > $latest} {
                    set latest $late
                }
            }
            lassign $first load late early
            lappend rows [format "%-10s %-6s %-8s %-8s %8.1f %8.1f %5d %7.1f  %s" $instance \
                [dict get $partitions $instance] [get_property $object lib_pin_name] [join $clocks ,] \
                $late $early [llength $loads] [expr {$latest - $late}] [get_full_name $load]]
        }
    }
    set rows [lsort -dictionary $rows]
    if {![llength $rows]} {
        judge_fail "no partition input of $::env(JUDGE_TOP) carries a clock"
    }

    set handle [open $::env(JUDGE_OUT) w]
    puts $handle "# clock arrivals of $::env(JUDGE_TOP) at the $corner corner, 5% derate, [dict size $partitions] partitions"
    puts $handle "# [dict get $chip stitched] boundary nets with the parasitics of both sides, [dict get $chip bare] partition ports with no net inside"
    puts $handle "# late is arrival_max_rise and early arrival_min_rise in ps, at the partition's cell input"
    puts $handle "# nearest its port (first load), with the count of its loads and the latest one's lag"
    puts $handle [format "%-10s %-6s %-8s %-8s %8s %8s %5s %7s  %s" instance master pin clocks late early loads spread \
        "first load"]
    puts $handle [join $rows \n]
    puts $handle "runtime [expr {[clock seconds] - $start}] s"
    close $handle
    puts "[llength $rows] clock inputs written to $::env(JUDGE_OUT)"
} message]} {
    judge_fail "crashed: $message"
}
