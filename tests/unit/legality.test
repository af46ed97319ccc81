# Pin legality: layers, tracks on both sides, shadows, pitch and margins

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# The small first arrangement with an lsu macro shadowing its W edge, a lane
# macro shadowing the lane's E edge facing lsu, and a blockage on seq's W edge.
set model [kftcheck::mini_chip]

proc chip_plan {} {
    kftcheck::cached chip {kftcheck::plan $::model}
}

# Only M6 on W and E edges, and only M7 on S and N edges.
set upper $model
dict set upper settings pin_layers {W M6 E M6 S M7 N M7}

proc upper_plan {} {
    kftcheck::cached upper {kftcheck::plan $::upper}
}

# Three tracks between pins of one layer.
set sparse $model
dict set sparse settings pin_pitch 3

proc sparse_plan {} {
    kftcheck::cached sparse {kftcheck::plan $::sparse}
}

test legal-1 {the model has shadows on the edges that carry pins} -body {
    list [kftcheck::shadows $model lsu W] [kftcheck::shadows $model lane E] [kftcheck::shadows $model seq W]
} -result {{{u_sq_ram 3840 8256}} {{u_rf_ram 11328 13632}} {{u_ib_blk 1920 3840}}}

test legal-2 {every net is planned and every pin is legal} -body {
    set plan [chip_plan]
    concat [kftcheck::check_hops $model $plan] [kftcheck::check_legal $model $plan]
} -result {}

# Pins whose partner on the far side lies in a shadow of that side.
proc facing_shadows {model plan} {
    set bad {}
    dict for {inst info} [dict get $model instances] {
        dict for {port p} [dict get $plan pins [dict get $info master]] {
            set spot [kftcheck::pin_chip $model $plan $inst $port]
            lassign [kftcheck::facing $model $inst [dict get $spot side] [dict get $spot along]] lo hi other oside
            if {$other in {die gap {}}} continue
            set oinfo [dict get $model instances $other]
            set omaster [dict get $oinfo master]
            set local [kftcheck::to_master [dict get $model masters $omaster size] [dict get $oinfo orient] \
                [dict get $oinfo origin] [list [dict get $spot x] [dict get $spot y]]]
            set oedge [kftcheck::chip_side [dict get $oinfo orient] $oside]
            set shadow [kftcheck::in_shadow $model $omaster $oedge [kftcheck::along $oside $local]]
            set partner 0
            foreach q [kftcheck::side_pins $model $plan $other $oside [dict get $spot along] [dict get $spot along]] {
                if {[lindex $q 1] eq [dict get $spot layer]} {
                    set partner 1
                }
            }
            if {$shadow ne "" && $partner} {
                lappend bad "$inst $port faces $shadow of $other"
            }
        }
    }
    set bad
}

test legal-3 {no pin faces a shadow of the far side of its class} -body {
    facing_shadows $model [chip_plan]
} -result {}

test legal-4 {classes meet, interfaces and anchors agree with the floorplan} -body {
    set plan [chip_plan]
    concat [kftcheck::check_classes $model $plan] [kftcheck::check_interfaces $model $plan] \
        [kftcheck::check_anchors $model $plan] [kftcheck::check_exclusive $model $plan]
} -result {}

test legal-5 {with M6 and M7 alone every pin is on them} -body {
    set plan [upper_plan]
    set layers {}
    dict for {master ports} [dict get $plan pins] {
        dict for {port p} $ports {
            lappend layers [dict get $p edge]:[dict get $p layer]
        }
    }
    concat [lsort -unique $layers] [kftcheck::check_hops $upper $plan] [kftcheck::check_legal $upper $plan]
} -result {E:M6 N:M7 S:M7 W:M6}

test legal-6 {a pitch of three tracks is kept} -body {
    set plan [sparse_plan]
    concat [kftcheck::check_hops $sparse $plan] [kftcheck::check_legal $sparse $plan]
} -result {}

# With room on every edge each class takes the first layer of its edge.
test legal-7 {pins take the first allowed layer while it has room} -body {
    set used [dict create]
    dict for {master ports} [dict get [chip_plan] pins] {
        dict for {port p} $ports {
            dict set used [dict get $p edge]:[dict get $p layer] 1
        }
    }
    set reversed $model
    dict set reversed settings pin_layers {W {M6 M4} E {M6 M4} S {M7 M5} N {M7 M5}}
    set second [kftcheck::plan $reversed]
    set flipped [dict create]
    dict for {master ports} [dict get $second pins] {
        dict for {port p} $ports {
            dict set flipped [dict get $p edge]:[dict get $p layer] 1
        }
    }
    list [lsort [dict keys $used]] [lsort [dict keys $flipped]] [kftcheck::check_legal $reversed $second]
} -result {{E:M4 N:M5 S:M5 W:M4} {E:M6 N:M7 S:M7 W:M6} {}}

# checkers against corrupted copies of this plan

proc lane_e_pin {plan} {
    foreach port [lsort -dictionary [dict keys [dict get $plan pins lane]]] {
        set p [dict get $plan pins lane $port]
        if {[dict get $p edge] eq "E" && [dict get $p layer] eq "M4" && [dict get $p pos] < 17280} {
            return $port
        }
    }
    error "no lane pin on M4 of the E edge facing lsu"
}

test legal-checker-1 {a pin moved into a shadow is caught} -body {
    set plan [chip_plan]
    set port [lane_e_pin $plan]
    set bad [kftcheck::altered $plan pins lane $port pos [expr {24 + 48 * 250}]]
    set faults [kftcheck::check_legal $model $bad]
    expr {"lane $port: E 12024 lies in the shadow of u_rf_ram" in $faults}
} -result 1

test legal-checker-2 {a pin moved off its track by 1 dbu is caught} -body {
    set plan [chip_plan]
    set port [lane_e_pin $plan]
    set bad [kftcheck::altered $plan pins lane $port pos [expr {[dict get $plan pins lane $port pos] + 1}]]
    kftcheck::check_legal $model $bad
} -match glob -result {*is not on a M4 track*off the M4 tracks of*}

test legal-checker-3 {a pin put on a layer its edge does not allow is caught} -body {
    set plan [chip_plan]
    set port [lane_e_pin $plan]
    kftcheck::check_legal $model [kftcheck::altered $plan pins lane $port layer M5]
} -match glob -result {*layer M5 is not allowed on edge E*}

test legal-checker-4 {a pin moved next to another one is caught} -body {
    set plan [chip_plan]
    set port [lane_e_pin $plan]
    set others {}
    dict for {name p} [dict get $plan pins lane] {
        if {$name ne $port && [dict get $p edge] eq "E" && [dict get $p layer] eq "M4"} {
            lappend others [dict get $p pos]
        }
    }
    set target [expr {[lindex [lsort -integer $others] 0] + 48}]
    kftcheck::check_legal $model [kftcheck::altered $plan pins lane $port pos $target]
} -match glob -result {*tracks apart*}

test legal-checker-5 {a pin within the edge margin is caught} -body {
    set plan [chip_plan]
    set port [lane_e_pin $plan]
    kftcheck::check_legal $model [kftcheck::altered $plan pins lane $port pos [expr {24 + 48 * 5}]]
} -match glob -result {*within the edge margin*}

test legal-checker-6 {an allowed layer list that is narrower than the plan is caught} -body {
    set plan [chip_plan]
    set m $model
    dict set m settings pin_layers {W M6 E M6 S M7 N M7}
    set layers [dict create]
    dict for {master ports} [dict get $plan pins] {
        dict for {port p} $ports {
            dict set layers [dict get $p layer] 1
        }
    }
    if {![dict exists $layers M4] && ![dict exists $layers M5]} {
        error "the plan uses neither M4 nor M5, so this corruption shows nothing"
    }
    llength [kftcheck::check_legal $m $plan]
} -match regexp -result {^[1-9]\d*$}

test legal-checker-7 {a shadow added on the far side of a lane pin is caught} -body {
    set plan [chip_plan]
    set port [lane_e_pin $plan]
    set pos [dict get $plan pins lane $port pos]
    set m $model
    kftcheck::add_obstacle m lsu u_new macro [list 576 [expr {$pos / 192 * 192}] 2688 [expr {$pos / 192 * 192 + 192}]]
    expr {"u_l1 $port faces u_new of u_lsu" in [facing_shadows $m $plan]}
} -result 1

cleanupTests
