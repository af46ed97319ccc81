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

proc unchanged {first second} {
    set result {}
    dict for {net info} [dict get $first nets] {
        if {[dict exists $second nets $net] &&
            [dict get $second nets $net driver] eq [dict get $info driver] &&
            [lsort [dict get $second nets $net sinks]] eq [lsort [dict get $info sinks]]} {
            lappend result $net
        }
    }
    return $result
}

test drop-1 {every net of the widened netlist is planned and meets} -body {
    set plan [drop_plan]
    concat [kftcheck::check_hops $after $plan] [kftcheck::check_exclusive $after $plan] \
        [kftcheck::check_classes $after $plan] [kftcheck::check_legal $after $plan [first_plan]] \
        [kftcheck::check_ties $after $plan]
} -result {}

test drop-2 {every net of the first netlist is unchanged by the drop} -body {
    list [llength [unchanged $before $after]] [dict size [dict get $before nets]] \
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
    foreach net [unchanged $before $after] {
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

# A drop that only renames a net. A column of u_seq stands west of a row of
# four lanes, with u_lsu across their north edges, and every lane reports
# done to u_seq. Only u_lane0 meets u_seq, so the lane's done_o has one edge
# at every site only if one lane takes a longer route.
proc done_row {} {
    set step 8640
    set model [kftcheck::new_model]
    kftcheck::add_master model lane [kftcheck::new_master [expr {2 * $step}] [expr {2 * $step}]]
    kftcheck::add_master model lsu [kftcheck::new_master [expr {8 * $step}] $step]
    kftcheck::add_master model seq [kftcheck::new_master $step [expr {3 * $step}]]
    kftcheck::place model u_seq seq 0 0 N
    kftcheck::place model u_lsu lsu $step [expr {2 * $step}] N
    for {set k 0} {$k < 4} {incr k} {
        kftcheck::place model u_lane$k lane [expr {$step + 2 * $step * $k}] 0 N
    }
    kftcheck::fit_die model

    # The blockages leave little room where u_seq meets u_lane0 and over
    # u_lane1, so the first plan sends every done net through u_lsu.
    kftcheck::add_obstacle model lsu u_lsu_blk blockage {19584 0 34560 768}
    kftcheck::add_obstacle model seq u_seq_blk blockage {7872 0 8640 15744}

    # buses
    kftcheck::add_ports model lane input [kftcheck::bits ld_data_i 4]
    kftcheck::add_ports model lane output [kftcheck::bits done_o 1]
    foreach k {0 1 2 3} name {d a b c} {
        kftcheck::add_ports model lsu output [kftcheck::bits ld_data_o_l$k 4]
        kftcheck::add_bus_net model ld_data_l$k 4 [list u_lsu ld_data_o_l$k 0] [list [list u_lane$k ld_data_i 0]]
        kftcheck::add_ports model seq input [kftcheck::bits done_i_$name 1]
        kftcheck::add_bus_net model done_$name 1 [list u_lane$k done_o 0] [list [list u_seq done_i_$name 0]]
    }
    return $model
}

# The drop renames done_d to done_0, which now sorts ahead of the other
# done nets.
set rename_before [done_row]
set rename_after $rename_before
dict set rename_after nets {done_0[0]} [dict replace [dict get $rename_before nets {done_d[0]}] bus done_0]
dict unset rename_after nets {done_d[0]}

proc rename_first {} {
    kftcheck::cached rename_first {kftcheck::plan $::rename_before}
}

proc rename_drop {} {
    kftcheck::cached rename_drop {kftcheck::plan $::rename_after [rename_first]}
}

# Nets of FIRST matched to nets of SECOND by driver and sinks, whatever
# their names.
proc same_connectivity {first second} {
    set index [dict create]
    dict for {net info} [dict get $second nets] {
        dict set index [list [dict get $info driver] [lsort [dict get $info sinks]]] $net
    }
    set result [dict create]
    dict for {net info} [dict get $first nets] {
        set key [list [dict get $info driver] [lsort [dict get $info sinks]]]
        if {[dict exists $index $key]} {
            dict set result $net [dict get $index $key]
        }
    }
    return $result
}

# MODEL and PLAN with every matched net under its name in FIRST, so that
# check_stable compares a renamed net with the net it was.
proc under_first_names {first model plan} {
    set pairs [same_connectivity $first $model]
    set names [dict create]
    dict for {old new} $pairs {
        dict set names $new $old
    }
    set nets [dict create]
    set entries [dict create]
    dict for {net info} [dict get $model nets] {
        set name [kftcheck::dget $names $net $net]
        dict set nets $name $info
        if {[dict exists $plan nets $net]} {
            dict set entries $name [dict get $plan nets $net]
        }
    }
    dict set model nets $nets
    dict set plan nets $entries
    list $model $plan
}

test drop-7 {the first plan takes every done net through u_lsu, with the lane's done_o on N} -body {
    set plan [rename_first]
    list [lmap net {{done_d[0]} {done_a[0]} {done_b[0]} {done_c[0]}} {dict get $plan nets $net path}] \
        [dict get $plan pins lane {done_o[0]} edge]
} -result {{{u_lane0 u_lsu u_seq} {u_lane1 u_lsu u_seq} {u_lane2 u_lsu u_seq} {u_lane3 u_lsu u_seq}} N}

test drop-8 {after a rename, every net kept by name keeps its route, slots and pins} -body {
    list [llength [unchanged $rename_before $rename_after]] \
        [kftcheck::check_stable $rename_before [rename_first] $rename_after [rename_drop]]
} -result {19 {}}

test drop-9 {every net with unchanged driver and sinks keeps its route and pins under either name} -body {
    set pairs [same_connectivity $rename_before $rename_after]
    lassign [under_first_names $rename_before $rename_after [rename_drop]] model plan
    list [dict size $pairs] [dict get $pairs {done_d[0]}] \
        [kftcheck::check_stable $rename_before [rename_first] $model $plan]
} -result {20 {done_0[0]} {}}

test drop-10 {the renamed net is planned with a path or left unplanned with a reason} -body {
    set plan [rename_drop]
    list [kftcheck::check_status $rename_after $plan] \
        [dict exists $plan nets {done_0[0]}] [dict exists $plan nets {done_d[0]}]
} -result {{} 1 0}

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

# The checkers below corrupt the first plan with done_d renamed by hand,
# not the drop plan, so that a fault of the planner cannot change them.
proc renamed_first {} {
    set plan [rename_first]
    set entry [dict get $plan nets {done_d[0]}]
    dict set plan nets {done_0[0]} [dict replace $entry bus done_0]
    dict unset plan nets {done_d[0]}
    return $plan
}

test drop-checker-3 {a kept net sent the longer way through a lane is caught} -body {
    set plan [renamed_first]
    set net {done_b[0]}
    set hops [dict get $plan nets $net hops]
    set feed [dict create inst u_lane1 master lane kind feed slot done_o_ft0 \
        in {done_o_ft0_in[0]} out {{done_o_ft0_out[0]}} from u_lane2]
    set hops [linsert $hops 1 $feed]
    lset hops 2 [kftcheck::altered [lindex $hops 2] from u_lane1]
    set bad [kftcheck::altered $plan nets $net hops $hops]
    dict set bad nets $net path {u_lane2 u_lane1 u_lsu u_seq}
    list [kftcheck::check_stable $rename_before [rename_first] $rename_after $plan] \
        [kftcheck::check_stable $rename_before [rename_first] $rename_after $bad]
} -result {{} {{done_b[0]: 3 hops before, 4 after}}}

test drop-checker-4 {the lane's done_o moved from N to W is caught} -body {
    set bad [kftcheck::altered [renamed_first] pins lane {done_o[0]} edge W]
    set bad [kftcheck::altered $bad pins lane {done_o[0]} layer M4]
    join [kftcheck::check_stable $rename_before [rename_first] $rename_after $bad] \n
} -match glob -result {*done_a\[0\]: pin lane done_o\[0\] edge N became W*}

test drop-checker-5 {a moved pin of the renamed net escapes the check by name but not by connectivity} -body {
    set plan [kftcheck::move_pin $rename_after [renamed_first] seq {done_i_d[0]} 1]
    set by_name [kftcheck::check_stable $rename_before [rename_first] $rename_after $plan]
    lassign [under_first_names $rename_before $rename_after $plan] model renamed
    set by_connectivity [kftcheck::check_stable $rename_before [rename_first] $model $renamed]
    list [llength $by_name] [llength [lsearch -all -glob $by_connectivity {done_d\[0\]: pin seq done_i_d\[0\] pos *}]]
} -result {0 1}

test drop-checker-6 {the renamed net unplanned without a reason is caught} -body {
    set bad [kftcheck::altered [renamed_first] nets {done_0[0]} status unplanned]
    set bad [kftcheck::altered $bad nets {done_0[0]} reason {}]
    kftcheck::check_status $rename_after $bad
} -result {{done_0[0]: unplanned without a reason}}

cleanupTests
