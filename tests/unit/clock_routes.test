# Clock trees ranked by arrival, and clock costs after positions

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
set here [file dirname [file normalize [info script]]]
source [file join $here checks.test]
source [file join $here stage_checks.tcl]

# The second arrangement in small. Three lanes of 34.56 by 17.28 um in a
# row under a wide lsu (103.68 by 8.64 um), and the clock's host u_seq
# (8.64 by 25.92 um) east of both, so it meets lsu and the E edge of u_l2
# only. With DATA, lsu sends load data to every lane.
proc tree_model {data} {
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master 34560 17280]
    kftcheck::add_master m lsu [kftcheck::new_master 103680 8640]
    kftcheck::add_master m seq [kftcheck::new_master 8640 25920]
    foreach k {0 1 2} {
        kftcheck::place m u_l$k lane [expr {$k * 34560}] 0 N
    }
    kftcheck::place m u_lsu lsu 0 17280 N
    kftcheck::place m u_seq seq 103680 0 N
    kftcheck::fit_die m
    if {$data} {
        kftcheck::add_ports m lane input [kftcheck::bits ld_i 1]
        kftcheck::add_ports m lsu output [kftcheck::bits ld_o 3]
        foreach k {0 1 2} {
            kftcheck::add_bus_net m ld_l$k 1 [list u_lsu ld_o $k] [list [list u_l$k ld_i 0]]
        }
    }
    kftcheck::add_clock m u_seq
    stagecheck::add_all_rows m
    return $m
}

# Lanes of 17.28 by 69.12 um, u_b (N) and u_t (FS) above it, both meeting
# u_seq (8.64 by 138.24 um) with their E edge. The lane's clk pin sits at
# 4.824 um, so u_seq's exits lie at 4.824 and 133.416 um, and its own clk
# enters on E at 69.144 um. Each lane takes data from u_seq at 24.024 um.
proc mirror_model {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master 17280 69120]
    kftcheck::add_master m seq [kftcheck::new_master 8640 138240]
    kftcheck::place m u_b lane 0 0 N
    kftcheck::place m u_t lane 0 69120 FS
    kftcheck::place m u_seq seq 17280 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m lane input [kftcheck::bits d_i 1]
    kftcheck::add_ports m seq output [kftcheck::bits q_o 2]
    kftcheck::add_bus_net m qb 1 {u_seq q_o 0} {{u_b d_i 0}}
    kftcheck::add_bus_net m qt 1 {u_seq q_o 1} {{u_t d_i 0}}
    kftcheck::add_clock m u_seq
    dict set m masters lane preferred [dict create clk {17280 4824} {d_i[0]} {17280 24024}]
    dict set m masters seq preferred {clk {8640 69144}}
    stagecheck::add_all_rows m
    return $m
}

# The worked example of the budget rules with its clock settings. Its hops
# are made to cost what a 20 um hop costs, so every clock hop costs FIXED
# (c+ and c-) and no wire.
proc worked_clock {fixed} {
    set m [kftcheck::worked_model]
    dict set m settings clock_hop_delay $fixed
    dict set m settings clock_hop_wire {max 0 min 0}
    return $m
}

proc plan_of {key model} {
    kftcheck::cached $key {kftcheck::plan $model}
}

# The instance each site is fed from, as {INST FROM ...}
proc fed_from {plan net insts} {
    set result {}
    foreach inst $insts {
        lappend result $inst [kftcheck::dget [kftcheck::hop_at $plan $net $inst] from {}]
    }
    return $result
}

# Longer names first, so that clk_thru_W1 is not read as clk_thru_W
proc length_order {a b} {
    expr {[string length $a] - [string length $b]}
}

proc rounded {budget} {
    dict map {corner value} $budget {kftcheck::ps $value}
}

# ranking by arrival

# Arrivals estimated from stretch middles, at c+ = 80 n + 0.75 L. The chain
# u_seq > u_l2 > u_l1 > u_l0 enters u_seq on E or S, 12.96 um from the
# u_l2 stretch (89.72 ps), and each lane passes 34.56 um (105.92 ps), so
# u_l0 sees 301.56 ps. The star u_seq > u_lsu > every lane, two links deep,
# enters on N, 8.64 um from the lsu stretch (86.48 ps), but lsu's pass to
# u_l0 runs 86.4 + 4.32 = 90.72 um, two stages (228.04 ps), so u_l0 sees
# 314.52 ps. Fed from u_l2, u_l1 or u_seq, lsu arrives before u_l0, and no
# data tells them apart. Fed from u_seq it adds no tap slot to the lane,
# where a feed from a lane adds the pair E to N.
test clock-routes-1 {a chain of lanes that delivers the clock earlier beats the two-link tree through the wide lsu} -body {
    set m [tree_model 0]
    set plan [plan_of tree $m]
    fed_from $plan clk {u_l0 u_l1 u_l2 u_lsu}
} -result {u_l0 u_l1 u_l1 u_l2 u_l2 u_seq u_lsu u_seq}

# With load data between lsu and every lane the second key counts. Fed
# from u_seq on E, lsu sees 92.96 ps against u_l0's 301.56 (208.6 apart).
# Fed from u_l2, which passes 17.28 + 8.64 = 25.92 um to its N exit
# (99.44 ps), it sees 189.16 and lies at most 112.4 ps from any lane. Fed
# from u_l1 it sees 295.08, 205.36 from u_l2.
test clock-routes-2 {among chains that arrive as late, the least arrival difference between sites that exchange data wins} -body {
    set m [tree_model 1]
    set plan [plan_of tree_data $m]
    list [fed_from $plan clk {u_l0 u_l1 u_l2 u_lsu}] [lsort [dict get $plan nets clk path]]
} -result {{u_l0 u_l1 u_l1 u_l2 u_l2 u_seq u_lsu u_l2} {u_l0 u_l1 u_l2 u_lsu u_seq}}

# far clock exits of mirrored rows

# Estimated from stretch middles, u_seq's hop is 8.64 + 34.56 = 43.2 um, one
# stage. With the pins placed, its exit to u_b is 8.64 + (69.144 - 4.824)
# = 72.96 um and its exit to u_t 8.64 + (133.416 - 69.144) = 72.912 um,
# two stages each. The pass goes along x to u_seq's W edge and turns
# there. Half of it is 36.48 um, 27.84 um down to (0, 41304), row 153
# (y = 41310, FS), and for u_t 36.456 um, 27.816 um up to (0, 96960), row
# 359 (y = 96930, FS).
test clock-mirror-1 {clock taps whose exits lie far apart get the stages of their real lengths} -body {
    set m [mirror_model]
    set plan [plan_of mirror $m]
    set hop [kftcheck::hop_at $plan clk u_seq]
    set to_b [kftcheck::exit_toward $hop u_b]
    set to_t [kftcheck::exit_toward $hop u_t]
    set text [kft::change_list $m $plan seq]
    set stages [lsort -index 0 [string map [lsort -stride 2 -decreasing -command length_order \
        [list $to_b TO_B $to_t TO_T]] [stagecheck::stage_table $text]]]
    list [lmap port [list $to_b $to_t] {dict get [kftcheck::pin $plan seq $port] pos}] $stages \
        [stagecheck::check_stage_sites $m seq $text] [stagecheck::check_stage_lines $text]
} -result {{4824 133416} {{kft_TO_B_s1 {-after kft_TO_B -to TO_B -at {0 41310} -orient FS}} {kft_TO_T_s1 {-after kft_TO_T -to TO_T -at {0 96930} -orient FS}}} {} {}}

# The arrivals come from the real exits and stages: u_b 206 + 0.37 x 72.96
# = 233.0 and 72 + 0.28 x 72.96 = 92.4 ps, u_t 206 + 26.977 = 233.0 and
# 72 + 20.415 = 92.4 ps. The data go straight from u_seq, so A = 900 +
# 233.0, each end gets 566, and the lane input holds 92.4 ps. From the
# estimate (43.2 um, one stage) it would have been 509 and 48.1, and
# without the stages 515 and 56.4.
test clock-mirror-2 {the budgets take the clock arrivals of the real exits and stages} -body {
    set m [mirror_model]
    set plan [plan_of mirror $m]
    list [rounded [dict get $plan budgets lane {d_i[0]}]] [rounded [dict get $plan budgets seq {q_o[0]}]] \
        [rounded [dict get $plan budgets seq {q_o[1]}]]
} -result {{max 566 min 92.4} {max 566 min 0} {max 566 min 0}}

# The report lists each clock hop with its placed length, stages and costs:
# u_seq's exits are 8.64 + 64.32 = 72.96 and 8.64 + 64.272 = 72.912 um
# from its clk pin, two stages each, c+ = 206 + 0.37 x 72.96 = 233.0 and
# c- = 72 + 0.28 x 72.96 = 92.4 ps (233.0 and 92.4 for the other).
test clock-report-1 {the report gives every clock hop its length, stages and costs} -body {
    set m [mirror_model]
    set plan [plan_of mirror $m]
    set result {}
    foreach line [kftcheck::report_section [kft::report $m $plan] {^CLOCK HOPS}] {
        if {[regexp {^clk\s+(\S+)\s+clk > \S+ to (\S+) ([\d.]+) um (\d+) stages?, ([\d.]+) ps slow, ([\d.]+) ps fast$} \
                $line -> inst target length stages slow fast]} {
            lappend result [list $inst $target $length $stages $slow $fast]
        }
    }
    lsort $result
} -result {{u_seq u_b 73.0 2 233.0 92.4} {u_seq u_t 72.9 2 233.0 92.4}}

# The issue broadcast from u_seq reaches two lanes, which exchange nothing
# with each other, and the clock comes from a chip port.
test clock-exchange-1 {sites exchange data from a driver to a sink, never between two sinks} -body {
    set nets [dict create \
        issue {driver {u_seq issue_o} sinks {{u_l0 issue_i} {u_l7 issue_i}}} \
        clk {driver {{} clk} sinks {{u_l0 clk} {u_l7 clk} {u_seq clk}}}]
    lsort [kft::planner::exchanging_sites $nets]
} -result {{u_l0 u_seq} {u_l7 u_seq}}

# the worked example

# Every data hop costs 45 and 8 ps and every clock hop c+ = 45 and
# c- = 22.5 ps. The rows of the example: the load path to L0 holds
# 5 x 22.5 - 1 x 22.5 - 3 x 8 = 66, issue to L0 5 x 22.5 - 3 x 8 = 88.5 and
# the neighbor path 5 x 22.5 - 4 x 22.5 = 22.5.
test clock-worked-1 {the lane budgets of the worked example with its clock hop settings} -body {
    set m [worked_clock {max 45 min 22.5}]
    set plan [plan_of worked $m]
    list [lmap port {{ld_data_i[0]} {st_data_o[0]} {issue_i[1]} nb_i} {
        rounded [dict get $plan budgets lane $port]
    }] [rounded [kftcheck::feed_budget $plan lane {ld_data_i_ft0_in[1]} {ld_data_i_ft0_out[1]}]] \
        [dict get $plan notes warnings]
} -result {{{max 472 min 66} {max 292 min 0} {max 405 min 88.5} {max 472 min 22.5}} {max 90 min 16} {}}

# With c- = 30 ps, no longer c+ / r, each clock hop gives hold 30 ps. L0
# sees 150 ps, lsu 30, L1 120: load 150 - 30 - 24 = 96, issue 150 - 24 =
# 126, neighbor 150 - 120 = 30. The slow side stays.
test clock-worked-2 {the fast clock arrival counts c- of each clock hop} -body {
    set m [worked_clock {max 45 min 30}]
    set plan [plan_of worked_fast $m]
    list [lmap port {{ld_data_i[0]} {st_data_o[0]} {issue_i[1]} nb_i} {
        rounded [dict get $plan budgets lane $port]
    }] [dict get $plan notes warnings]
} -result {{{max 472 min 96} {max 292 min 0} {max 405 min 126} {max 472 min 30}} {}}

cleanupTests
