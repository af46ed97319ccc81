# Slot bits and widths agree with the nets on each slot

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set chip [kftcheck::mini_chip]
set row [kftcheck::row_model -buses {ld st bc}]
kftcheck::add_clock row u_col
set hub [kftcheck::hub_model -clock 1 -split 1]

# Two lanes west of a column. Bits 0, 1 and 5 of each lane's ld_data_i come
# from the column on a bus of their own, so u_l0's bits cross u_l1. Bits 2,
# 3 and 4 are one broadcast to both lanes. The feed slot of the load bits
# thus carries bits 0, 1 and 5 only, and the tap slot bits 2 to 4.
proc sparse_model {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master 17280 17280]
    kftcheck::add_master m col [kftcheck::new_master 17280 17280]
    kftcheck::place m u_l0 lane 0 0 N
    kftcheck::place m u_l1 lane 17280 0 N
    kftcheck::place m u_col col 34560 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m lane input [kftcheck::bits ld_data_i 6]
    foreach j {0 1} {
        foreach b {0 1 5} {
            kftcheck::add_ports m col output [list "ld$j\_o\[$b\]"]
            dict set m nets "ld_l$j\[$b\]" [dict create bus ld_l$j bit $b \
                driver [list u_col "ld$j\_o\[$b\]"] sinks [list [list u_l$j "ld_data_i\[$b\]"]]]
        }
    }
    foreach b {2 3 4} {
        kftcheck::add_ports m col output [list "bc_o\[$b\]"]
        dict set m nets "bc\[$b\]" [dict create bus bc bit $b driver [list u_col "bc_o\[$b\]"] \
            sinks [list [list u_l0 "ld_data_i\[$b\]"] [list u_l1 "ld_data_i\[$b\]"]]]
    }
    return $m
}
set sparse [sparse_model]

proc plan_of {key} {
    kftcheck::cached $key {kftcheck::plan [set ::$key]}
}

# A slot's bits from plan.json as parsed JSON, master to slot to bits.
proc json_bits {plan} {
    kftcheck::need plan_to_json
    set parsed [json::json2dict [kft::plan_to_json $plan]]
    set result [dict create]
    dict for {master slots} [dict get $parsed slots] {
        dict for {name slot} $slots {
            dict set result $master $name [list [dict get $slot bits] [dict get $slot width]]
        }
    }
    return $result
}

test slots-1 {bits and width of every slot match its nets on the usual models} -body {
    set faults {}
    foreach key {chip row hub} {
        lappend faults {*}[kftcheck::check_slot_bits [set $key] [plan_of $key]]
    }
    set faults
} -result {}

test slots-2 {the sparse model plans and meets} -body {
    set plan [plan_of sparse]
    concat [kftcheck::check_status $sparse $plan] [kftcheck::check_hops $sparse $plan] \
        [kftcheck::check_classes $sparse $plan] [kftcheck::check_legal $sparse $plan] \
        [kftcheck::check_ties $sparse $plan]
} -result {}

test slots-3 {the load feed slot carries bits 0, 1 and 5 and nothing else} -body {
    set plan [plan_of sparse]
    set feeds {}
    dict for {name slot} [dict get $plan slots lane] {
        if {[dict get $slot kind] eq "feed"} {
            lappend feeds $name [dict get $slot bits] [dict get $slot width]
        }
    }
    set ports [lsort -dictionary [lsearch -all -inline -regexp [dict keys [dict get $plan pins lane]] {^ld_data_i_ft\d+_(in|out)\[}]]
    list $feeds $ports [kftcheck::check_slot_bits $sparse $plan]
} -result {{ld_data_i_ft0 {0 1 5} 3} {{ld_data_i_ft0_in[0]} {ld_data_i_ft0_in[1]} {ld_data_i_ft0_in[5]} {ld_data_i_ft0_out[0]} {ld_data_i_ft0_out[1]} {ld_data_i_ft0_out[5]}} {}}

test slots-4 {the tap slot of the broadcast carries bits 2 to 4} -body {
    set plan [plan_of sparse]
    set taps {}
    dict for {name slot} [dict get $plan slots lane] {
        if {[dict get $slot kind] eq "tap"} {
            lappend taps [dict get $slot bits] [dict get $slot width]
        }
    }
    set taps
} -result {{2 3 4} 3}

test slots-5 {a scalar slot has the one bit {}} -body {
    set plan [plan_of chip]
    list [dict get $plan slots lane clk_thru bits] [llength [dict get $plan slots lane clk_thru bits]] \
        [dict get $plan slots lane clk_thru width]
} -result {{{}} 1 1}

test slots-6 {plan.json holds the same bits and widths} -body {
    set bad {}
    foreach key {chip sparse hub} {
        set plan [plan_of $key]
        set parsed [json_bits $plan]
        dict for {master slots} [dict get $plan slots] {
            dict for {name slot} $slots {
                lassign [kftcheck::dget [kftcheck::dget $parsed $master {}] $name {}] bits width
                if {$bits ne [dict get $slot bits] || $width != [dict get $slot width]} {
                    lappend bad "$key $master $name: plan.json '$bits' $width, plan '[dict get $slot bits]' [dict get $slot width]"
                }
            }
        }
        lappend bad {*}[kftcheck::check_slot_bits [set $key] [kft::plan_from_json [kft::plan_to_json $plan]]]
    }
    set bad
} -result {}

test slots-7 {after a netlist drop the widened slots list the new bits} -body {
    set before [kftcheck::mini_chip -packed 0 -data 4]
    set after [kftcheck::mini_chip -packed 0 -data 6 -tag 2]
    set first [kftcheck::plan $before]
    set plan [kftcheck::plan $after $first]
    list [kftcheck::check_slot_bits $after $plan] [dict get $plan slots lane ld_data_i_ft0 bits]
} -result {{} {0 1 2 3 4 5}}

# checkers against corrupted copies of these plans

test slots-checker-1 {a bit dropped from a slot, or one added, is caught} -body {
    set plan [plan_of sparse]
    set dropped [kftcheck::altered $plan slots lane ld_data_i_ft0 bits {0 1}]
    set added [kftcheck::altered $plan slots lane ld_data_i_ft0 bits {0 1 2 5}]
    list [kftcheck::check_slot_bits $sparse $dropped] [kftcheck::check_slot_bits $sparse $added]
} -result {{{lane ld_data_i_ft0: bits '0 1', the nets use '0 1 5'} {lane ld_data_i_ft0: width '3' for 2 bits} {lane ld_data_i_ft0: pin ld_data_i_ft0_in[5] carries a bit outside '0 1'} {lane ld_data_i_ft0: pin ld_data_i_ft0_out[5] carries a bit outside '0 1'}} {{lane ld_data_i_ft0: bits '0 1 2 5', the nets use '0 1 5'} {lane ld_data_i_ft0: width '3' for 4 bits} {lane ld_data_i_ft0: bit '2' has no pin ld_data_i_ft0_in[2]} {lane ld_data_i_ft0: bit '2' has no pin ld_data_i_ft0_out[2]}}}

test slots-checker-2 {bits out of order, a wrong width and a lost user are caught} -body {
    set plan [plan_of chip]
    set bad [kftcheck::altered $plan slots lane ld_data_i_ft0 bits {0 2 1 3}]
    set bad [kftcheck::altered $bad slots lane cmd_i_ft0 width 2]
    set users [lrange [dict get $plan slots lane done_o_ft0 users] 1 end]
    set bad [kftcheck::altered $bad slots lane done_o_ft0 users $users]
    llength [kftcheck::check_slot_bits $chip $bad]
} -result 3

test slots-checker-3 {a hop moved to another bit of its slot is caught} -body {
    set plan [plan_of sparse]
    set net {ld_l0[5]}
    set hops [dict get $plan nets $net hops]
    set index [lsearch -index 1 -exact [lmap hop $hops {list x [dict get $hop kind]}] feed]
    lset hops $index [kftcheck::altered [lindex $hops $index] out {{ld_data_i_ft0_out[4]}}]
    kftcheck::check_slot_bits $sparse [kftcheck::altered $plan nets $net hops $hops]
} -match glob -result {*ld_l0\[5\]: hop at u_l1 uses slot lane ld_data_i_ft0 with bits '4 5'*}

cleanupTests
