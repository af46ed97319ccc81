# Crossing timing of the flat chip in OpenSTA, one corner a process

if {[catch {source [file join [file dirname [info script]] flat_chip.tcl]} message]} {
    puts stderr "ERROR: $message"
    exit 2
}

proc partition_of {name} {
    set parts [split $name /]
    if {[llength $parts] > 1 && [dict exists $::partitions [lindex $parts 0]]} {
        return [lindex $parts 0]
    }
    return top
}

proc pin_name {pin} {
    return [get_full_name $pin]
}

# Partitions a path visits in order, each with the data delay spent in it
proc path_hops {path_end} {
    set hops {}
    set previous_arrival {}
    set current {}
    set spent 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set where [partition_of [pin_name $pin]]
        if {$previous_arrival ne ""} {
            set spent [expr {$spent + $arrival - $previous_arrival}]
        }
        if {$where ne $current} {
            if {$current ne ""} {
                lappend hops [list $current $spent]
            }
            set current $where
            set spent 0.0
        }
        set previous_arrival $arrival
    }
    lappend hops [list $current $spent]
    return $hops
}

# Clock arrival at the register that launches a path and at the one that captures it.
# Pin arrivals update the search and free every path end found so far, so this
# runs only on names, after the path ends have been read.
proc clock_arrivals {startpoint clock_pin delay} {
    set launch_kind [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set capture_kind [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
    set launch -
    set pin [get_pins -quiet $startpoint]
    if {$pin ne ""} {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other is_register_clock]} {
                set launch [format %.1f [get_property $other $launch_kind]]
            }
        }
    }
    set capture -
    if {$clock_pin ne ""} {
        set capture [format %.1f [get_property [get_pins $clock_pin] $capture_kind]]
    }
    return "clock $launch at launch, $capture at capture"
}

proc format_hops {hops} {
    set text {}
    foreach hop $hops {
        lassign $hop where spent
        lappend text [format "%s %.1f" $where $spent]
    }
    return [join $text " > "]
}

# A Tcl error anywhere below is a crash, status 2, never a verdict.
if {[catch {
    need_env {JUDGE_CORNER JUDGE_MASTERS JUDGE_TOP_V JUDGE_TOP JUDGE_SDC JUDGE_OUT FLOW_HOME}
    set corner $::env(JUDGE_CORNER)
    set start [clock seconds]
    set chip [load_flat_chip $corner $::env(JUDGE_MASTERS) $::env(JUDGE_TOP_V) $::env(JUDGE_TOP) \
        $::env(JUDGE_SDC) [file rootname $::env(JUDGE_OUT)].spef]
    set partitions [dict get $chip partitions]
    set stitched [dict get $chip stitched]
    set bare [dict get $chip bare]

    # The worst path to every endpoint of the chip. An endpoint is a crossing one when
    # that path starts in another partition, or at a chip port, which it reaches
    # through the die edge of a partition. A path to a chip port counts too.
    set lines {}
    set details {}
    set summary {}
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set path_ends [find_timing_paths -path_delay $delay -sort_by_slack \
            -group_path_count 100000000 -endpoint_path_count 1]
        set crossing 0
        set failures {}
        set worst {}
        set seen {}
        foreach path_end $path_ends {
            set endpoint [pin_name [get_property $path_end endpoint]]
            if {[dict exists $seen $endpoint]} {
                continue
            }
            dict set seen $endpoint 1
            set startpoint [pin_name [get_property $path_end startpoint]]
            set from [partition_of $startpoint]
            set to [partition_of $endpoint]
            if {$from eq $to && $from ne "top"} {
                continue
            }
            set hops [path_hops $path_end]
            set visited [lsort -unique [lmap hop $hops {
                expr {[lindex $hop 0] eq "top" ? [continue] : [lindex $hop 0]}}]]
            if {[llength $visited] < 2 && !([llength $visited] == 1 && "top" in [list $from $to])} {
                continue
            }
            incr crossing
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                # OpenSTA crashes on the clock pin of a path end at a chip port.
                set clock_pin ""
                if {![get_property [get_property $path_end endpoint] is_port]} {
                    set clock_pin [get_property $path_end endpoint_clock_pin]
                    set clock_pin [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "" : [pin_name $clock_pin]}]
                }
                lappend failures [list $slack $startpoint $endpoint $hops $clock_pin]
            }
        }
        if {$crossing == 0} {
            judge_fail "no crossing endpoint found among [dict size $seen] endpoints at $check"
        }
        dict set summary $check [dict create crossing $crossing failures [llength $failures] worst $worst \
            timed [dict size $seen]]
        lappend lines "" "$check at the $corner corner: [llength $failures] of $crossing crossing endpoints fail, worst slack [format %.1f $worst] ps" \
            "  ([dict size $seen] endpoints timed in all)" \
            "  (slack, startpoint -> endpoint, data delay in ps spent in each partition in order, clock arrivals)"
        foreach failure [lsort -real -index 0 $failures] {
            lassign $failure slack startpoint endpoint hops clock_pin
            set clocks [clock_arrivals $startpoint $clock_pin $delay]
            lappend lines [format "  %8.1f  %s -> %s  data %s, %s" $slack $startpoint $endpoint \
                [format_hops $hops] $clocks]
            lappend details [list $check $endpoint $delay]
        }
    }

    # Internal register-to-register slack of every copy on the flat chip
    lappend lines "" "internal reg-to-reg setup WNS at the $corner corner (ps):"
    set by_master {}
    set register_clocks [all_registers -clock_pins]
    set register_data [all_registers -data_pins]
    dict for {name master} $partitions {
        set own_from [lmap pin $register_clocks {expr {[string match $name/* [pin_name $pin]] ? $pin : [continue]}}]
        set own_to [lmap pin $register_data {expr {[string match $name/* [pin_name $pin]] ? $pin : [continue]}}]
        if {![llength $own_from] || ![llength $own_to]} {
            lappend lines "  $name ($master) has no register path"
            continue
        }
        set path_end [lindex [find_timing_paths -from $own_from -to $own_to -path_delay max -group_path_count 1] 0]
        if {$path_end eq ""} {
            lappend lines "  $name ($master) has no constrained register path"
            continue
        }
        set slack [get_property $path_end slack]
        lappend lines [format "  %-10s %-6s %8.1f" $name $master $slack]
        if {![dict exists $by_master $master] || $slack < [dict get $by_master $master]} {
            dict set by_master $master $slack
        }
    }
    dict for {master slack} $by_master {
        lappend lines [format "  master %-6s %8.1f" $master $slack]
    }

    set setup [dict get $summary setup]
    set hold [dict get $summary hold]
    set allowed [expr {int(floor(0.01 * [dict get $setup crossing]))}]
    set pass [expr {[dict get $setup failures] <= $allowed && [dict get $hold failures] == 0}]
    lappend lines "" "setup failures [dict get $setup failures] of [dict get $setup crossing] (at most $allowed allowed)" \
        "hold failures [dict get $hold failures] of [dict get $hold crossing]" \
        "runtime [expr {[clock seconds] - $start}] s" \
        "CROSSING TIMING $corner [expr {$pass ? {PASS} : {FAIL}}]"

    # Full reports of the failing paths beside the summary
    set paths [file rootname $::env(JUDGE_OUT)].paths
    sta::redirect_file_begin $paths
    foreach detail $details {
        lassign $detail check endpoint delay
        puts "## $check $endpoint"
        set object [get_pins -quiet $endpoint]
        if {![llength $object]} {
            set object [get_ports $endpoint]
        }
        report_checks -to $object -path_delay $delay -format full_clock_expanded -fields {input_pin} -digits 1
    }
    sta::redirect_file_end

    set handle [open $::env(JUDGE_OUT) w]
    puts $handle "# crossing timing of $::env(JUDGE_TOP) at the $corner corner, 5% derate, [dict size $partitions] partitions"
    puts $handle "# $stitched boundary nets with the parasitics of both sides, $bare partition ports with no net inside"
    puts $handle [join $lines \n]
    close $handle
    puts [join [lrange $lines end-3 end] \n]
    exit [expr {$pass ? 0 : 1}]
} message]} {
    judge_fail "crashed: $message"
}
