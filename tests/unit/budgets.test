# Boundary budgets that hold at every site, and feedthrough delays

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set model [kftcheck::mini_chip]

# The same floorplan with a master of its own for every lane, so each lane
# master's budgets are those of its one site.
set copies $model
foreach inst {u_l0 u_l1 u_l2 u_l3} {
    dict set copies masters lane_$inst [dict get $model masters lane]
    dict set copies instances $inst master lane_$inst
}
dict unset copies masters lane

# The row of four lanes with the column at its east end, now with a clock
# from the column, so the lanes sit at clock depths 1 to 4 and the issue
# broadcast taps every lane.
set row [kftcheck::row_model -buses {ld st bc}]
kftcheck::add_clock row u_col

# The lanes in all four orientations, clocked from the upper half of the hub.
set hub [kftcheck::hub_model -clock 1 -split 1]

proc chip_plan {} {
    kftcheck::cached chip {kftcheck::plan $::model}
}

proc copies_plan {} {
    kftcheck::cached copies {kftcheck::plan $::copies}
}

# Feed budget pairs of every feed and tap slot of a master, by bit.
proc slot_pairs {plan master} {
    set result {}
    dict for {name slot} [kftcheck::dget [dict get $plan slots] $master {}] {
        set ins [kftcheck::slot_port_names $plan $master $slot [dict get $slot entry port]]
        foreach exit [dict get $slot exits] {
            set outs [kftcheck::slot_port_names $plan $master $slot [dict get $exit port]]
            if {[dict get $slot kind] eq "tap"} {
                foreach in $ins out $outs {
                    lappend result [list $in $out]
                }
                continue
            }
            foreach out $outs {
                regexp {\[(\d+)\]$} $out -> bit
                set in [lsearch -inline -glob $ins "*\\\[$bit\\\]"]
                lappend result [list $in $out]
            }
        }
    }
    return $result
}

# Budgets of the shared lane that are not the tightest over the sites.
proc loose_ports {plan copies_plan} {
    set bad {}
    dict for {port budget} [dict get $plan budgets lane] {
        if {$port eq "feed"} continue
        set sites {}
        foreach inst {u_l0 u_l1 u_l2 u_l3} {
            if {[dict exists $copies_plan budgets lane_$inst $port]} {
                lappend sites [dict get $copies_plan budgets lane_$inst $port]
            }
        }
        if {$sites eq ""} {
            lappend bad "$port: no site budget"
            continue
        }
        set max [tcl::mathfunc::min {*}[lmap site $sites {dict get $site max}]]
        set min [tcl::mathfunc::max {*}[lmap site $sites {dict get $site min}]]
        if {[dict get $budget max] != $max || [dict get $budget min] != $min} {
            lappend bad "$port: $budget, sites give max $max min $min"
        }
    }
    return $bad
}

test budget-1 {every crossing port of every master has max and min budgets} -body {
    kftcheck::check_budgets $model [chip_plan]
} -result {}

test budget-2 {every feed and tap slot has a feed budget from its input to each output} -body {
    set plan [chip_plan]
    set bad {}
    set count 0
    foreach master [dict keys [dict get $model masters]] {
        foreach pair [slot_pairs $plan $master] {
            incr count
            set budget [kftcheck::feed_budget $plan $master {*}$pair]
            if {![kftcheck::is_budget $budget] || [dict get $budget max] < [dict get $budget min] ||
                [dict get $budget min] < 0} {
                lappend bad "$master $pair: '$budget'"
            }
        }
    }
    list $bad $count
} -result {{} 16}

test budget-3 {the budgets really differ between sites} -body {
    set plan [copies_plan]
    set differ 0
    dict for {port budget} [dict get $plan budgets lane_u_l0] {
        if {$port eq "feed"} continue
        foreach inst {u_l1 u_l2 u_l3} {
            if {[dict exists $plan budgets lane_$inst $port] &&
                [dict get $plan budgets lane_$inst $port] ne $budget} {
                set differ 1
            }
        }
    }
    set differ
} -result 1

test budget-4 {a port used at several sites takes the tightest budget over the sites} -body {
    loose_ports [chip_plan] [copies_plan]
} -result {}

test budget-5 {the lane SDC holds every feed delay and every port delay} -body {
    kftcheck::need master_sdc
    set plan [chip_plan]
    set faults {}
    foreach master {lane lsu seq} {
        lappend faults {*}[kftcheck::check_sdc $model $plan $master [kft::master_sdc $model $plan $master]]
    }
    set faults
} -result {}

test budget-6 {every budget follows from the clock depths and hop counts of its paths} -body {
    kftcheck::check_budget_values $model [chip_plan]
} -result {}

test budget-7 {the same holds on the clocked row and in every orientation} -body {
    set faults {}
    foreach key {row hub} {
        set m [set $key]
        set plan [kftcheck::cached $key {kftcheck::plan $m}]
        lappend faults {*}[kftcheck::check_budgets $m $plan] {*}[kftcheck::check_budget_values $m $plan]
    }
    set faults
} -result {}

test budget-8 {the load input of the row holds the tightest site, L0} -body {
    set plan [kftcheck::cached row {kftcheck::plan $row}]
    list [dict get $plan budgets lane {ld_data_i[0]}] [dict get $plan budgets lane {issue_i[0]}]
} -result {{max 457 min 60} {max 457 min 60}}

test budget-9 {the SDC of every master states its budgets on the clocked row and hub} -body {
    kftcheck::need master_sdc
    set faults {}
    foreach key {row hub} {
        set m [set $key]
        set plan [kftcheck::cached $key {kftcheck::plan $m}]
        foreach master [dict keys [dict get $m masters]] {
            lappend faults {*}[kftcheck::check_sdc $m $plan $master [kft::master_sdc $m $plan $master]]
        }
    }
    set faults
} -result {}

# checkers against corrupted copies of these plans

test budget-checker-1 {a dropped port budget and a dropped feed budget are caught} -body {
    set plan [chip_plan]
    set bad [kftcheck::removed $plan budgets lane {ld_data_i[1]}]
    set feed [dict get $bad budgets lane feed]
    dict unset feed {{ld_data_i_ft0_in[1]} {ld_data_i_ft0_out[1]}}
    set bad [kftcheck::altered $bad budgets lane feed $feed]
    kftcheck::check_budgets $model $bad
} -result {{lane ld_data_i[1]: no budget} {lane: no feed budget from ld_data_i_ft0_in[1] to ld_data_i_ft0_out[1]}}

test budget-checker-2 {a budget looser than its worst site is caught} -body {
    set plan [chip_plan]
    set budget [dict get $plan budgets lane {st_data_o[0]}]
    set bad [kftcheck::altered $plan budgets lane {st_data_o[0]} max [expr {[dict get $budget max] + 60}]]
    llength [loose_ports $bad [copies_plan]]
} -result 1

test budget-checker-3 {an SDC without one feed delay is caught} -body {
    kftcheck::need master_sdc
    set plan [chip_plan]
    set text [kft::master_sdc $model $plan lane]
    set lines [split $text \n]
    set index [lsearch -glob $lines {set_max_delay * -from *ld_data_i_ft0_in?1?*}]
    set text [join [lreplace $lines $index $index] \n]
    kftcheck::check_sdc $model $plan lane $text
} -result {{lane: no set_max_delay from ld_data_i_ft0_in[1] to ld_data_i_ft0_out[1]}}

test budget-checker-4 {a budget one picosecond off its paths is caught} -body {
    set plan [chip_plan]
    set bad [kftcheck::altered $plan budgets lane {cmd_i[1]} min 59]
    kftcheck::check_budget_values $model $bad
} -result {{lane cmd_i[1]: 'max 457 min 59', paths give max 457 min 60}}

test budget-checker-5 {a tap output delay that includes the input delay is caught} -body {
    kftcheck::need master_sdc
    set plan [kftcheck::cached row {kftcheck::plan $row}]
    set text [kft::master_sdc $row $plan lane]
    set text [string map {{-max 397 [get_ports {issue_i_thru_W[2]}]} {-max 337 [get_ports {issue_i_thru_W[2]}]}} $text]
    kftcheck::check_sdc $row $plan lane $text
} -result {{lane issue_i_thru_W[2]: tap output delay -max '337', expected 397}}

cleanupTests
