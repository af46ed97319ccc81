# plan.json round trip

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set model [kftcheck::mini_chip]

proc chip_plan {} {
    kftcheck::cached chip {kftcheck::plan $::model}
}

proc text_of {plan} {
    kftcheck::need plan_to_json
    kft::plan_to_json $plan
}

test json-1 {plan.json is JSON with every key of the specification} -body {
    set parsed [json::json2dict [text_of [chip_plan]]]
    set missing [lmap key {version settings interfaces nets slots classes pins ties budgets notes} {
        if {[dict exists $parsed $key]} continue
        set key
    }]
    list $missing [dict get $parsed version]
} -result {{} 1}

test json-2 {plan.json holds no key that the specification does not define} -body {
    set parsed [json::json2dict [text_of [chip_plan]]]
    lmap key [dict keys $parsed] {
        if {$key in {version settings interfaces nets slots classes pins ties stages budgets notes}} continue
        set key
    }
} -result {}

test json-3 {reading plan.json back gives the same plan} -body {
    kftcheck::need plan_from_json
    set plan [chip_plan]
    kftcheck::plan_differences [kft::plan_from_json [text_of $plan]] $plan
} -result {}

test json-4 {reading plan.json back keeps everything the specification defines} -body {
    kftcheck::need plan_from_json
    set plan [chip_plan]
    kftcheck::plan_differences [kftcheck::spec_view [kft::plan_from_json [text_of $plan]]] \
        [kftcheck::spec_view $plan]
} -result {}

test json-5 {writing the plan read back gives the same text} -body {
    kftcheck::need plan_from_json
    set text [text_of [chip_plan]]
    expr {[text_of [kft::plan_from_json $text]] eq $text}
} -result 1

test json-6 {a plan read back still places every pin where the original does} -body {
    kftcheck::need chip_pins
    set plan [chip_plan]
    set back [kft::plan_from_json [text_of $plan]]
    list [expr {[kftcheck::pin_table $back] eq [kftcheck::pin_table $plan]}] \
        [kftcheck::check_hops $model $back] [kftcheck::check_classes $model $back]
} -result {1 {} {}}

test json-7 {the hand-made plan survives the round trip} -body {
    kftcheck::need plan_from_json
    set hand [kftcheck::hand_plan]
    kftcheck::deep_equal [kft::plan_from_json [kft::plan_to_json $hand]] $hand
} -result 1

test json-8 {scalar nets keep an empty bit and one-element lists stay lists} -body {
    kftcheck::need plan_from_json
    set back [kft::plan_from_json [text_of [chip_plan]]]
    set driver [kftcheck::hop_at $back {memop[0]} u_seq]
    list [dict get $back nets clk bit] [llength [dict get $back nets {memop[0]} path]] \
        [dict get $driver out] [llength [dict get $driver out]]
} -result {{} 2 {{memop_o[0]}} 1}

proc rounded {budget} {
    dict map {corner value} $budget {kftcheck::ps $value}
}

test json-9 {the hop settings survive the round trip} -body {
    kftcheck::need plan_from_json
    set m [kftcheck::altered $model settings hop_wire {max 0.5 min 0.125}]
    set m [kftcheck::altered $m settings tap_delay {max 70 min 20}]
    set plan [kftcheck::cached custom {kftcheck::plan $m}]
    set text [text_of $plan]
    set back [kft::plan_from_json $text]
    set parsed [json::json2dict $text]
    lmap name {hop_delay hop_wire tap_delay} {
        list $name [rounded [dict get $back settings $name]] [rounded [dict get $parsed settings $name]]
    }
} -result {{hop_delay {max 30 min 6} {max 30 min 6}} {hop_wire {max 0.5 min 0.125} {max 0.5 min 0.125}} {tap_delay {max 70 min 20} {max 70 min 20}}}

test json-10 {a plan records the default hop settings it used} -body {
    kftcheck::need plan_from_json
    set m $model
    foreach name {hop_delay hop_wire tap_delay} {
        dict unset m settings $name
    }
    set plan [kftcheck::cached bare {kftcheck::plan $m}]
    set back [kft::plan_from_json [text_of $plan]]
    lmap name {hop_delay hop_wire tap_delay} {
        list $name [rounded [kftcheck::dget [dict get $plan settings] $name {}]] \
            [rounded [kftcheck::dget [dict get $back settings] $name {}]]
    }
} -result {{hop_delay {max 30 min 6} {max 30 min 6}} {hop_wire {max 0.75 min 0.1} {max 0.75 min 0.1}} {tap_delay {max 60 min 0} {max 60 min 0}}}

test json-11 {every hop's to list survives the round trip, one-element lists and chip ports included} -body {
    kftcheck::need plan_from_json
    set m [kftcheck::worked_model]
    set plan [kftcheck::cached worked {kftcheck::plan $m}]
    set back [kft::plan_from_json [text_of $plan]]
    set lost {}
    dict for {net entry} [dict get $plan nets] {
        foreach hop [dict get $entry hops] other [dict get $back nets $net hops] {
            set want [kftcheck::dget $hop to {}]
            set got [kftcheck::dget $other to {}]
            if {![dict exists $other to] || [llength $got] != [llength $want] || $got ne $want} {
                lappend lost "$net [kftcheck::dget $hop inst {}]: '$want' became '$got'"
            }
        }
    }
    set result [list $lost]
    foreach {net inst} {nb_die0 u_l0 clk {} clk u_lsu {ld_data_l0[0]} u_l3} {
        set to [dict get [kftcheck::hop_at $back $net $inst] to]
        lappend result [llength $to] [lindex $to 0]
    }
    set result
} -result {{} 1 die:nb_die0 1 u_seq 2 u_l3 1 u_l2}

test json-12 {corner_ratio survives the round trip, and a plan records its default} -body {
    kftcheck::need plan_from_json
    set m [kftcheck::altered $model settings corner_ratio 3.0]
    set plan [kftcheck::cached ratio {kftcheck::plan $m}]
    set text [text_of $plan]
    set bare [kftcheck::removed $model settings corner_ratio]
    set default [kft::plan_from_json [text_of [kftcheck::cached bare_ratio {kftcheck::plan $bare}]]]
    lmap value [list [dict get [kft::plan_from_json $text] settings corner_ratio] \
                    [dict get [json::json2dict $text] settings corner_ratio] \
                    [kftcheck::dget [dict get $default settings] corner_ratio {}]] {
        expr {[string is double -strict $value] ? [kftcheck::ps $value] : "'$value'"}
    }
} -result {3 3 2}

test json-checker-2 {the comparison sees a hop setting lost in the round trip} -body {
    set plan [chip_plan]
    list [kftcheck::plan_differences [kftcheck::removed $plan settings hop_wire] $plan] \
        [kftcheck::plan_differences [kftcheck::altered $plan settings tap_delay {max 60 min 15}] $plan]
} -result {settings settings}

test json-checker-1 {the comparison sees a value lost in the round trip} -body {
    set plan [chip_plan]
    set lost [kftcheck::removed $plan nets clk hops]
    list [kftcheck::deep_equal $lost $plan] [kftcheck::plan_differences $lost $plan] \
        [kftcheck::plan_differences [kftcheck::spec_view $lost] [kftcheck::spec_view $plan]]
} -result {0 {{nets clk}} {{nets clk}}}

test json-checker-3 {the comparison of the specified keys sees a hop's to lost} -body {
    set plan [chip_plan]
    set hops [dict get $plan nets clk hops]
    lset hops 1 [dict remove [lindex $hops 1] to]
    kftcheck::plan_differences [kftcheck::spec_view [kftcheck::altered $plan nets clk hops $hops]] [kftcheck::spec_view $plan]
} -result {{nets clk}}

cleanupTests
