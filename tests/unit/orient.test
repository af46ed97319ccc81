# One lane pin set placed in the four orientations N, FN, FS and S

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# Two lanes per quadrant around a tall hub. Each lane has its own load and
# store bus to the hub, so the outer lane of each quadrant needs one slot per
# bit each way, shared by all eight copies.
set model [kftcheck::hub_model -per 2 -data 3]
set clocked [kftcheck::hub_model -per 2 -data 3 -clock 1 -split 1]

proc hub_plan {} {
    kftcheck::cached hub {kftcheck::plan $::model}
}

proc clocked_plan {} {
    kftcheck::cached clocked {kftcheck::plan $::clocked}
}

test orient-1 {the model uses every orientation} -body {
    lsort -unique [lmap {inst info} [dict get $model instances] {dict get $info orient}]
} -result {FN FS N S}

test orient-2 {every net is planned and consecutive hops meet} -body {
    set plan [hub_plan]
    concat [kftcheck::check_hops $model $plan] [kftcheck::check_exclusive $model $plan]
} -result {}

test orient-3 {the pins of each class coincide in chip coordinates} -body {
    set plan [hub_plan]
    concat [kftcheck::check_classes $model $plan] [kftcheck::check_interfaces $model $plan] \
        [kftcheck::check_anchors $model $plan]
} -result {}

test orient-4 {the single pin set is legal and driven at every site} -body {
    set plan [hub_plan]
    concat [kftcheck::check_legal $model $plan] [kftcheck::check_ties $model $plan]
} -result {}

test orient-5 {one feed slot per bit each way serves all eight copies} -body {
    set plan [hub_plan]
    set slots {}
    dict for {net info} [dict get $model nets] {
        foreach hop [dict get $plan nets $net hops] {
            if {[dict get $hop kind] eq "feed"} {
                lappend slots [list [string range $net 0 1] [dict get $hop in]]
            }
        }
    }
    set slots [lsort -unique $slots]
    list [llength [lsearch -all -index 0 $slots ld]] [llength [lsearch -all -index 0 $slots st]]
} -result {3 3}

test orient-6 {outer lanes in every orientation enter by the slot} -body {
    set plan [hub_plan]
    set result {}
    foreach inst {u_bw1 u_be1 u_tw1 u_te1} {
        set near [string replace $inst end end 0]
        set hop [kftcheck::hop_at $plan "ld_[string range $inst 2 end]\[0\]" $near]
        lappend result [dict get $model instances $near orient] [kftcheck::dget $hop kind {}] [kftcheck::dget $hop in {}]
    }
    set result
} -result {N feed {ld_data_i_ft0_in[0]} FN feed {ld_data_i_ft0_in[0]} FS feed {ld_data_i_ft0_in[0]} S feed {ld_data_i_ft0_in[0]}}

test orient-7 {kft::chip_pins agrees with the transforms of the tests in every orientation} -body {
    set plan [hub_plan]
    kftcheck::need chip_pins
    set chip [kft::chip_pins $model $plan]
    set bad {}
    dict for {inst info} [dict get $model instances] {
        dict for {port p} [dict get $plan pins [dict get $info master]] {
            set spot [kftcheck::pin_chip $model $plan $inst $port]
            set got [kftcheck::dget [kftcheck::dget $chip $inst {}] $port {}]
            if {[list [kftcheck::dget $got layer {}] [kftcheck::dget $got x {}] [kftcheck::dget $got y {}]] ne
                [list [dict get $spot layer] [dict get $spot x] [dict get $spot y]]} {
                lappend bad "$inst $port: '$got', expected [kftcheck::spot_text $spot]"
            }
        }
    }
    set bad
} -result {}

# The clock needs one tap exit per hub edge and lane, so its hub is split in two.
test orient-8 {a clock broadcast from the hub reaches every orientation} -body {
    set plan [clocked_plan]
    set bad {}
    foreach inst [dict keys [dict get $clocked instances]] {
        set hop [kftcheck::hop_at $plan clk $inst]
        if {[kftcheck::dget $hop in {}] ne "clk"} {
            lappend bad "$inst reads '[kftcheck::dget $hop in {}]'"
        }
    }
    concat $bad [kftcheck::check_hops $clocked $plan] [kftcheck::check_classes $clocked $plan] \
        [kftcheck::check_legal $clocked $plan] [kftcheck::check_ties $clocked $plan]
} -result {}

test orient-9 {resolving in every orientation on the planned floorplan changes no pin} -body {
    kftcheck::need resolve
    set result {}
    foreach {m plan} [list $model [hub_plan] $clocked [clocked_plan]] {
        if {[catch {kft::resolve $m $plan} again]} {
            lappend result "error: $again"
        } else {
            lappend result [expr {[kftcheck::pin_table $again] eq [kftcheck::pin_table $plan]}]
        }
    }
    set result
} -result {1 1}

# checkers against corrupted copies of this plan

test orient-checker-1 {a lane pin moved by one track is caught at the mirrored sites} -body {
    set plan [hub_plan]
    set bad [kftcheck::move_pin $model $plan lane {ld_data_i_ft0_out[1]} 1]
    set faults [concat [kftcheck::check_hops $model $bad] [kftcheck::check_classes $model $bad]]
    set sites {}
    foreach fault $faults {
        foreach inst {u_bw0 u_be0 u_tw0 u_te0} {
            if {[string first $inst $fault] >= 0} {
                lappend sites $inst
            }
        }
    }
    lsort -unique $sites
} -result {u_be0 u_bw0 u_te0 u_tw0}

test orient-checker-2 {an orientation mapped wrongly by the checker's caller is caught} -body {
    set plan [hub_plan]
    set wrong $model
    dict set wrong instances u_te0 orient FN
    dict set wrong instances u_te1 orient FN
    llength [kftcheck::check_hops $wrong $plan]
} -match regexp -result {^[1-9]\d*$}

cleanupTests
