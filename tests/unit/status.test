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
# no two copies of snk, so this is no peer error. The two halves do not
# touch, so no longer route exists, and either bus left over costs its two
# bits. Of these equally cheap combinations the search finds first the one
# in which w keeps its route, because w's connection (u_p1/q_o[0]) comes
# before n's (u_p2/q_o[0]), although n comes first by name.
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
} -result {{w[0]} planned {w[1]} planned {n[0]} unplanned {n[1]} unplanned}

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

test status-10 {ports of nets unplanned at every site get no pin, class or change, and the report lists them} -body {
    kftcheck::need change_list
    set plan [odd_plan]
    set members {}
    dict for {id class} [dict get $plan classes] {
        foreach member [dict get $class members] {
            if {[string match loop_* [dict get $member port]]} {
                lappend members $id
            }
        }
    }
    list [lsort [dict keys [dict get $plan pins src]]] $members [regexp {\nPINS 2 ;} [kft::pins_def $odd $plan src]] \
        [regexp {kft_\w+ loop_} [kft::change_list $odd $plan src]] \
        [kftcheck::report_section [report_of $odd $plan] {^PORTS WITHOUT PINS$}] \
        [kftcheck::report_section [report_of [kftcheck::lid_model] [kftcheck::plan [kftcheck::lid_model]]] {^PORTS WITHOUT PINS$}]
} -result {{{d_o[0]} {d_o[1]}} {} 1 0 {{master src port loop_i} {master src port loop_o}} none}

test status-11 {the top netlist joins every unplanned net as the input netlist does, by its own name} -body {
    set lid [kftcheck::lid_model]
    set plan [kftcheck::plan $lid]
    set text [kft::top_netlist $lid $plan]
    list [kftcheck::compare_tops $lid $plan] [kftcheck::compare_tops $odd [odd_plan]] \
        [regexp {u_s1 \(\s*\.d_i\(\{back\[1\], back\[0\]\}\),\s*\.q_o\(\{back\[1\], back\[0\]\}\)} $text] \
        [lsort [regexp -all -inline -line {^  assign .*$} [kft::top_netlist $odd [odd_plan]]]]
} -result {{} {} 1 {{  assign pass = pass_i;} {  assign pass_o = pass;}}}

test status-12 {the usual models compare equal to their input netlists} -body {
    set result {}
    foreach m [list [kftcheck::mini_chip] [kftcheck::row_model -buses {ld st bc}] [kftcheck::hub_model -clock 1 -split 1]] {
        lappend result [kftcheck::compare_tops $m [kftcheck::plan $m]]
    }
    set result
} -result {{} {} {}}

# The split with u_s2 at the west end of the die, below u_p2, so the W edge
# of u_s2 faces the die. As in status-7, w keeps its route and n is left
# over.
proc edge_split {} {
    set m [kftcheck::grid_model {u_s2 snk 1 1 0 0 u_p2 p2 1 1 0 1 u_p1 p1 1 1 2 0 u_s1 snk 1 1 3 0}]
    kftcheck::add_ports m p1 output [kftcheck::bits q_o 2]
    kftcheck::add_ports m p2 output [kftcheck::bits q_o 2]
    kftcheck::add_ports m snk input [kftcheck::bits d_i 2]
    kftcheck::add_bus_net m w 2 {u_p1 q_o 0} {{u_s1 d_i 0}}
    kftcheck::add_bus_net m n 2 {u_p2 q_o 0} {{u_s2 d_i 0}}
    return $m
}

set edge [edge_split]

# u_s2's d_i takes the W pins that w gives it at u_s1, which face the die
# at u_s2. They are inputs of the unplanned n and get no top tie. p2 is
# placed once, so its q_o is unplanned at every site and gets no pin.
test status-13 {an input of a net left over by routing keeps its pins untied where they face the die, and the driver's ports get none} -body {
    kftcheck::need change_list
    set plan [kftcheck::cached edge {kftcheck::plan $::edge}]
    set top [kft::top_netlist $edge $plan]
    list [lmap net {w[0] n[0] n[1]} {dict get $plan nets $net status}] \
        [lmap port {d_i[0] d_i[1]} {dict get $plan pins snk $port edge}] [dict get $plan pins p2] [dict get $plan ties] \
        [kftcheck::report_section [report_of $edge $plan] {^PORTS WITHOUT PINS$}] \
        [regexp {\nPINS 0 ;} [kft::pins_def $edge $plan p2]] [regexp {kft_pin} [kft::change_list $edge $plan p2]] \
        [regexp -line {^  wire \[1:0\] n;$} $top] [regexp {p2 u_p2 \(\s*\.q_o\(\{n\[1\], n\[0\]\}\)\s*\);} $top] \
        [regexp {snk u_s2 \(\s*\.d_i\(\{n\[1\], n\[0\]\}\)\s*\);} $top] [regexp {TIE} $top] \
        [kftcheck::check_status $edge $plan] [kftcheck::check_ties $edge $plan] [kftcheck::compare_tops $edge $plan]
} -result {{planned unplanned unplanned} {W W} {} {masters {} top {}} {{master p2 port q_o[0]} {master p2 port q_o[1]}} 1 0 1 1 1 0 {} {} {}}

# The edge split with u_s2's d_i fed from chip inputs c on its own W edge
# and p2's q_o driving chip outputs o. The drop feeds u_s2 from chip inputs
# h that u_p2 hosts instead, so h would enter u_s2 across its N edge. w is
# kept and comes first, so h is left over.
proc chip_split {inputs host} {
    set m [edge_split]
    foreach bit {0 1} {
        dict unset m nets "n\[$bit\]"
        dict set m ports "$inputs\[$bit\]" [dict create direction input host $host]
        dict set m nets "$inputs\[$bit\]" [dict create bus $inputs bit $bit \
            driver [list {} "$inputs\[$bit\]"] sinks [list [list u_s2 "d_i\[$bit\]"]]]
        dict set m ports "o\[$bit\]" {direction output host u_p2}
        dict set m nets "o\[$bit\]" [dict create bus o bit $bit \
            driver [list u_p2 "q_o\[$bit\]"] sinks [list [list {} "o\[$bit\]"]]]
    }
    return $m
}

# An unplanned net keeps its own name as the chip port of that name, with
# no assign, slot or tie between the port and u_s2.
test status-14 {a chip input left unplanned joins its sinks as the chip port of its own name} -body {
    set first [kftcheck::plan [chip_split c u_s2]]
    set m [chip_split h u_p2]
    set plan [kftcheck::plan $m $first]
    set top [kft::top_netlist $m $plan]
    list [lmap net {c[0] w[0]} {dict get $first nets $net status}] \
        [lmap net {h[0] h[1] w[0] o[0]} {dict get $plan nets $net status}] \
        [regexp -line {^  input \[1:0\] h;$} $top] [regexp {snk u_s2 \(\s*\.d_i\(\{h\[1\], h\[0\]\}\)\s*\);} $top] \
        [regexp {assign|TIE} $top] [dict get $plan ties] \
        [kftcheck::check_status $m $plan] [kftcheck::check_ties $m $plan] [kftcheck::compare_tops $m $plan]
} -result {{planned planned} {unplanned unplanned planned planned} 1 1 0 {masters {} top {}} {} {} {}}

# Three copies of ln in a row, chained from u_h at the east end: each copy
# takes n_i on its E edge and drives n_o out of its W edge to the next. The
# last copy's n_o faces the die and its net s0 has no sink.
proc open_chain {} {
    set m [kftcheck::grid_model {u_l0 ln 1 1 0 0 u_l1 ln 1 1 1 0 u_l2 ln 1 1 2 0 u_h hd 1 1 3 0}]
    kftcheck::add_ports m ln input {n_i}
    kftcheck::add_ports m ln output {n_o}
    kftcheck::add_ports m hd output {h_o}
    kftcheck::add_scalar_net m head {u_h h_o} {{u_l2 n_i}}
    kftcheck::add_scalar_net m s2 {u_l2 n_o} {{u_l1 n_i}}
    kftcheck::add_scalar_net m s1 {u_l1 n_o} {{u_l0 n_i}}
    kftcheck::add_scalar_net m s0 {u_l0 n_o} {}
    return $m
}

set chain [open_chain]

test status-15 {a net with no sink is unplanned, and its driver keeps the pin that the chain gives it} -body {
    set plan [kftcheck::cached chain {kftcheck::plan $::chain}]
    lassign [lindex [kftcheck::dget [kftcheck::report_nets [report_of $chain $plan]] s0 {{}}] 0] status word
    list [lmap net {head s2 s1 s0} {dict get $plan nets $net status}] [regexp -nocase {no sink} [dict get $plan nets s0 reason]] \
        $status $word [dict get $plan pins ln n_o edge] [dict get $plan pins ln n_i edge] \
        [kftcheck::check_status $chain $plan] [kftcheck::compare_tops $chain $plan]
} -result {{planned planned planned unplanned} 1 unplanned REASON W E {} {}}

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

test status-checker-6 {a top netlist that ties an unplanned net's sink, or leaves its driver open, is caught} -body {
    set lid [kftcheck::lid_model]
    set plan [kftcheck::plan $lid]
    set text [kft::top_netlist $lid $plan]
    set tied [string map [list ".d_i(\{back\[1\], back\[0\]\})" ".d_i(\{back\[1\], kft_tie_u_s1_d_i_0_out\})" \
        "\nendmodule" "\n  wire kft_tie_u_s1_d_i_0_out;\n  TIELOx1_ASAP7_75t_R kft_tie_u_s1_d_i_0 (.L(kft_tie_u_s1_d_i_0_out));\nendmodule"] $text]
    set open [string map [list ".q_o(\{back\[1\], back\[0\]\})" ".q_o(\{kft_open_u_s1_q_o\[1\], back\[0\]\})" \
        "  wire \[1:0\] back;" "  wire \[1:0\] back;\n  wire \[1:1\] kft_open_u_s1_q_o;"] $text]
    list [expr {$tied ne $text && $open ne $text}] [kftcheck::compare_tops $lid $plan $tied] \
        [kftcheck::compare_tops $lid $plan $open]
} -result {1 {{NET {back[0]} {u_s1/q_o[0] does not reach u_s1/d_i[0]}} {NET {back[0]} {u_s1/d_i[0] is tied by top cell kft_tie_u_s1_d_i_0 while u_s1/q_o[0] drives it in the configuration's netlist}}} {{NET {back[1]} {has no driver in the audited top netlist but reaches u_s1/d_i[1]}} {NET {back[1]} {u_s1/q_o[1] does not reach u_s1/d_i[1]}}}}

test status-checker-5 {a report that calls an unplanned net planned is caught} -body {
    set plan [split_plan]
    set text [regsub -line {^(n\[1\])\s+unplanned\s+REASON\s+.*$} [report_of $split $plan] {\1  planned    PATH  u_p2 > u_s2}]
    kftcheck::check_report $split $plan $text
} -result {{n[1]: the report says planned, the plan 'unplanned'}}

cleanupTests
