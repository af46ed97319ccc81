# A late contradiction gives a hop a slot of its own

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# Master m is placed twice, u_m1 between u_a and u_b and u_m2 between u_c
# and u_d. u_b faces only the lower half of u_m1's E edge and u_d only the
# upper half of u_m2's. Bit 0 of bus x runs from u_a to u_b and bit 1 from
# u_c to u_d, each on bit 0 of the end ports q_o and d_i, so both hops at m
# want the same slot bit with no stretch in common. The other halves of
# those E edges face the partitions u_f and u_g, which no net reaches.
proc late_model {{fillers 1}} {
    set w 8640
    set h 17280
    set half 8640
    set m [kftcheck::new_model]
    foreach master {a c m} {
        kftcheck::add_master m $master [kftcheck::new_master $w $h]
    }
    foreach master {b d f g} {
        kftcheck::add_master m $master [kftcheck::new_master $w $half]
    }
    kftcheck::place m u_a a 0 0 N
    kftcheck::place m u_m1 m $w 0 N
    kftcheck::place m u_b b [expr {2 * $w}] 0 N
    if {$fillers} {
        kftcheck::place m u_f f [expr {2 * $w}] $half N
        kftcheck::place m u_g g [expr {2 * $w}] $h N
    } else {
        dict unset m masters f
        dict unset m masters g
    }
    kftcheck::place m u_c c 0 $h N
    kftcheck::place m u_m2 m $w $h N
    kftcheck::place m u_d d [expr {2 * $w}] [expr {$h + $half}] N
    kftcheck::fit_die m
    foreach master {a c} {
        kftcheck::add_ports m $master output {{q_o[0]}}
    }
    foreach master {b d} {
        kftcheck::add_ports m $master input {{d_i[0]}}
    }
    dict set m nets {x[0]} [dict create bus x bit 0 driver {u_a {q_o[0]}} sinks {{u_b {d_i[0]}}}]
    dict set m nets {x[1]} [dict create bus x bit 1 driver {u_c {q_o[0]}} sinks {{u_d {d_i[0]}}}]
    return $m
}

set model [late_model]

# The same case with nothing beyond the other halves of the E edges. Those
# stretches face the die from a distance.
set bare [late_model 0]

proc late_plan {} {
    kftcheck::cached late {kftcheck::plan $::model}
}

# The master-frame stretch of m's E edge that faces OTHER at site INST.
proc facing_stretch {inst other} {
    lassign [kftcheck::touching $::model $inst $other] side lo hi
    set origin [lindex [dict get $::model instances $inst origin] 1]
    list $side [expr {$lo - $origin}] [expr {$hi - $origin}]
}

proc dedicated_lines {text} {
    kftcheck::report_section $text {dedicated}
}

test dedicated-1 {the example has no common stretch for the exit of the shared slot} -body {
    list [facing_stretch u_m1 u_b] [facing_stretch u_m2 u_d] \
        [lindex [kftcheck::facing $model u_m1 E 12000] 2] [lindex [kftcheck::facing $model u_m2 E 20000] 2]
} -result {{E 0 8640} {E 8640 17280} u_f u_g}

test dedicated-2 {both bits are planned} -body {
    set plan [late_plan]
    concat [kftcheck::check_status $model $plan] [lmap net {{x[0]} {x[1]}} {
        kftcheck::dget [dict get $plan nets $net] status {}
    }]
} -result {planned planned}

test dedicated-3 {bit 0 keeps the shared slot, bit 1 gets x_ft_u_m2 at the second copy} -body {
    set plan [late_plan]
    set result {}
    foreach {net inst} {{x[0]} u_m1 {x[1]} u_m2} {
        set hop [kftcheck::hop_at $plan $net $inst]
        lappend result [kftcheck::dget $hop kind {}] [kftcheck::dget $hop slot {}]
    }
    set hop [kftcheck::hop_at $plan {x[1]} u_m2]
    lappend result [kftcheck::dget $hop in {}] [kftcheck::dget $hop out {}]
    lassign $result kind0 slot0
    if {$slot0 in {d_i_ft0 q_o_ft0}} {
        lset result 1 shared
    }
    set result
} -result {feed shared feed x_ft_u_m2 {x_ft_u_m2_in[1]} {{x_ft_u_m2_out[1]}}}

test dedicated-4 {the slot of its own is stored with index -1 and listed in the notes} -body {
    set plan [late_plan]
    set slot [kftcheck::dget [kftcheck::dget [dict get $plan slots] m {}] x_ft_u_m2 {}]
    list [kftcheck::dget $slot kind {}] [kftcheck::dget $slot index {}] [kftcheck::dget $slot users {}] \
        [kftcheck::dget [dict get $plan notes] dedicated {}] [kftcheck::check_dedicated $model $plan]
} -result {feed -1 {{{x[1]} u_m2}} {{net {x[1]} inst u_m2}} {}}

test dedicated-5 {the report lists the hop under the dedicated slots} -body {
    kftcheck::need report
    set plan [late_plan]
    set text [kft::report $model $plan]
    set result [kftcheck::check_report $model $plan $text]
    foreach line [dedicated_lines $text] {
        lappend result [list [kftcheck::names_token $line {x[1]}] [kftcheck::names_token $line u_m2] \
            [kftcheck::names_token $line {x[0]}]]
    }
    set result
} -result {{1 1 0}}

test dedicated-6 {hops meet, classes meet, anchors and pins are legal and every input is driven} -body {
    set plan [late_plan]
    concat [kftcheck::check_hops $model $plan] [kftcheck::check_path_order $model $plan {{x[0]} {x[1]}}] \
        [kftcheck::check_exclusive $model $plan] [kftcheck::check_classes $model $plan] \
        [kftcheck::check_interfaces $model $plan] [kftcheck::check_anchors $model $plan] \
        [kftcheck::check_legal $model $plan] [kftcheck::check_ties $model $plan] \
        [kftcheck::check_slot_bits $model $plan]
} -result {}

test dedicated-7 {the shared exit and the own exit sit in the two halves of m's E edge} -body {
    set plan [late_plan]
    set shared [lindex [kftcheck::dget [kftcheck::hop_at $plan {x[0]} u_m1] out {}] 0]
    set shared_pos [kftcheck::dget [kftcheck::pin $plan m $shared] pos {}]
    set own_pos [kftcheck::dget [kftcheck::pin $plan m {x_ft_u_m2_out[1]}] pos {}]
    list [expr {$shared_pos < 8640}] [expr {$own_pos > 8640}]
} -result {1 1}

test dedicated-8 {the slot of its own survives plan.json} -body {
    kftcheck::need plan_from_json
    set back [kft::plan_from_json [kft::plan_to_json [late_plan]]]
    list [kftcheck::check_dedicated $model $back] [dict get $back slots m x_ft_u_m2 index]
} -result {{} -1}

test dedicated-9 {without the partitions beyond, the same hop gets the same slot, and the plan meets} -body {
    set plan [kftcheck::cached bare {kftcheck::plan $bare}]
    list [kftcheck::dget [kftcheck::hop_at $plan {x[1]} u_m2] slot {}] \
        [concat [kftcheck::check_status $bare $plan] [kftcheck::check_hops $bare $plan] \
            [kftcheck::check_exclusive $bare $plan] [kftcheck::check_classes $bare $plan] \
            [kftcheck::check_interfaces $bare $plan 1] [kftcheck::check_anchors $bare $plan 1] \
            [kftcheck::check_legal $bare $plan] [kftcheck::check_ties $bare $plan] \
            [kftcheck::check_dedicated $bare $plan] [kftcheck::check_slot_bits $bare $plan]]
} -result {x_ft_u_m2 {}}

# checkers against corrupted copies of this plan

test dedicated-checker-1 {a slot of its own missing from the notes, or a stray note, is caught} -body {
    set plan [late_plan]
    set bad [kftcheck::altered $plan notes dedicated {{net {x[0]} inst u_m1}}]
    kftcheck::check_dedicated $model $bad
} -result {{x[1]: slot of its own at u_m2 is not listed} {x[0]: listed at u_m1 without a slot of its own}}

test dedicated-checker-2 {a slot of its own named by a running count is caught} -body {
    set plan [late_plan]
    set slots [dict get $plan slots m]
    dict set slots x_ft_0 [dict get $slots x_ft_u_m2]
    dict unset slots x_ft_u_m2
    set hops [dict get $plan nets {x[1]} hops]
    lset hops 1 [kftcheck::altered [lindex $hops 1] slot x_ft_0]
    set bad [kftcheck::altered $plan slots m $slots]
    kftcheck::check_dedicated $model [kftcheck::altered $bad nets {x[1]} hops $hops]
} -result {{x[1]: slot of its own at u_m2 is 'x_ft_0', not x_ft_u_m2}}

test dedicated-checker-3 {a report without the dedicated section, or without the hop, is caught} -body {
    kftcheck::need report
    set plan [late_plan]
    set text [kft::report $model $plan]
    set none $text
    foreach line [dedicated_lines $text] {
        set none [regsub -all -line "^\\s*[regsub -all {[][\\.*+?(){}^$|]} $line {\\&}]\\s*\n" $none {}]
    }
    set headless [regsub -all -nocase -line {^.*dedicated.*$} $text {}]
    list [lsearch -all -inline -regexp [dedicated_lines $none] {x\[1\]}] \
        [catch {dedicated_lines $headless} message] $message
} -result {{} 1 {the report has no section matching 'dedicated'}}

test dedicated-checker-4 {an own exit moved into the other half breaks the alignment checks} -body {
    set plan [late_plan]
    set bad [kftcheck::altered $plan pins m {x_ft_u_m2_out[1]} pos 4344]
    list [expr {[llength [kftcheck::check_hops $model $bad]] > 0}] \
        [expr {[llength [kftcheck::check_classes $model $bad]] > 0}]
} -result {1 1}

cleanupTests
