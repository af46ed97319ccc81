# Broadcasts over repeated lanes: one tap slot per bit, the same at every site

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# issue[3:0] from the column at the east end to u_l0 .. u_l3
set model [kftcheck::row_model -lanes 4 -width 4 -buses bc]

# The same bus from a column in the middle of the row, u_l2 and u_l3 mirrored.
proc both_sides_model {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master 17280 34560]
    kftcheck::add_master m col [kftcheck::new_master 17280 34560]
    kftcheck::place m u_l0 lane 0 0 N
    kftcheck::place m u_l1 lane 17280 0 N
    kftcheck::place m u_col col 34560 0 N
    kftcheck::place m u_l2 lane 51840 0 FN
    kftcheck::place m u_l3 lane 69120 0 FN
    kftcheck::fit_die m
    kftcheck::add_ports m lane input [kftcheck::bits issue_i 4]
    kftcheck::add_ports m col output [kftcheck::bits issue_o 4]
    kftcheck::add_bus_net m issue 4 {u_col issue_o 0} {{u_l0 issue_i 0} {u_l1 issue_i 0} {u_l2 issue_i 0} {u_l3 issue_i 0}}
    return $m
}
set both [both_sides_model]

proc row_plan {} {
    kftcheck::cached row {kftcheck::plan $::model}
}

proc both_plan {} {
    kftcheck::cached both {kftcheck::plan $::both}
}

proc lane_hops {plan net} {
    lmap hop [dict get $plan nets $net hops] {
        if {[dict get $hop master] ne "lane"} continue
        set hop
    }
}

test broadcast-1 {every bit of the broadcast is planned} -body {
    set plan [row_plan]
    lmap net [lsort [dict keys [dict get $model nets]]] {
        kftcheck::dget [dict get $plan nets $net] status {}
    }
} -result {planned planned planned planned}

test broadcast-2 {every site reads its own input port} -body {
    set plan [row_plan]
    set bad {}
    foreach b {0 1 2 3} {
        set net "issue\[$b\]"
        foreach inst {u_l0 u_l1 u_l2 u_l3} {
            set hop [kftcheck::hop_at $plan $net $inst]
            if {$hop eq "" || [kftcheck::dget $hop in {}] ne "issue_i\[$b\]"} {
                lappend bad "$net at $inst: $hop"
            }
        }
    }
    set bad
} -result {}

test broadcast-3 {one tap slot per bit, the same at every site} -body {
    set plan [row_plan]
    set result {}
    foreach b {0 1 2 3} {
        set taps {}
        set kinds {}
        foreach hop [lane_hops $plan "issue\[$b\]"] {
            lappend kinds [dict get $hop inst] [dict get $hop kind]
            if {[dict get $hop kind] eq "tap"} {
                lappend taps [list [dict get $hop slot] [dict get $hop in] [lrange [dict get $hop out] 0 end]]
            }
        }
        lappend result [llength [lsort -unique $taps]] [dict get [dict create {*}$kinds] u_l0]
    }
    set result
} -result {1 sink 1 sink 1 sink 1 sink}

test broadcast-4 {taps at u_l3, u_l2 and u_l1 exit the master's W edge} -body {
    set plan [row_plan]
    set result {}
    foreach inst {u_l3 u_l2 u_l1 u_l0} {
        set hop [kftcheck::hop_at $plan {issue[1]} $inst]
        lappend result $inst [kftcheck::dget $hop kind {}] [lrange [kftcheck::dget $hop out {}] 0 end]
    }
    set result
} -result {u_l3 tap {{issue_i_thru_W[1]}} u_l2 tap {{issue_i_thru_W[1]}} u_l1 tap {{issue_i_thru_W[1]}} u_l0 sink {}}

test broadcast-5 {the lane master gains four tap ports and no feed slot} -body {
    set plan [row_plan]
    set added [lsearch -all -inline -not -glob [lsort -dictionary [dict keys [dict get $plan pins lane]]] {issue_i\[*}]
    set feeds {}
    dict for {name slot} [kftcheck::dget [dict get $plan slots] lane {}] {
        if {[kftcheck::dget $slot kind {}] eq "feed"} {
            lappend feeds $name
        }
    }
    list $added $feeds
} -result {{{issue_i_thru_W[0]} {issue_i_thru_W[1]} {issue_i_thru_W[2]} {issue_i_thru_W[3]}} {}}

test broadcast-6 {hops meet, classes meet, pins are legal and every input is driven} -body {
    set plan [row_plan]
    concat [kftcheck::check_hops $model $plan] [kftcheck::check_exclusive $model $plan] \
        [kftcheck::check_classes $model $plan] [kftcheck::check_anchors $model $plan] \
        [kftcheck::check_legal $model $plan] [kftcheck::check_ties $model $plan]
} -result {}

# The issue bus of the first arrangement leaves the column on both sides.
test broadcast-7 {a broadcast to lanes on both sides of the column} -body {
    set plan [both_plan]
    set bad {}
    foreach b {0 1 2 3} {
        foreach inst {u_l0 u_l1 u_l2 u_l3} {
            set hop [kftcheck::hop_at $plan "issue\[$b\]" $inst]
            if {$hop eq "" || [kftcheck::dget $hop in {}] ne "issue_i\[$b\]"} {
                lappend bad "issue\[$b\] at $inst does not read its own port"
            }
        }
    }
    concat $bad [kftcheck::check_hops $both $plan] [kftcheck::check_classes $both $plan] \
        [kftcheck::check_legal $both $plan] [kftcheck::check_ties $both $plan]
} -result {}

# checkers against corrupted copies of this plan

test broadcast-checker-1 {a site that reads a slot instead of its own port is caught} -body {
    set plan [row_plan]
    set hops [dict get $plan nets {issue[0]} hops]
    set index 0
    foreach hop $hops {
        if {[dict get $hop inst] eq "u_l2"} {
            lset hops $index [kftcheck::altered $hop in {issue_i_thru_W[0]}]
        }
        incr index
    }
    kftcheck::check_hops $model [kftcheck::altered $plan nets {issue[0]} hops $hops]
} -match glob -result {*no hop enters sink u_l2 issue_i\[0\]*}

test broadcast-checker-2 {a tap exit moved by one track is caught} -body {
    set plan [row_plan]
    set bad [kftcheck::move_pin $model $plan lane {issue_i_thru_W[2]} 1]
    list [llength [kftcheck::check_hops $model $bad]] [llength [kftcheck::check_classes $model $bad]]
} -match regexp -result {^[1-9]\d* [1-9]\d*$}

cleanupTests
