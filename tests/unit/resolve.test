# Classes resolved again from their anchors after a reshape or a move

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# The planned floorplan carries a spare lane macro in the middle of the lane,
# too far from any edge to shadow it, so no class can be anchored on it.
proc base_model {args} {
    set m [kftcheck::mini_chip {*}$args]
    set w [lindex [dict get $m masters lane size] 0]
    kftcheck::add_obstacle m lane u_spare macro [list 6912 21120 [expr {$w - 6912}] 23040]
    return $m
}
proc base_plan {} {
    kftcheck::cached $::variant.base {kftcheck::plan $::model}
}

proc resolved {key m} {
    kftcheck::need resolve
    kftcheck::cached $::variant.$key [list kft::resolve $m [base_plan]]
}

proc meets {m plan} {
    concat [kftcheck::check_hops $m $plan] [kftcheck::check_classes $m $plan] \
        [kftcheck::check_anchors $m $plan] [kftcheck::check_legal $m $plan]
}

# A lane macro moved next to the E edge, over the track of one class.
proc shadow_case {} {
    set base [base_plan]
    set chosen {}
    dict for {port p} [dict get $base pins lane] {
        if {[dict get $p edge] eq "E" && [string match ld_data_i* $port]} {
            set chosen [list $port [dict get $p pos] [dict get $p class]]
            break
        }
    }
    if {$chosen eq ""} {
        error "no lane load pin on the E edge"
    }
    lassign $chosen port pos class
    set lo [expr {$pos / 192 * 192}]
    set m $::model
    set w [lindex [dict get $m masters lane size] 0]
    set obstacles {}
    foreach o [dict get $m masters lane obstacles] {
        if {[dict get $o name] eq "u_spare"} {
            dict set o rect [list [expr {$w - 4416}] $lo [expr {$w - 576}] [expr {$lo + 192}]]
        }
        lappend obstacles $o
    }
    dict set m masters lane obstacles $obstacles
    set hit {}
    dict for {port p} [dict get $base pins lane] {
        if {[dict get $p edge] eq "E" && [dict get $p pos] >= $lo && [dict get $p pos] <= $lo + 192} {
            lappend hit [dict get $p class]
        }
    }
    list $m $hit
}

# Every case runs on the small chip with its clock and again without it, so
# a fault of the clock taps shows apart from the anchors.
foreach {variant options} {clocked {} unclocked {-clock 0}} {
    set model [base_model {*}$options]

    test resolve-$variant-1 {the base plan meets} -body {
        concat [meets $model [base_plan]] [kftcheck::check_interfaces $model [base_plan]]
    } -result {}

    test resolve-$variant-2 {resolving on the planned floorplan changes no pin} -body {
        set again [resolved same $model]
        expr {[kftcheck::pin_table $again] eq [kftcheck::pin_table [base_plan]]}
    } -result 1

    # lsu grows by 8.64 um and seq shrinks by as much, so seq moves up.
    set raised [base_model {*}$options -lsu_h 25920 -seq_h 17280]

    test resolve-$variant-3 {the column split rises by 8.64 um and every class still meets} -body {
        meets $raised [resolved raised $raised]
    } -result {}

    # Every lane is 8.64 um wider, so u_l1, the column and the east lanes move.
    set wide [base_model {*}$options -lane_w 25920]

    test resolve-$variant-4 {a wider lane moves its neighbors and every class still meets} -body {
        meets $wide [resolved wide $wide]
    } -result {}

    # The whole chip moves by 8.64 um in x and y.
    set shifted [base_model {*}$options -x0 8640 -y0 8640]

    test resolve-$variant-5 {a moved chip keeps every pin on its master and shifts it on the chip} -body {
        set plan [resolved shifted $shifted]
        set base [base_plan]
        set bad [meets $shifted $plan]
        if {[kftcheck::pin_table $plan] ne [kftcheck::pin_table $base]} {
            lappend bad "master pins changed"
        }
        dict for {inst info} [dict get $model instances] {
            dict for {port p} [dict get $base pins [dict get $info master]] {
                set a [kftcheck::pin_chip $model $base $inst $port]
                set b [kftcheck::pin_chip $shifted $plan $inst $port]
                if {[dict get $b x] - [dict get $a x] != 8640 || [dict get $b y] - [dict get $a y] != 8640} {
                    lappend bad "$inst $port"
                }
            }
        }
        set bad
    } -result {}

    test resolve-$variant-6 {the resolved plans describe the new interfaces} -body {
        concat [kftcheck::check_interfaces $raised [resolved raised $raised]] \
            [kftcheck::check_interfaces $wide [resolved wide $wide]] \
            [kftcheck::check_interfaces $shifted [resolved shifted $shifted]]
    } -result {}

    test resolve-$variant-7 {a class under a moved shadow stops the resolve and is named} -body {
        kftcheck::need resolve
        lassign [shadow_case] moved hit
        lassign [kftcheck::errorcode_of {kft::resolve $moved [base_plan]}] code message
        set named 0
        foreach class $hit {
            if {[kftcheck::names_token $message $class]} {
                set named 1
            }
        }
        list $code $named
    } -result {{KFT REPLAY shadow} 1}

    # u_l2 is no longer mirrored, so the interface u_seq.E-u_l2.E is gone.
    test resolve-$variant-8 {a class whose anchor interface is gone stops the resolve} -body {
        kftcheck::need resolve
        set m $model
        dict set m instances u_l2 orient N
        dict set m instances u_l3 orient N
        lindex [kftcheck::errorcode_of {kft::resolve $m [base_plan]}] 0
    } -result {KFT REPLAY partner}

    # checkers against corrupted copies of the resolved plan

    test resolve-$variant-checker-1 {a seq pin left behind by the split is caught} -body {
        set plan [resolved raised $raised]
        set port [kftcheck::find_pin $plan seq cmd_o_l1*]
        set bad [kftcheck::move_pin $raised $plan seq $port -180]
        list [expr {[llength [kftcheck::check_classes $raised $bad]] > 0}] \
            [expr {[llength [kftcheck::check_anchors $raised $bad]] > 0}] \
            [expr {[llength [kftcheck::check_hops $raised $bad]] > 0}]
    } -result {1 1 1}

    test resolve-$variant-checker-2 {the base plan does not meet on the raised split} -body {
        expr {[llength [meets $raised [base_plan]]] > 0}
    } -result 1

    test resolve-$variant-checker-3 {a pin under the moved shadow is illegal} -body {
        lassign [shadow_case] moved hit
        expr {[llength [kftcheck::check_legal $moved [base_plan]]] > 0}
    } -result 1
}

cleanupTests
