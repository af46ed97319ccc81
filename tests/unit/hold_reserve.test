# The split of a crossing with hold_reserve and output_reserve

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set worked [kftcheck::worked_model]

# The worked example of the budget rules with settings added by name and
# value, planned once per key.
proc worked_with {key args} {
    set m $::worked
    foreach {name value} $args {
        dict set m settings $name $value
    }
    list $m [kftcheck::cached $key {kftcheck::plan $m}]
}

proc rounded {budget} {
    dict map {corner value} $budget {kftcheck::ps $value}
}

# Budgets of PLAN as {MASTER PORT {max M min N}} for each MASTER PORT pair.
proc budgets_of {plan pairs} {
    lmap {master port} $pairs {
        list $master $port [rounded [dict get $plan budgets $master $port]]
    }
}

proc text_of {plan} {
    kftcheck::need plan_to_json
    kft::plan_to_json $plan
}

# The clocked row of four lanes and the lanes in all four orientations, as
# in the budget tests, and the fixed-cost row for round warning figures.
set row [kftcheck::row_model -buses {ld st bc}]
kftcheck::add_clock row u_col
set hub [kftcheck::hub_model -clock 1 -split 1]
set chip [kftcheck::mini_chip]
set fixed [kftcheck::altered $row settings hop_wire {max 0 min 0}]
set fixed [kftcheck::altered $fixed settings clock_hop_delay {max 30 min 15}]
set fixed [kftcheck::altered $fixed settings clock_hop_wire {max 0 min 0}]

# the rule alone

# Rows of reserve_shift as {r R O floor(A/2) N}: the store path of the
# worked example with R = 40 (40 against 292 - 250 = 42), the same path
# with O = 292 and 291, the load path to L3 (2 x 62.5 / 2 rounds up to
# 63), the load path to L0 at r = 2.5 (132.5 up to 133), no setting, R = 0
# (66 moves), a product that floating point puts a hair above 55, and a
# path with nothing left.
test hold-formula-1 {the time moved is half of r x (N + R) rounded up, as far as the driver keeps O} -body {
    lmap case {{2.0 40 250 292 0} {2.0 40 292 292 0} {2.0 40 291 292 0} {2.0 40 250 472 22.5}
              {2.5 40 250 472 66} {2.0 {} 250 472 66} {2.0 0 250 472 66} {2.2 10 0 500 40} {2.0 40 250 -8 0}} {
        kftcheck::reserve_shift {*}$case
    }
} -result {40 0 1 63 133 0 66 55 0}

# without the setting

test hold-1 {an empty hold_reserve leaves every budget and plan.json as a plan without the setting} -body {
    kftcheck::need plan_to_json
    lassign [worked_with plain] m plain
    lassign [worked_with empty hold_reserve {}] m empty
    lassign [worked_with lone_output hold_reserve {} output_reserve 400] m lone
    set bare [kftcheck::cached chip {kftcheck::plan $::chip}]
    set chip_empty [kftcheck::plan [kftcheck::altered $chip settings hold_reserve {}]]
    set text [text_of $plain]
    set parsed [dict get [json::json2dict $text] settings]
    list [expr {[text_of $empty] eq $text}] [expr {[text_of $lone] eq $text}] \
        [expr {[text_of $chip_empty] eq [text_of $bare]}] [kftcheck::plan_differences $empty $plain] \
        [lmap key {hold_reserve output_reserve} {dict exists $parsed $key}] \
        [lmap key {hold_reserve output_reserve} {dict exists $plain settings $key}] \
        [budgets_of $empty {lane {ld_data_i[0]} lane {st_data_o[0]} lane {issue_i[1]} lane nb_i lsu {st_data_i[8]} seq {issue_o[0]}}]
} -result {1 1 1 {} {0 0} {0 0} {{lane {ld_data_i[0]} {max 472 min 66}} {lane {st_data_o[0]} {max 292 min 0}} {lane {issue_i[1]} {max 405 min 88.5}} {lane nb_i {max 472 min 22.5}} {lsu {st_data_i[8]} {max 427 min 0}} {seq {issue_o[0]} {max 405 min 0}}}}

# with the setting

# The worked example at T(1-m) = 900 and r = 2, with R = 40 and O = 250.
# Each path as A, floor(A/2), N and then S = min(ceil(r(N+R)/2), H - O):
#   store from L0:  585, 292, 0     S = min(40, 42) = 40
#   load to L0:     945, 472, 66    S = min(106, 222) = 106
#   load to L3:     945, 472, 22.5  S = min(ceil(62.5), 222) = 63
#   issue to L0:    810, 405, 88.5  S = min(ceil(128.5), 155) = 129
# lsu's st_data_i[0] and ld_data_o[0] and ld_data_o[6] are set by one path
# each: 292 + 40, 472 - 106 and 472 - 63. The lane's st_data_o[0] takes
# 292 - 40 from L0, whose half is the smallest of the five store paths.
# seq's issue_o[0] takes 405 - 129 and the lane's issue_i 405 + 129 from
# the path to L0, the tightest of the broadcast. Every minimum stays.
test hold-2 {with hold_reserve the sink's maximum grows and the driver's shrinks by S} -body {
    lassign [worked_with r40 hold_reserve 40] m plan
    budgets_of $plan {lsu {st_data_i[0]} lane {st_data_o[0]} lsu {ld_data_o[0]} lsu {ld_data_o[6]}
                      seq {issue_o[0]} lane {issue_i[0]}}
} -result {{lsu {st_data_i[0]} {max 332 min 0}} {lane {st_data_o[0]} {max 252 min 0}} {lsu {ld_data_o[0]} {max 366 min 0}} {lsu {ld_data_o[6]} {max 409 min 0}} {seq {issue_o[0]} {max 276 min 0}} {lane {issue_i[0]} {max 534 min 88.5}}}

# With O = 292 the store path from L0 has H = O, which does not exceed O,
# so nothing moves (292 each). The store path from L1 keeps A = 675, so
# H = 337 and S = min(40, 45) = 40 (lsu st_data_i[2] 377). The issue path
# to L0 moves min(129, 405 - 292) = 113, leaving seq exactly O, and the
# lane's issue_i 405 + 113 = 518. The load path to L0 still moves 106. With
# O = 291 the store path from L0 moves 1 ps and the issue path 114.
test hold-3 {output_reserve bounds the time moved, and a half within it stays even} -body {
    lassign [worked_with o292 hold_reserve 40 output_reserve 292] m plan
    lassign [worked_with o291 hold_reserve 40 output_reserve 291] m near
    list [budgets_of $plan {lsu {st_data_i[0]} lane {st_data_o[0]} lsu {st_data_i[2]} seq {issue_o[0]}
                            lane {issue_i[0]} lsu {ld_data_o[0]}}] \
        [budgets_of $near {lsu {st_data_i[0]} lane {st_data_o[0]} seq {issue_o[0]} lane {issue_i[0]}}]
} -result {{{lsu {st_data_i[0]} {max 292 min 0}} {lane {st_data_o[0]} {max 292 min 0}} {lsu {st_data_i[2]} {max 377 min 0}} {seq {issue_o[0]} {max 292 min 0}} {lane {issue_i[0]} {max 518 min 88.5}} {lsu {ld_data_o[0]} {max 366 min 0}}} {{lsu {st_data_i[0]} {max 293 min 0}} {lane {st_data_o[0]} {max 291 min 0}} {seq {issue_o[0]} {max 291 min 0}} {lane {issue_i[0]} {max 519 min 88.5}}}}

# At r = 2.5 the load path to L0 moves ceil(2.5 x 106 / 2) = 133 and the
# store path from L0 min(50, 42) = 42. A reserve of 0 is set, not empty, so
# the load paths still move half of r x N: 66 to L0 and ceil(22.5) = 23 to
# L3, while the store path, with N = 0, moves nothing.
test hold-4 {corner_ratio scales the time moved, and hold_reserve 0 still moves half of r x N} -body {
    lassign [worked_with ratio hold_reserve 40 corner_ratio 2.5] m ratio
    lassign [worked_with zero hold_reserve 0] m zero
    list [budgets_of $ratio {lsu {ld_data_o[0]} lsu {st_data_i[0]} lane {st_data_o[0]}}] \
        [budgets_of $zero {lsu {ld_data_o[0]} lsu {ld_data_o[6]} lsu {st_data_i[0]}}] \
        [kftcheck::dget [dict get $zero settings] hold_reserve none]
} -result {{{lsu {ld_data_o[0]} {max 339 min 0}} {lsu {st_data_i[0]} {max 334 min 0}} {lane {st_data_o[0]} {max 250 min 0}}} {{lsu {ld_data_o[0]} {max 406 min 0}} {lsu {ld_data_o[6]} {max 449 min 0}} {lsu {st_data_i[0]} {max 292 min 0}}} 0}

# The load paths to L0 to L4 keep 472 each and hold 66, 51.5, 37, 22.5 and
# 22.5, so they move 106, 92, 77, 63 and 63. The lane's ld_data_i takes the
# smallest maximum, 535 at L3 and L4, and the largest minimum, 66 at L0.
# The store paths from L0 to L4 keep 292, 337, 382, 427 and 427 and each
# move 40, so st_data_o takes 252 from L0.
test hold-5 {a lane port takes the tightest value over its sites, each moved by its own path} -body {
    lassign [worked_with r40 hold_reserve 40] m plan
    set sites [kftcheck::site_budgets $m $plan]
    set setters [dict get [kftcheck::budget_setters $m $plan] lane {ld_data_i[0]}]
    set result {}
    foreach port {{ld_data_i[0]} {st_data_o[0]}} {
        set values [lmap site [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $sites lane] $port] {
            list [lindex $site 2] [lindex $site 3] [kftcheck::ps [lindex $site 4]]
        }]
        lappend result [lsort -index 0 $values] [rounded [dict get $plan budgets lane $port]]
    }
    lappend result [dict get $setters max_by] [dict get $setters min_by]
} -result {{{u_l0 578 66} {u_l1 564 51.5} {u_l2 549 37} {u_l3 535 22.5} {u_l4 535 22.5}} {max 535 min 66} {{u_l0 252 0} {u_l1 297 0} {u_l2 342 0} {u_l3 387 0} {u_l4 387 0}} {max 252 min 0} {{{ld_data_l3[0]} u_l3} {{ld_data_l4[0]} u_l4}} {{{ld_data_l0[0]} u_l0}}}

# Against the same model without the setting, port by port: the minimum and
# the feed limits never change, an input's maximum never falls, and an
# output's maximum never rises nor falls below the smaller of its old value
# and output_reserve.
proc compare_split {m plan before} {
    set keep [kftcheck::setting $m output_reserve]
    set faults {}
    set grown 0
    set shrunk 0
    if {[lsort [dict keys [dict get $plan budgets]]] ne [lsort [dict keys [dict get $before budgets]]]} {
        lappend faults "masters differ"
    }
    dict for {master ports} [dict get $before budgets] {
        if {![kftcheck::deep_equal [kftcheck::dget $ports feed {}] [kftcheck::dget [dict get $plan budgets $master] feed {}]]} {
            lappend faults "$master: feed limits differ"
        }
        dict for {port old} $ports {
            if {$port eq "feed"} continue
            set new [kftcheck::dget [dict get $plan budgets $master] $port {}]
            if {![kftcheck::is_budget $new]} {
                lappend faults "$master $port: no budget"
                continue
            }
            set direction [dict get $m masters $master ports $port direction]
            lassign [list [dict get $old max] [dict get $new max]] was now
            if {![kftcheck::close_to [dict get $new min] [dict get $old min]]} {
                lappend faults "$master $port: minimum $old became $new"
            }
            if {$direction eq "input" && $now < $was} {
                lappend faults "$master $port: input maximum fell from $was to $now"
            }
            if {$direction eq "output" && ($now > $was || $now < min($was, $keep))} {
                lappend faults "$master $port: output maximum $was became $now"
            }
            incr grown [expr {$direction eq "input" && $now > $was}]
            incr shrunk [expr {$direction eq "output" && $now < $was}]
        }
    }
    list $faults [expr {$grown > 0}] [expr {$shrunk > 0}]
}

test hold-6 {the hold minimum and the feed limits stay, and time only moves from outputs to inputs} -body {
    set result {}
    foreach key {worked row hub chip} {
        set m [set ::$key]
        set before [kftcheck::cached $key {kftcheck::plan $m}]
        set m [kftcheck::altered $m settings hold_reserve 40]
        lappend result $key [compare_split $m [kftcheck::cached $key.r40 {kftcheck::plan $m}] $before]
    }
    set result
} -result {worked {{} 1 1} row {{} 1 1} hub {{} 1 1} chip {{} 1 1}}

test hold-7 {every budget and warning of a plan with hold_reserve follows the independent budget model} -body {
    set faults {}
    foreach {key settings} {r40 {hold_reserve 40} o292 {hold_reserve 40 output_reserve 292}
                            ratio {hold_reserve 40 corner_ratio 2.5} zero {hold_reserve 0} r170 {hold_reserve 170}} {
        lassign [worked_with $key {*}$settings] m plan
        lappend faults {*}[kftcheck::check_budgets $m $plan] {*}[kftcheck::check_budget_values $m $plan] \
            {*}[kftcheck::check_budget_warnings $m $plan]
    }
    foreach key {row hub chip} {
        set m [kftcheck::altered [set ::$key] settings hold_reserve 40]
        set plan [kftcheck::cached $key.r40 {kftcheck::plan $m}]
        lappend faults {*}[kftcheck::check_budgets $m $plan] {*}[kftcheck::check_budget_values $m $plan] \
            {*}[kftcheck::check_budget_warnings $m $plan]
    }
    set faults
} -result {}

test hold-8 {the master SDC states the moved budgets} -body {
    kftcheck::need master_sdc
    lassign [worked_with r40 hold_reserve 40] m plan
    set faults {}
    foreach master {lane lsu seq} {
        lappend faults {*}[kftcheck::check_sdc $m $plan $master [kft::master_sdc $m $plan $master]]
    }
    lassign [kftcheck::sdc_values [kft::master_sdc $m $plan lsu]] delays
    list $faults [kftcheck::ps [kftcheck::sdc_delay $delays {st_data_i[0]} input max]] \
        [kftcheck::ps [kftcheck::sdc_delay $delays {ld_data_o[0]} output max]]
} -result {{} 668 634}

# warnings

# The store path from L0 keeps H = 292 and N = 0 and moves min(R, 42), so
# lsu's st_data_i[0] and [1] get 334 for any R from 42 up. At R = 170 their
# repair costs 2 x (0 + 170) = 340 > 334, at R = 167 exactly 334, which
# does not exceed it. The lane's st_data_o[0] is left 250, under 340, but
# an output repairs no hold and is not listed.
test hold-warn-1 {the hold warning counts r x (N + R) for inputs only} -body {
    set result {}
    foreach reserve {167 170} {
        lassign [worked_with r$reserve hold_reserve $reserve] m plan
        set held [lmap entry [kftcheck::hold_warnings $m $plan] {lrange $entry 0 3}]
        set named [lmap warning [dict get $plan notes warnings] {
            expr {[regexp {^(\S+ \S+): holds ([0-9.]+) ps} $warning -> port figure] ? [list $port [kftcheck::ps $figure]] : [continue]}
        }]
        set quiet [lmap warning [dict get $plan notes warnings] {
            expr {[kftcheck::names_token $warning {st_data_o[0]}] ? $warning : [continue]}
        }]
        lappend result $reserve [rounded [dict get $plan budgets lane {st_data_o[0]}]] $held $named $quiet \
            [kftcheck::check_budget_warnings $m $plan]
    }
    set result
} -result {167 {max 250 min 0} {} {} {} {} 170 {max 250 min 0} {{lsu {st_data_i[0]} 334 0.0} {lsu {st_data_i[1]} 334 0.0}} {{{lsu st_data_i[0]} 170} {{lsu st_data_i[1]} 170}} {} {}}

# At R = 140 and r = 2.5 lsu's st_data_i[0] still gets 292 + 42 = 334,
# under 2.5 x 140 = 350 where r = 2 would give 280. The issue path to L0
# moves min(ceil(2.5 x 228.5 / 2), 155) = 155, so the lane's issue_i has
# 560 against 2.5 x (88.5 + 140) = 571.25. The other issue paths leave
# more (L1 435 + 185).
test hold-warn-3 {the warning prices the minimum and the reserve at corner_ratio} -body {
    lassign [worked_with ratio.140 hold_reserve 140 corner_ratio 2.5] m plan
    set named [lmap warning [dict get $plan notes warnings] {
        expr {[regexp {^(\S+ \S+): holds ([0-9.]+) ps .* about ([0-9.]+) ps slow, over its maximum of (\S+) ps} \
            $warning -> port fast slow max] ? [list $port [kftcheck::ps $fast] [kftcheck::ps $slow] $max] : [continue]}
    }]
    list [lsort $named] [kftcheck::check_budget_values $m $plan] [kftcheck::check_budget_warnings $m $plan]
} -result {{{{lane issue_i[0]} 228.5 571.25 560} {{lane issue_i[1]} 228.5 571.25 560} {{lsu st_data_i[0]} 140 350 334} {{lsu st_data_i[1]} 140 350 334}} {} {}}

# On the fixed row at 154 ps nothing moves, since no half exceeds 250 ps.
# The lane's ld_data_i[0] keeps max 84 min 42, and 2 x 42 = 84 does not
# warn, but 2 x (42 + 10) = 104 does. The column's st_data_i[6] has no
# minimum and a maximum of -6, and as an input it still repairs the
# reserve (2 x 10 > -6). The lane's st_data_o[2] (max -36) is an output
# and is left to its path's warning.
test hold-warn-2 {with hold_reserve every input with a budget is compared, one without a minimum too} -body {
    set result {}
    foreach reserve {{} 10} {
        set m [kftcheck::altered $fixed clocks clk period 154]
        set m [kftcheck::altered $m settings hold_reserve $reserve]
        set plan [kftcheck::cached period.154.$reserve {kftcheck::plan $m}]
        set ports {}
        foreach {master port} {lane {ld_data_i[0]} col {st_data_i[6]} lane {st_data_o[2]}} {
            set named 0
            foreach warning [dict get $plan notes warnings] {
                if {[string first "$master $port: holds " $warning] == 0} {
                    set named 1
                }
            }
            lappend ports [list $port [rounded [dict get $plan budgets $master $port]] $named]
        }
        lappend result $reserve $ports [kftcheck::check_budget_values $m $plan] [kftcheck::check_budget_warnings $m $plan]
    }
    set result
} -result {{} {{{ld_data_i[0]} {max 84 min 42} 0} {{st_data_i[6]} {max -6 min 0} 0} {{st_data_o[2]} {max -36 min 0} 0}} {} {} 10 {{{ld_data_i[0]} {max 84 min 42} 1} {{st_data_i[6]} {max -6 min 0} 1} {{st_data_o[2]} {max -36 min 0} 0}} {} {}}

# configuration

set work [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] kft_hold_[pid]]
file delete -force $work
file mkdir $work
foreach name {tech.lef top.v top.def m.v m.def} {
    close [open [file join $work $name] w]
}

# A configuration of one master, whose files are empty because reading the
# configuration only checks that they can be read, with OPTIONS added.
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

test hold-config-1 {hold_reserve and output_reserve are read from the configuration, with their defaults} -body {
    kftcheck::need read_config
    set result {}
    foreach {name options} {set {hold_reserve 40 output_reserve 300} zero {hold_reserve 0 output_reserve 0}
                            empty {hold_reserve {}} none {}} {
        set settings [kft::io::settings [kft::read_config [config_with $name $options]]]
        lappend result [list [dict get $settings hold_reserve] [dict get $settings output_reserve]]
    }
    set result
} -result {{40 300} {0 0} {{} 250} {{} 250}}

test hold-config-2 {a negative or non-numeric hold_reserve or output_reserve is an input error that names it} -body {
    kftcheck::need read_config
    set result {}
    foreach {option value} {hold_reserve -1 hold_reserve -0.5 hold_reserve forty hold_reserve {40 50}
                            output_reserve -5 output_reserve x output_reserve {}} {
        lassign [kftcheck::errorcode_of [list kft::read_config [config_with bad [list $option $value]]]] code message
        lappend result [list $option $value $code [kftcheck::names_token $message $option]]
    }
    set result
} -result {{hold_reserve -1 {KFT INPUT config} 1} {hold_reserve -0.5 {KFT INPUT config} 1} {hold_reserve forty {KFT INPUT config} 1} {hold_reserve {40 50} {KFT INPUT config} 1} {output_reserve -5 {KFT INPUT config} 1} {output_reserve x {KFT INPUT config} 1} {output_reserve {} {KFT INPUT config} 1}}

# plan.json and -previous

test hold-json-1 {plan.json carries hold_reserve and output_reserve only with hold_reserve, and reads back} -body {
    kftcheck::need plan_from_json
    set result {}
    foreach {key settings} {r40 {hold_reserve 40} o292 {hold_reserve 40 output_reserve 292} zero {hold_reserve 0}
                            lone_output {hold_reserve {} output_reserve 400}} {
        lassign [worked_with $key {*}$settings] m plan
        set text [text_of $plan]
        set parsed [dict get [json::json2dict $text] settings]
        set back [kft::plan_from_json $text]
        lappend result $key [lmap name {hold_reserve output_reserve} {
            list [kftcheck::dget $parsed $name none] [kftcheck::dget [dict get $back settings] $name none]
        }] [kftcheck::plan_differences $back $plan] [expr {[text_of $back] eq $text}]
    }
    set result
} -result {r40 {{40 40} {250 250}} {} 1 o292 {{40 40} {292 292}} {} 1 zero {{0 0} {250 250}} {} 1 lone_output {{none none} {none none}} {} 1}

# A plan made again from its own plan.json, as plan -previous does, keeps
# every net on its route and every pin, and with the same settings every
# budget.
test hold-json-2 {a plan made with -previous from a plan read back keeps the settings and the budgets} -body {
    kftcheck::need plan_from_json
    lassign [worked_with r40 hold_reserve 40] m plan
    set back [kft::plan_from_json [text_of $plan]]
    set again [kftcheck::plan $m $back]
    set previous [dict get $again notes previous]
    list [kftcheck::dget [dict get $again settings] hold_reserve none] \
        [kftcheck::dget [dict get $again settings] output_reserve none] \
        [kftcheck::deep_equal [dict get $again budgets] [dict get $plan budgets]] \
        [expr {[dict get $previous nets kept] == [dict get $previous nets planned]}] \
        [expr {[kftcheck::pin_table $again] eq [kftcheck::pin_table $plan]}] [kftcheck::check_budget_values $m $again] [kftcheck::plan_differences [kft::plan_from_json [text_of $again]] $again]
} -result {40 250 1 1 1 {} {}}

# checkers against altered plans

test hold-checker-1 {a sink or driver maximum one picosecond off the moved split is caught} -body {
    lassign [worked_with r40 hold_reserve 40] m plan
    set faults {}
    foreach {master port change} {lane {ld_data_i[0]} 1 seq {issue_o[0]} -1 lsu {ld_data_o[6]} 1} {
        set budget [dict get $plan budgets $master $port]
        set bad [kftcheck::altered $plan budgets $master $port max [expr {[dict get $budget max] + $change}]]
        lappend faults [kftcheck::added [kftcheck::check_budget_values $m $plan] [kftcheck::check_budget_values $m $bad]]
    }
    set faults
} -result {{{lane ld_data_i[0]: 'max 536 min 66.0', paths give max 535 min 66}} {{seq issue_o[0]: 'max 275 min 0', paths give max 276 min 0}} {{lsu ld_data_o[6]: 'max 410 min 0', paths give max 409 min 0}}}

# Budgets that ignore the setting, and a split that passes output_reserve
# on the store path from L0 at O = 292 (40 moved where H = O), are caught.
test hold-checker-2 {budgets without the move, or moved past output_reserve, are caught} -body {
    lassign [worked_with r40 hold_reserve 40] m plan
    lassign [worked_with plain] plain_model plain
    set even [kftcheck::altered $plan budgets [dict get $plain budgets]]
    set ignored [kftcheck::check_budget_values $m $even]
    lassign [worked_with o292 hold_reserve 40 output_reserve 292] m292 o292
    set past [kftcheck::altered $o292 budgets lsu {st_data_i[0]} max 332]
    set past [kftcheck::altered $past budgets lane {st_data_o[0]} max 252]
    list [expr {[llength $ignored] > 20}] [llength [lsearch -all -glob $ignored {lane ld_data_i\[0\]: *}]] \
        [lsort [kftcheck::added [kftcheck::check_budget_values $m292 $o292] [kftcheck::check_budget_values $m292 $past]]]
} -result {1 1 {{lane st_data_o[0]: 'max 252 min 0', paths give max 292 min 0} {lsu st_data_i[0]: 'max 332 min 0.0', paths give max 292 min 0}}}

test hold-checker-3 {a missing reserve warning on an input, and one on an output, are caught} -body {
    lassign [worked_with r170 hold_reserve 170] m plan
    set kept [lmap warning [dict get $plan notes warnings] {
        expr {[string match {lsu st_data_i\[0\]:*} $warning] ? [continue] : $warning}
    }]
    set missing [kftcheck::check_budget_warnings $m [kftcheck::altered $plan notes warnings $kept]]
    set output {lane st_data_o[0]: holds 170 ps at the fast corner (st_data_l0[0] at u_l0), about 340 ps slow, over its maximum of 250 ps (st_data_l0[0] at u_l0)}
    set extra [kftcheck::check_budget_warnings $m [kftcheck::altered $plan notes warnings \
        [linsert [dict get $plan notes warnings] end $output]]]
    list $missing $extra
} -result {{{lsu st_data_i[0]: no budget warning names it with the minimum 0 (st_data_l0[0] at u_lsu) and the maximum 334 (st_data_l0[0] at u_lsu), though 2 x (0 + 170) exceeds 334}} {{lane st_data_o[0]: it has no minimum to repair, only the maximum 250, but the warning 'lane st_data_o[0]: holds 170 ps at the fast corner (st_data_l0[0] at u_l0), about 340 ps slow, over its maximum of 250 ps (st_data_l0[0] at u_l0)' names the port}}}

cleanupTests
file delete -force $work
