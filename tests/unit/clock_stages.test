# Clock passes whose extra stages cost clock_stage_delay

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set staged_delay {max 57 min 17}

# Settings of their own for the cost formula, with STAGE as the
# clock_stage_delay (left out when STAGE is none).
proc cost_settings {stage} {
    set settings [dict create stage_length 64 hop_delay {max 30 min 6} hop_wire {max 0.75 min 0.1} \
        clock_hop_delay {max 103 min 36} clock_hop_wire {max 0.37 min 0.28}]
    if {$stage ne "none"} {
        dict set settings clock_stage_delay $stage
    }
    return $settings
}

proc costs {settings lengths kind} {
    kftcheck::need planner::pair_cost
    lmap length $lengths {
        set cost [kft::planner::pair_cost $settings $length $kind]
        list $length [kftcheck::ps [dict get $cost max]] [kftcheck::ps [dict get $cost min]]
    }
}

# u_a (a lane of 17.28 by 138.24 um) abuts the clock host u_seq (8.64 by
# 138.24 um) along its whole E edge. u_seq's S, N and E edges face the die,
# and the clock enters on E, the stretch nearest u_a. u_seq drives q into
# u_a, and u_a drives r back. The preferred points put u_seq's clk pin at
# 133.416 um on E and the lane's clk pin at LANE_CLOCK on E.
proc host_model {lane_clock stage} {
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master 17280 138240]
    kftcheck::add_master m seq [kftcheck::new_master 8640 138240]
    kftcheck::place m u_a lane 0 0 N
    kftcheck::place m u_seq seq 17280 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m lane input [kftcheck::bits d_i 1]
    kftcheck::add_ports m lane output [kftcheck::bits r_o 1]
    kftcheck::add_ports m seq output [kftcheck::bits q_o 1]
    kftcheck::add_ports m seq input [kftcheck::bits r_i 1]
    kftcheck::add_bus_net m q 1 {u_seq q_o 0} {{u_a d_i 0}}
    kftcheck::add_bus_net m r 1 {u_a r_o 0} {{u_seq r_i 0}}
    kftcheck::add_clock m u_seq
    dict set m masters lane preferred [dict create clk [list 17280 $lane_clock] \
        {d_i[0]} {17280 69144} {r_o[0]} {17280 80184}]
    dict set m masters seq preferred {clk {8640 133416}}
    if {$stage ne "none"} {
        dict set m settings clock_stage_delay $stage
    }
    return $m
}

# far clock exit, three stages
proc far_model {stage} {
    host_model 4824 $stage
}

# near clock exit, one stage
proc near_model {stage} {
    host_model 130008 $stage
}

proc plan_of {key model} {
    kftcheck::cached $key {kftcheck::plan $model}
}

proc rounded {budget} {
    dict map {corner value} $budget {kftcheck::ps $value}
}

proc host_budgets {plan} {
    list [rounded [dict get $plan budgets lane {d_i[0]}]] [rounded [dict get $plan budgets seq {q_o[0]}]] \
        [rounded [dict get $plan budgets lane {r_o[0]}]] [rounded [dict get $plan budgets seq {r_i[0]}]] \
        [rounded [kftcheck::feed_budget $plan seq clk clk_thru_W]]
}

proc clock_hops {model plan} {
    set result {}
    foreach line [kftcheck::report_section [kft::report $model $plan] {^CLOCK HOPS}] {
        if {[regexp {^clk\s+(\S+)\s+(\S+) > (\S+) to (\S+) ([\d.]+) um (\d+) stages?, ([\d.]+) ps slow, ([\d.]+) ps fast$} \
                $line -> inst in out target length stages slow fast]} {
            lappend result [list $inst $in $out $target $length $stages $slow $fast]
        }
    }
    return $result
}

# the cost of a pair

# Lengths of 40 and 64 um are one stage, 100 and 128 um two, 177.9 um
# three. Without the setting, c+ = n x 103 + 0.37 L and c- = n x 36 +
# 0.28 L: 177.9 um gives 309 + 65.823 = 374.8 and 108 + 49.812 = 157.8.
test clock-stages-1 {without clock_stage_delay every stage of a clock pair costs clock_hop_delay} -body {
    list [costs [cost_settings none] {40 64 100 128 177.9} clock] \
        [costs [cost_settings {}] {40 64 100 128 177.9} clock]
} -result {{{40 117.8 47.2} {64 126.7 53.9} {100 243 100} {128 253.4 107.8} {177.9 374.8 157.8}} {{40 117.8 47.2} {64 126.7 53.9} {100 243 100} {128 253.4 107.8} {177.9 374.8 157.8}}}

# With it, c+ = 103 + (n - 1) x 57 + 0.37 L and c- = 36 + (n - 1) x 17 +
# 0.28 L. One stage costs as before. 100 um gives 160 + 37 = 197 and 53 +
# 28 = 81, 128 um 160 + 47.36 = 207.4 and 53 + 35.84 = 88.8, and 177.9 um
# 217 + 65.823 = 282.8 and 70 + 49.812 = 119.8.
test clock-stages-2 {with clock_stage_delay only one stage of a clock pair costs clock_hop_delay} -body {
    costs [cost_settings $staged_delay] {40 64 100 128 177.9} clock
} -result {{40 117.8 47.2} {64 126.7 53.9} {100 197 81} {128 207.4 88.8} {177.9 282.8 119.8}}

# h+ = n x 30 + 0.75 L and h- = n x 6 + 0.1 L whatever the clock settings:
# 100 um gives 60 + 75 = 135 and 12 + 10 = 22, 150 um 90 + 112.5 = 202.5
# and 18 + 15 = 33.
test clock-stages-3 {a data pair never takes clock_stage_delay} -body {
    list [costs [cost_settings none] {40 100 150} data] [costs [cost_settings $staged_delay] {40 100 150} data]
} -result {{{40 60 10} {100 135 22} {150 202.5 33}} {{40 60 10} {100 135 22} {150 202.5 33}}}

# budgets behind a staged clock pass

# u_seq's clock pass runs 8.64 um across and 133.416 - 4.824 = 128.592 um
# down, L = 137.232 um, three stages. Without the setting c+ = 309 +
# 50.776 = 359.8 and c- = 108 + 38.425 = 146.4. q passes no hop, so u_a's
# d_i holds c- = 146.4 and both ends of q get floor((900 + 359.8) / 2) =
# 629, r floor((900 - 359.8) / 2) = 270. The clock tap's limit is c+ + 30
# + 60 = 449.8 and, as a data tap, 3 x 6 + 13.723 + 6 = 37.7.
test clock-stages-4 {the budgets behind a three-stage clock pass without the setting} -body {
    set plan [plan_of far [far_model none]]
    list [dict get [kftcheck::pin $plan lane clk] pos] [dict get [kftcheck::pin $plan seq clk] pos] \
        [dict get [kftcheck::pin $plan seq clk_thru_W] pos] {*}[host_budgets $plan]
} -result {4824 133416 4824 {max 629 min 146.4} {max 629 min 0} {max 270 min 0} {max 270 min 0} {max 449.8 min 37.7}}

# With {max 57 min 17}, c+ = 103 + 114 + 50.776 = 267.8 and c- = 36 + 34 +
# 38.425 = 108.4, so d_i holds 2 x (36 - 17) = 38 ps less. q gets
# floor(1167.8 / 2) = 583, r floor(632.2 / 2) = 316, and the clock tap
# 267.8 + 90 = 357.8 with its minimum unchanged.
test clock-stages-5 {with the setting the sink behind the staged clock pass holds (n - 1) x (36 - 17) ps less} -body {
    set plan [plan_of far_staged [far_model $staged_delay]]
    list [dict get [kftcheck::pin $plan lane clk] pos] {*}[host_budgets $plan]
} -result {4824 {max 583 min 108.4} {max 583 min 0} {max 316 min 0} {max 316 min 0} {max 357.8 min 37.7}}

# At 130.008 um the pass is 8.64 + 3.408 = 12.048 um, one stage, c+ = 103
# + 4.458 = 107.5 and c- = 36 + 3.373 = 39.4 either way. q gets
# floor(1007.5 / 2) = 503, r floor(792.5 / 2) = 396, and the clock tap
# 107.5 + 90 = 197.5 and 6 + 1.205 + 6 = 13.2.
test clock-stages-6 {a single-stage clock pass gives the same budgets with and without the setting} -body {
    set plain [plan_of near [near_model none]]
    set staged [plan_of near_staged [near_model $staged_delay]]
    list [dict get [kftcheck::pin $plain lane clk] pos] [host_budgets $plain] [host_budgets $staged]
} -result {130008 {{max 503 min 39.4} {max 503 min 0} {max 396 min 0} {max 396 min 0} {max 197.5 min 13.2}} {{max 503 min 39.4} {max 503 min 0} {max 396 min 0} {max 396 min 0} {max 197.5 min 13.2}}}

# The lane's SDC states d_i as T - M and -N, 1000 - 583 = 417 and -108.4
# with the setting, 371 and -146.4 without. seq's clock tap limit follows
# c+.
test clock-stages-7 {the master SDCs carry the staged clock costs} -body {
    kftcheck::need master_sdc
    set result {}
    foreach key {far far_staged} stage [list none $staged_delay] {
        set m [far_model $stage]
        set plan [plan_of $key $m]
        lassign [kftcheck::sdc_values [kft::master_sdc $m $plan lane]] delays
        lassign [kftcheck::sdc_values [kft::master_sdc $m $plan seq]] - limits
        lappend result [kftcheck::ps [kftcheck::sdc_delay $delays {d_i[0]} input max]] \
            [kftcheck::ps [kftcheck::sdc_delay $delays {d_i[0]} input min]] \
            [kftcheck::ps [dict get $limits {clk clk_thru_W} max]] [kftcheck::ps [dict get $limits {clk clk_thru_W} min]]
    }
    set result
} -result {371 -146.4 449.8 37.7 417 -108.4 357.8 37.7}

test clock-stages-8 {the report's clock hops show the staged costs} -body {
    set result {}
    foreach key {far far_staged near_staged} m [list [far_model none] [far_model $staged_delay] [near_model $staged_delay]] {
        lappend result {*}[clock_hops $m [plan_of $key $m]]
    }
    set result
} -result {{u_seq clk clk_thru_W u_a 137.2 3 359.8 146.4} {u_seq clk clk_thru_W u_a 137.2 3 267.8 108.4} {u_seq clk clk_thru_W u_a 12.0 1 107.5 39.4}}

# the setting in plan.json

# A model without the setting and one that sets it empty give the same
# plan.json text, which names no clock_stage_delay.
test clock-stages-9 {a plan made without the setting does not record it} -body {
    kftcheck::need plan_to_json
    set plain [plan_of far [far_model none]]
    set empty [plan_of far_empty [far_model {}]]
    set text [kft::plan_to_json $plain]
    list [dict exists $plain settings clock_stage_delay] [dict exists $empty settings clock_stage_delay] \
        [string first clock_stage_delay $text] [expr {$text eq [kft::plan_to_json $empty]}] \
        [dict exists [json::json2dict $text] settings clock_hop_delay]
} -result {0 0 -1 1 1}

test clock-stages-10 {a plan made with the setting records it, and it survives plan.json} -body {
    kftcheck::need plan_from_json
    set plan [plan_of far_staged [far_model $staged_delay]]
    set text [kft::plan_to_json $plan]
    set back [kft::plan_from_json $text]
    list [dict get $plan settings clock_stage_delay] [dict get [json::json2dict $text] settings clock_stage_delay] \
        [dict get $back settings clock_stage_delay]
} -result {{max 57 min 17} {max 57 min 17} {max 57 min 17}}

# the configuration

set work [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] kft_clock_stages_[pid]]
file delete -force $work
file mkdir $work
foreach name {tech.lef top.v top.def m.v m.def} {
    close [open [file join $work $name] w]
}

# Reading a configuration only checks that its files can be read, so empty
# ones do.
proc config_with {name options} {
    set file [file join $::work $name.cfg]
    set handle [open $file w]
    puts $handle "lef tech.lef\ntop -verilog top.v -def top.def -module top\nmaster m -verilog m.v -def m.def"
    foreach {option value} $options {
        puts $handle [list option $option $value]
    }
    close $handle
    return $file
}

test clock-stages-11 {clock_stage_delay is read from the configuration, empty or with max and min} -body {
    kftcheck::need read_config
    set staged [kft::read_config [config_with staged [list clock_stage_delay $staged_delay]]]
    set empty [kft::read_config [config_with empty {clock_stage_delay {}}]]
    list [dict get $staged options clock_stage_delay] [dict get $empty options clock_stage_delay]
} -result {{max 57 min 17} {}}

test clock-stages-12 {a malformed clock_stage_delay is an input error that names it} -body {
    kftcheck::need read_config
    set result {}
    foreach value {57 {max 57} {min 17} {max 57 min} {max x min 17} {max 57 min {}} {max 57 min 17 typ}} {
        lassign [kftcheck::errorcode_of [list kft::read_config [config_with bad [list clock_stage_delay $value]]]] \
            code message
        lappend result [list $value $code [kftcheck::names_token $message clock_stage_delay]]
    }
    set result
} -result {{57 {KFT INPUT config} 1} {{max 57} {KFT INPUT config} 1} {{min 17} {KFT INPUT config} 1} {{max 57 min} {KFT INPUT config} 1} {{max x min 17} {KFT INPUT config} 1} {{max 57 min {}} {KFT INPUT config} 1} {{max 57 min 17 typ} {KFT INPUT config} 1}}

# the shared checks

test clock-stages-13 {the shared checks find no fault in the plan behind the staged clock pass} -body {
    kftcheck::need master_sdc
    set m [far_model $staged_delay]
    set plan [plan_of far_staged $m]
    set faults [concat [kftcheck::check_status $m $plan] [kftcheck::check_budget_values $m $plan]]
    foreach master {lane seq} {
        lappend faults {*}[kftcheck::check_sdc $m $plan $master [kft::master_sdc $m $plan $master]]
    }
    set faults
} -result {}

cleanupTests
file delete -force $work
