# A netlist drop planned against the previous plan keeps unchanged nets

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# The lsu ports are one bus per lane, so widening the lane data bus leaves
# the driver and sinks of every existing bit as they were. The drop widens
# the data buses from 4 to 6 bits and adds a 2-bit tag bus to every lane.
set before [kftcheck::mini_chip -packed 0 -data 4]
set after [kftcheck::mini_chip -packed 0 -data 6 -tag 2]

proc first_plan {} {
    kftcheck::cached first {kftcheck::plan $::before}
}

proc drop_plan {} {
    kftcheck::cached drop {kftcheck::plan $::after [first_plan]}
}

proc drop_plan_from_json {} {
    kftcheck::need plan_from_json
    kftcheck::cached json {kftcheck::plan $::after [kft::plan_from_json [kft::plan_to_json [first_plan]]]}
}

proc unchanged {} {
    set result {}
    dict for {net info} [dict get $::before nets] {
        if {[dict exists $::after nets $net] &&
            [dict get $::after nets $net driver] eq [dict get $info driver] &&
            [lsort [dict get $::after nets $net sinks]] eq [lsort [dict get $info sinks]]} {
            lappend result $net
        }
    }
    return $result
}

test drop-1 {every net of the widened netlist is planned and meets} -body {
    set plan [drop_plan]
    concat [kftcheck::check_hops $after $plan] [kftcheck::check_exclusive $after $plan] \
        [kftcheck::check_classes $after $plan] [kftcheck::check_legal $after $plan] \
        [kftcheck::check_ties $after $plan]
} -result {}

test drop-2 {every net of the first netlist is unchanged by the drop} -body {
    list [llength [unchanged]] [dict size [dict get $before nets]] \
        [expr {[dict size [dict get $after nets]] - [dict size [dict get $before nets]]}]
} -result {55 55 24}

test drop-3 {no pin of an unchanged net moves, and its ports and slots keep their names} -body {
    kftcheck::check_stable $before [first_plan] $after [drop_plan]
} -result {}

test drop-4 {the same holds with the previous plan read back from plan.json} -body {
    kftcheck::check_stable $before [first_plan] $after [drop_plan_from_json]
} -result {}

test drop-5 {the slots of unchanged nets keep their entry and exits} -body {
    set a [first_plan]
    set b [drop_plan]
    set bad {}
    foreach net [unchanged] {
        foreach hop [dict get $a nets $net hops] {
            if {[dict get $hop kind] ni {feed tap}} continue
            set master [dict get $hop master]
            set slot [dict get $hop slot]
            if {![dict exists $b slots $master $slot]} {
                lappend bad "$master $slot is gone"
                continue
            }
            foreach key {kind entry exits buffer} {
                if {[kftcheck::dget [dict get $a slots $master $slot] $key {}] ne
                    [kftcheck::dget [dict get $b slots $master $slot] $key {}]} {
                    lappend bad "$master $slot $key changed"
                }
            }
        }
    }
    lsort -unique $bad
} -result {}

test drop-6 {replanning an unchanged netlist changes no pin} -body {
    set again [kftcheck::cached again {kftcheck::plan $before [first_plan]}]
    expr {[kftcheck::pin_table $again] eq [kftcheck::pin_table [first_plan]]}
} -result 1

# checkers against corrupted copies of these plans

test drop-checker-1 {a pin of an unchanged net moved by one track is caught} -body {
    set plan [drop_plan]
    set bad [kftcheck::move_pin $after $plan lane {ld_data_i[2]} 1]
    kftcheck::check_stable $before [first_plan] $after $bad
} -match glob -result {*pin lane ld_data_i\[2\] pos*}

test drop-checker-2 {a renamed slot port of an unchanged net is caught} -body {
    set plan [drop_plan]
    set net {ld_data_l0[1]}
    set hops [dict get $plan nets $net hops]
    set index 0
    foreach hop $hops {
        if {[dict get $hop kind] eq "feed"} {
            set port [dict get $hop in]
            lset hops $index [kftcheck::altered $hop in "${port}_x"]
            dict set plan pins lane "${port}_x" [dict get $plan pins lane $port]
        }
        incr index
    }
    kftcheck::check_stable $before [first_plan] $after [kftcheck::altered $plan nets $net hops $hops]
} -match glob -result {*hop in * became *}

cleanupTests
