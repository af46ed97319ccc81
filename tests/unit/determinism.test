# The same model gives the same plan.json text

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set model [kftcheck::mini_chip]

proc reversed {d} {
    set result [dict create]
    foreach key [lreverse [dict keys $d]] {
        dict set result $key [dict get $d $key]
    }
    return $result
}

# The first lines where two texts differ, so a failure shows its cause.
proc differences {a b} {
    set result {}
    foreach x [split $a \n] y [split $b \n] {
        if {$x ne $y && [llength $result] < 4} {
            lappend result [string trim $x] [string trim $y]
        }
    }
    return $result
}

proc json_of {m} {
    kftcheck::need plan_to_json
    kft::plan_to_json [kftcheck::plan $m]
}

test determinism-1 {planning the same model twice gives identical plan.json text} -body {
    set first [kftcheck::cached first {json_of $model}]
    set second [json_of $model]
    list [expr {[string length $first] > 1000}] [differences $first $second]
} -result {1 {}}

# plan.json also records the planner's runtime, which no two runs share.
test determinism-4 {two runs differ in nothing but the runtime} -body {
    set first [kftcheck::cached plan {kftcheck::plan $model}]
    set second [kftcheck::plan $model]
    foreach plan {first second} {
        if {[dict exists [set $plan] notes seconds]} {
            dict set $plan notes seconds 0
        }
    }
    differences [kft::plan_to_json $first] [kft::plan_to_json $second]
} -result {}

# Key order in the text may follow the model, but every value of the plan
# must be the same.
test determinism-2 {the order in which nets, instances and masters are listed changes no value} -body {
    set first [kftcheck::cached plan {kftcheck::plan $model}]
    set m $model
    dict set m nets [reversed [dict get $m nets]]
    dict set m instances [reversed [dict get $m instances]]
    dict set m masters [reversed [dict get $m masters]]
    set second [kftcheck::plan $m]
    lmap key {version settings interfaces nets slots classes pins ties budgets} {
        if {[kftcheck::deep_equal [kftcheck::dget $first $key {}] [kftcheck::dget $second $key {}]]} continue
        set key
    }
} -result {}

test determinism-3 {a planner run in a fresh interpreter gives the same text} -body {
    set first [kftcheck::cached first {json_of $model}]
    set child [interp create]
    $child eval [list set ::auto_path $::auto_path]
    $child eval {package require kft}
    set second [$child eval [list kft::plan_to_json [$child eval [list kft::plan $model]]]]
    interp delete $child
    differences $first $second
} -result {}

test determinism-checker-1 {the text comparison sees one changed pin} -body {
    kftcheck::need plan_to_json
    set plan [kftcheck::plan $model]
    set port [kftcheck::find_pin $plan lane ld_data_i*]
    set bad [kftcheck::move_pin $model $plan lane $port 1]
    expr {[kft::plan_to_json $bad] eq [kftcheck::cached first {json_of $model}]}
} -result 0

cleanupTests
