# Shared feedthrough slots on a row of four lanes, both bus directions

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# Four N lanes u_l0 .. u_l3 with the column at the east end, four bits each
# way per lane. Load data to u_l0 crosses u_l3, u_l2 and u_l1.
set model [kftcheck::row_model -lanes 4 -width 4 -buses {ld st}]

proc row_plan {} {
    kftcheck::cached row {kftcheck::plan $::model}
}

proc nets_of {pattern} {
    lsort -dictionary [lsearch -all -inline -glob [dict keys [dict get $::model nets]] $pattern]
}

# Distinct feed slot bits used at lane sites, as {slot in-port}.
proc feed_bits {plan pattern} {
    set result {}
    foreach net [nets_of $pattern] {
        foreach hop [dict get $plan nets $net hops] {
            if {[dict get $hop kind] eq "feed"} {
                lappend result [list [dict get $hop master] [dict get $hop in]]
            }
        }
    }
    lsort -unique $result
}

test chain-1 {every load and store net is planned} -body {
    set plan [row_plan]
    set bad {}
    dict for {net info} [dict get $model nets] {
        if {[kftcheck::dget [kftcheck::dget [dict get $plan nets] $net {}] status {}] ne "planned"} {
            lappend bad $net
        }
    }
    set bad
} -result {}

test chain-2 {three shared slots per bit each way} -body {
    set plan [row_plan]
    list [llength [feed_bits $plan ld_data_*]] [llength [feed_bits $plan st_data_*]]
} -result {12 12}

test chain-3 {the slots are named from the own port bus and index} -body {
    set plan [row_plan]
    set names {}
    foreach port [dict keys [dict get $plan pins lane]] {
        if {[regexp {^(ld_data_i|st_data_o)_ft(\d+)_(in|out)\[(\d+)\]$} $port -> bus k dir bit]} {
            dict lappend names "$bus $dir" "$k.$bit"
        }
    }
    set result {}
    foreach key {{ld_data_i in} {ld_data_i out} {st_data_o in} {st_data_o out}} {
        lappend result [lsort -dictionary [kftcheck::dget $names $key {}]]
    }
    set result
} -result [lrepeat 4 {0.0 0.1 0.2 0.3 1.0 1.1 1.2 1.3 2.0 2.1 2.2 2.3}]

test chain-4 {load data counts hops still ahead, store data hops already passed} -body {
    set plan [row_plan]
    set result {}
    foreach net {{ld_data_l0[2]} {st_data_l0[2]}} {
        lappend result [lrange [dict get $plan nets $net path] 0 end]
        foreach hop [dict get $plan nets $net hops] {
            if {[dict get $hop kind] eq "feed"} {
                lappend result [list [dict get $hop inst] [dict get $hop in] [lrange [dict get $hop out] 0 end]]
            }
        }
    }
    set result
} -result {{u_col u_l3 u_l2 u_l1 u_l0} {u_l3 {ld_data_i_ft2_in[2]} {{ld_data_i_ft2_out[2]}}} {u_l2 {ld_data_i_ft1_in[2]} {{ld_data_i_ft1_out[2]}}} {u_l1 {ld_data_i_ft0_in[2]} {{ld_data_i_ft0_out[2]}}} {u_l0 u_l1 u_l2 u_l3 u_col} {u_l1 {st_data_o_ft0_in[2]} {{st_data_o_ft0_out[2]}}} {u_l2 {st_data_o_ft1_in[2]} {{st_data_o_ft1_out[2]}}} {u_l3 {st_data_o_ft2_in[2]} {{st_data_o_ft2_out[2]}}}}

test chain-5 {no two nets on one slot at one site} -body {
    kftcheck::check_exclusive $model [row_plan]
} -result {}

test chain-6 {consecutive hops meet in chip coordinates} -body {
    set plan [row_plan]
    concat [kftcheck::check_hops $model $plan] \
        [kftcheck::check_path_order $model $plan [dict keys [dict get $model nets]]]
} -result {}

test chain-7 {members of every class meet across every abutment} -body {
    set plan [row_plan]
    concat [kftcheck::check_classes $model $plan] [kftcheck::check_interfaces $model $plan] \
        [kftcheck::check_anchors $model $plan]
} -result {}

test chain-8 {every pin is legal} -body {
    kftcheck::check_legal $model [row_plan]
} -result {}

test chain-9 {every slot lists its users and ports} -body {
    set plan [row_plan]
    set bad {}
    set used [dict create]
    foreach net [dict keys [dict get $model nets]] {
        foreach hop [dict get $plan nets $net hops] {
            if {[dict get $hop kind] eq "feed"} {
                dict lappend used [dict get $hop slot] [list $net [dict get $hop inst]]
            }
        }
    }
    dict for {slot users} $used {
        if {![dict exists $plan slots lane $slot]} {
            lappend bad "$slot: not in the slots of lane"
            continue
        }
        set info [dict get $plan slots lane $slot]
        if {[kftcheck::dget $info kind {}] ne "feed"} {
            lappend bad "$slot: kind [kftcheck::dget $info kind {}]"
        }
        foreach user $users {
            if {$user ni [kftcheck::dget $info users {}]} {
                lappend bad "$slot: user $user is not listed"
            }
        }
    }
    set bad
} -result {}

test chain-10 {kft::chip_pins agrees with the transforms of the tests} -body {
    set plan [row_plan]
    kftcheck::need chip_pins
    set chip [kft::chip_pins $model $plan]
    set bad {}
    dict for {inst info} [dict get $model instances] {
        dict for {port p} [dict get $plan pins [dict get $info master]] {
            set spot [kftcheck::pin_chip $model $plan $inst $port]
            set want [list [dict get $spot layer] [dict get $spot x] [dict get $spot y]]
            if {![dict exists $chip $inst $port]} {
                lappend bad "$inst $port missing"
                continue
            }
            set got [dict get $chip $inst $port]
            if {[list [kftcheck::dget $got layer {}] [kftcheck::dget $got x {}] [kftcheck::dget $got y {}]] ne $want} {
                lappend bad "$inst $port: $got, expected $want"
            }
        }
    }
    set bad
} -result {}

test chain-11 {interfaces are named after their instances and master edges, west or south first} -body {
    set plan [row_plan]
    set bad {}
    foreach iface [dict get $plan interfaces] {
        set a [dict get $iface a]
        set b [dict get $iface b]
        if {[dict get $b inst] eq "die"} {
            set pattern "^[dict get $a inst]\\.[dict get $a edge]-die(\\.\\d+)?\$"
        } else {
            set pattern "^[dict get $a inst]\\.[dict get $a edge]-[dict get $b inst]\\.[dict get $b edge]\$"
            set side [kftcheck::chip_side [dict get $model instances [dict get $a inst] orient] [dict get $a edge]]
            if {$side ni {E N}} {
                lappend bad "[dict get $iface id]: side a is the $side side"
            }
        }
        if {![regexp $pattern [dict get $iface id]]} {
            lappend bad "[dict get $iface id] does not follow $pattern"
        }
    }
    list [llength [dict get $plan interfaces]] $bad
} -result {16 {}}

test chain-12 {the bits of every bus group are placed in index order} -body {
    set plan [row_plan]
    set groups [dict create]
    dict for {port p} [dict get $plan pins lane] {
        if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
            dict lappend groups "$base [dict get $p edge] [dict get $p layer]" [list $bit [dict get $p pos]]
        }
    }
    set bad {}
    dict for {group bits} $groups {
        set positions [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
        if {$positions ne [lsort -integer $positions]} {
            lappend bad "$group: $positions"
        }
    }
    set bad
} -result {}

# checkers against corrupted copies of this plan

test chain-checker-1 {a slot exit moved by one track is caught} -body {
    set plan [row_plan]
    set bad [kftcheck::move_pin $model $plan lane {ld_data_i_ft0_out[1]} 1]
    list [llength [kftcheck::check_hops $model $bad]] [llength [kftcheck::check_classes $model $bad]] \
        [llength [kftcheck::check_path_order $model $bad [nets_of ld_data_l0*]]]
} -match regexp -result {^[1-9]\d* [1-9]\d* [1-9]\d*$}

test chain-checker-2 {two nets on one slot are caught} -body {
    set plan [row_plan]
    set net {ld_data_l1[0]}
    set other {ld_data_l0[0]}
    set hops [dict get $plan nets $net hops]
    set taken [kftcheck::hop_at $plan $other u_l2]
    set index 0
    foreach hop $hops {
        if {[dict get $hop inst] eq "u_l2"} {
            lset hops $index [kftcheck::altered $hop in [dict get $taken in]]
        }
        incr index
    }
    kftcheck::check_exclusive $model [kftcheck::altered $plan nets $net hops $hops]
} -match glob -result {*carries*}

test chain-checker-3 {an extra slot bit shows in the count} -body {
    set plan [row_plan]
    set net {ld_data_l0[3]}
    set hops [dict get $plan nets $net hops]
    set index 0
    foreach hop $hops {
        if {[dict get $hop inst] eq "u_l2"} {
            lset hops $index [kftcheck::altered $hop in {ld_data_i_ft7_in[3]}]
        }
        incr index
    }
    llength [feed_bits [kftcheck::altered $plan nets $net hops $hops] ld_data_*]
} -result 13

cleanupTests
