# Every inter-partition net is planned with a path or unplanned with a reason

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# Two partitions side by side with a bus from u_a to u_b, a top net from one
# port of u_a back to another, and a net that joins two chip ports and no
# partition.
proc odd_model {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master 8640 8640]
    kftcheck::add_master m dst [kftcheck::new_master 8640 8640]
    kftcheck::place m u_a src 0 0 N
    kftcheck::place m u_b dst 8640 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m src output [kftcheck::bits d_o 2]
    kftcheck::add_ports m dst input [kftcheck::bits d_i 2]
    kftcheck::add_bus_net m d 2 {u_a d_o 0} {{u_b d_i 0}}
    kftcheck::add_ports m src output loop_o
    kftcheck::add_ports m src input loop_i
    kftcheck::add_scalar_net m loop {u_a loop_o} {{u_a loop_i}}
    dict set m ports pass_i {direction input host {}}
    dict set m ports pass_o {direction output host {}}
    kftcheck::add_scalar_net m pass {{} pass_i} {{{} pass_o}}
    return $m
}

# Master snk placed twice: u_s1 is fed across its W edge and u_s2 across its
# N edge, so no route gives snk's d_i one edge at every site. The nets join
# no two copies of snk, so this is no peer error.
proc split_model {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m p1 [kftcheck::new_master 8640 8640]
    kftcheck::add_master m p2 [kftcheck::new_master 8640 8640]
    kftcheck::add_master m snk [kftcheck::new_master 8640 8640]
    kftcheck::place m u_p1 p1 0 0 N
    kftcheck::place m u_s1 snk 8640 0 N
    kftcheck::place m u_s2 snk 25920 0 N
    kftcheck::place m u_p2 p2 25920 8640 N
    kftcheck::fit_die m
    kftcheck::add_ports m p1 output [kftcheck::bits q_o 2]
    kftcheck::add_ports m p2 output [kftcheck::bits q_o 2]
    kftcheck::add_ports m snk input [kftcheck::bits d_i 2]
    kftcheck::add_bus_net m w 2 {u_p1 q_o 0} {{u_s1 d_i 0}}
    kftcheck::add_bus_net m n 2 {u_p2 q_o 0} {{u_s2 d_i 0}}
    return $m
}

set odd [odd_model]
set split [split_model]

proc odd_plan {} {
    kftcheck::cached odd {kftcheck::plan $::odd}
}

proc split_plan {} {
    kftcheck::cached split {kftcheck::plan $::split}
}

proc report_of {m plan} {
    kftcheck::need report
    kft::report $m $plan
}

test status-1 {every net of the usual models is planned with a path} -body {
    set faults {}
    foreach m [list [kftcheck::mini_chip] [kftcheck::row_model -buses {ld st bc}] \
                   [kftcheck::hub_model -clock 1 -split 1] [kftcheck::mini_chip -packed 0 -data 6 -tag 2]] {
        set plan [kftcheck::plan $m]
        lappend faults {*}[kftcheck::check_status $m $plan]
        dict for {net entry} [dict get $plan nets] {
            if {[kftcheck::dget $entry status {}] ne "planned"} {
                lappend faults "$net: [kftcheck::dget $entry status {}]"
            }
        }
    }
    set faults
} -result {}

test status-2 {every net of the odd model has a status, and a path or a reason} -body {
    kftcheck::check_status $odd [odd_plan]
} -result {}

test status-3 {a top net joining two ports of one instance is unplanned, naming the instance} -body {
    set entry [dict get [odd_plan] nets loop]
    set reason [kftcheck::dget $entry reason {}]
    list [kftcheck::dget $entry status {}] [kftcheck::names_token $reason u_a] [llength [kftcheck::dget $entry path {}]]
} -result {unplanned 1 0}

test status-4 {a net joining chip ports only is unplanned, saying so} -body {
    set entry [dict get [odd_plan] nets pass]
    set reason [kftcheck::dget $entry reason {}]
    list [kftcheck::dget $entry status {}] [regexp -nocase {chip port} $reason] [llength [kftcheck::dget $entry path {}]]
} -result {unplanned 1 0}

test status-5 {the bus beside them is planned and meets} -body {
    set plan [odd_plan]
    concat [kftcheck::check_hops $odd $plan {{d[0]} {d[1]}}] [kftcheck::check_classes $odd $plan] \
        [kftcheck::check_legal $odd $plan]
} -result {}

test status-6 {the report lists both unplanned nets with their reasons} -body {
    set plan [odd_plan]
    set text [report_of $odd $plan]
    set lines [kftcheck::report_nets $text]
    set result [kftcheck::check_report $odd $plan $text]
    foreach net {loop pass} {
        lassign [lindex [kftcheck::dget $lines $net {{}}] 0] status word rest
        lappend result [list $net $status $word [expr {$rest eq [dict get $plan nets $net reason]}]]
    }
    set result
} -result {{loop unplanned REASON 1} {pass unplanned REASON 1}}

test status-7 {a port that no route gives one edge at every site leaves its unit unplanned with the reason} -body {
    set plan [split_plan]
    set result [kftcheck::check_status $split $plan]
    foreach net {{w[0]} {w[1]} {n[0]} {n[1]}} {
        set entry [kftcheck::dget [dict get $plan nets] $net {}]
        set status [kftcheck::dget $entry status {}]
        set reason [kftcheck::dget $entry reason {}]
        lappend result $net $status
        if {$status eq "unplanned" &&
            ![regexp {^no route gives snk port d_i(\[[01]\])? one edge at every site$} $reason]} {
            lappend result "reason '$reason'"
        }
    }
    set result
} -result {{w[0]} unplanned {w[1]} unplanned {n[0]} planned {n[1]} planned}

test status-8 {the report lists the unplanned unit with its reason} -body {
    set plan [split_plan]
    kftcheck::check_report $split $plan [report_of $split $plan]
} -result {}

test status-9 {every net is in plan.json with its status and reason} -body {
    kftcheck::need plan_from_json
    set result {}
    foreach {m plan} [list $odd [odd_plan] $split [split_plan]] {
        set back [kft::plan_from_json [kft::plan_to_json $plan]]
        lappend result {*}[kftcheck::check_status $m $back]
        dict for {net entry} [dict get $plan nets] {
            foreach key {status reason} {
                if {[kftcheck::dget [dict get $back nets $net] $key {}] ne [kftcheck::dget $entry $key {}]} {
                    lappend result "$net: $key lost in plan.json"
                }
            }
        }
    }
    set result
} -result {}

# checkers against corrupted copies of these plans

test status-checker-1 {a net left without a status is caught} -body {
    set plan [split_plan]
    kftcheck::check_status $split [kftcheck::removed $plan nets {w[1]} status]
} -result {{w[1]: no status}}

test status-checker-2 {an unplanned net without a reason is caught} -body {
    set plan [odd_plan]
    kftcheck::check_status $odd [kftcheck::altered $plan nets pass reason {  }]
} -result {{pass: unplanned without a reason}}

test status-checker-3 {a planned net without a path, a missing net and a strange status are caught} -body {
    set plan [odd_plan]
    set bad [kftcheck::altered $plan nets {d[0]} path {}]
    set bad [kftcheck::removed $bad nets {d[1]}]
    set bad [kftcheck::altered $bad nets loop status {}]
    kftcheck::check_status $odd $bad
} -result {{d[0]: planned without a path} {d[1]: not in the plan} {loop: status ''}}

test status-checker-4 {a report that drops a net or changes its reason is caught} -body {
    set plan [odd_plan]
    set text [report_of $odd $plan]
    set lines [split $text \n]
    set dropped [join [lsearch -all -inline -not -regexp $lines {^loop\s}] \n]
    set changed [regsub -line {^(pass\s+unplanned\s+REASON\s+).*$} $text {\1no reason given}]
    list [kftcheck::check_report $odd $plan $dropped] [kftcheck::check_report $odd $plan $changed]
} -match glob -result {{{loop: no line in the report}} {{pass: reported reason 'no reason given', the plan gives *}}}

test status-checker-5 {a report that calls an unplanned net planned is caught} -body {
    set plan [split_plan]
    set text [regsub -line {^(w\[1\])\s+unplanned\s+REASON\s+.*$} [report_of $split $plan] {\1  planned    PATH  u_p1 > u_s1}]
    kftcheck::check_report $split $plan $text
} -result {{w[1]: the report says planned, the plan 'unplanned'}}

cleanupTests
