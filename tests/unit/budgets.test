# Boundary budgets that hold at every site, and feedthrough delays

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set model [kftcheck::mini_chip]

# The row of four lanes with the column at its east end, now with a clock
# from the column, so the lanes see it 1 to 4 hops late and the issue
# broadcast taps every lane.
set row [kftcheck::row_model -buses {ld st bc}]
kftcheck::add_clock row u_col

# The same row with hops of fixed cost, 30 ps slow and 6 ps fast, and clock
# hops of 30 ps slow and 15 ps fast.
set fixed [kftcheck::altered $row settings hop_wire {max 0 min 0}]
set fixed [kftcheck::altered $fixed settings clock_hop_delay {max 30 min 15}]
set fixed [kftcheck::altered $fixed settings clock_hop_wire {max 0 min 0}]

# The lanes in all four orientations, clocked from the upper half of the hub.
set hub [kftcheck::hub_model -clock 1 -split 1]

proc chip_plan {} {
    kftcheck::cached chip {kftcheck::plan $::model}
}

# A net from u_src to u_dst across a narrow and a wide partition, so it
# passes a short and a long feedthrough. Hop wires count at both corners.
proc lengths_model {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master 8640 8640]
    kftcheck::add_master m narrow [kftcheck::new_master 8640 8640]
    kftcheck::add_master m wide [kftcheck::new_master 17280 8640]
    kftcheck::add_master m dst [kftcheck::new_master 8640 8640]
    kftcheck::place m u_src src 0 0 N
    kftcheck::place m u_n narrow 8640 0 N
    kftcheck::place m u_w wide 17280 0 N
    kftcheck::place m u_dst dst 34560 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m src output [kftcheck::bits d_o 2]
    kftcheck::add_ports m dst input [kftcheck::bits d_i 2]
    kftcheck::add_bus_net m d 2 {u_src d_o 0} {{u_dst d_i 0}}
    kftcheck::add_clock m u_src
    dict set m settings hop_wire {max 0.75 min 0.25}
    return $m
}

set worked [kftcheck::worked_model]

proc worked_plan {} {
    kftcheck::cached worked {kftcheck::plan $::worked}
}

proc rounded {budget} {
    dict map {corner value} $budget {kftcheck::ps $value}
}

# Budgets of the shared lane that are not the tightest over its sites, each
# site's value coming from the paths that end there.
proc loose_ports {plan sites} {
    set bad {}
    dict for {port budget} [dict get $plan budgets lane] {
        if {$port eq "feed"} continue
        set values [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $sites lane] $port]
        if {$values eq ""} {
            lappend bad "$port: no site budget"
            continue
        }
        set max [tcl::mathfunc::min {*}[lmap value $values {lindex $value 3}]]
        set min [tcl::mathfunc::max {*}[lmap value $values {lindex $value 4}]]
        if {![kftcheck::close_to [dict get $budget max] $max] || ![kftcheck::close_to [dict get $budget min] $min]} {
            lappend bad "$port: $budget, sites give max [kftcheck::ps $max] min [kftcheck::ps $min]"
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
        foreach pair [kftcheck::slot_pairs $plan $master] {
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
    set sites [kftcheck::site_budgets $model [chip_plan]]
    set values [dict create]
    foreach end $sites {
        lassign $end master port inst max min
        if {$master eq "lane"} {
            dict lappend values $port [list $max $min]
        }
    }
    set differ 0
    dict for {port list} $values {
        if {[llength [lsort -unique $list]] > 1} {
            set differ 1
        }
    }
    set differ
} -result 1

test budget-4 {a port used at several sites takes the tightest budget over the sites} -body {
    set plan [chip_plan]
    loose_ports $plan [kftcheck::site_budgets $model $plan]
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

test budget-6 {every budget and budget warning follows from the hop lengths and clock arrivals of its paths} -body {
    concat [kftcheck::check_budget_values $model [chip_plan]] [kftcheck::check_budget_warnings $model [chip_plan]]
} -result {}

test budget-7 {the same holds on the clocked row and in every orientation} -body {
    set faults {}
    foreach key {row hub} {
        set m [set $key]
        set plan [kftcheck::cached $key {kftcheck::plan $m}]
        lappend faults {*}[kftcheck::check_budgets $m $plan] {*}[kftcheck::check_budget_values $m $plan] \
            {*}[kftcheck::check_budget_warnings $m $plan]
    }
    set faults
} -result {}

# With hops of fixed cost the row gives round figures: a data hop costs 30
# and 6 ps, a clock hop 30 and 15 ps. The load path to L0 crosses three
# hops and its capture clock four, so A = 900 - (90 - 120) and the minimum
# is 60 - 18. The issue broadcast reaches L0 through three taps at 90 ps
# each, so A = 900 - (270 - 120). The store path from L0 crosses three hops
# and starts four clock hops late. A slot pair's limit holds its hop and one
# more hop_delay.
test budget-8 {the load, issue and store budgets of the row with fixed hop costs} -body {
    set plan [kftcheck::cached fixed {kftcheck::plan $fixed}]
    set result {}
    foreach key [list {ld_data_i[0]} {issue_i[0]} {st_data_o[0]} feed] {
        if {$key eq "feed"} {
            set budget [kftcheck::feed_budget $plan lane {ld_data_i_ft0_in[0]} {ld_data_i_ft0_out[0]}]
        } else {
            set budget [dict get $plan budgets lane $key]
        }
        lappend result [dict map {corner value} $budget {kftcheck::ps $value}]
    }
    set result
} -result {{max 465 min 42} {max 375 min 42} {max 345 min 0} {max 60 min 12}}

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

test budget-10 {two slot pairs of different lengths get the limits of their lengths} -body {
    set m [lengths_model]
    set plan [kftcheck::cached lengths {kftcheck::plan $m}]
    set result {}
    set first {}
    foreach master {narrow wide} width {8.64 17.28} {
        set pairs [lmap pair [kftcheck::slot_pairs $plan $master] {
            if {[dict exists $m masters $master ports [lindex $pair 0]]} continue
            set pair
        }]
        set good [llength $pairs]
        foreach pair $pairs {
            set length [kftcheck::pair_length $m $plan $master {*}$pair]
            set budget [kftcheck::feed_budget $plan $master {*}$pair]
            if {$length < $width - 1e-9 || ![kftcheck::is_budget $budget] ||
                ![kftcheck::close_to [dict get $budget max] [expr {[kftcheck::tenth [expr {30 + 0.75 * $length}]] + 30}]] ||
                ![kftcheck::close_to [dict get $budget min] [expr {[kftcheck::tenth [expr {6 + 0.25 * $length}]] + 6}]]} {
                set good 0
            }
        }
        set pair [lindex $pairs 0]
        lappend first [list [kftcheck::pair_length $m $plan $master {*}$pair] [kftcheck::feed_budget $plan $master {*}$pair]]
        lappend result $master $good
    }
    lassign $first short long
    set difference [expr {[lindex $long 0] - [lindex $short 0]}]
    lappend result [expr {abs($difference) > 1}] \
        [kftcheck::close_to [expr {[dict get [lindex $long 1] max] - [dict get [lindex $short 1] max]}] [expr {0.75 * $difference}] 0.1] \
        [kftcheck::close_to [expr {[dict get [lindex $long 1] min] - [dict get [lindex $short 1] min]}] [expr {0.25 * $difference}] 0.1]
} -result {narrow 2 wide 2 1 1 1}

# Each pair's limit less its cost: one hop_delay for a slot, and tap_delay
# on top for a clock tap or a tap from an own input. A clock tap's maximum
# counts from c+.
test budget-11 {a slot limit adds one hop_delay to its cost, and a tap also tap_delay} -body {
    set custom [kftcheck::altered $model settings tap_delay {max 33 min 7}]
    set result {}
    foreach {key m} [list chip $model custom $custom row $row] {
        set plan [kftcheck::cached $key {kftcheck::plan $m}]
        set extra {}
        foreach master [lsort [dict keys [dict get $m masters]]] {
            set clocks [kftcheck::clock_ports $m $master]
            foreach pair [kftcheck::slot_pairs $plan $master] {
                set in [lindex $pair 0]
                if {[kftcheck::dget [kftcheck::dget [dict get $m masters $master ports] $in {}] direction {}] eq "output"} continue
                set kind [expr {$in in $clocks ? "clock" : [dict exists $m masters $master ports $in] ? "data" : "slot"}]
                lassign [kftcheck::pair_cost $m $plan $master {*}$pair] slow fast
                if {$kind eq "clock"} {
                    set slow [lindex [kftcheck::pair_cost $m $plan $master {*}$pair clock] 0]
                }
                set budget [kftcheck::feed_budget $plan $master {*}$pair]
                lappend extra [list $kind [kftcheck::ps [expr {round(1e6 * ([dict get $budget max] - $slow)) / 1e6}]] \
                    [kftcheck::ps [expr {round(1e6 * ([dict get $budget min] - $fast)) / 1e6}]]]
            }
        }
        lappend result $key [lsort -unique $extra]
    }
    set result
} -result {chip {{clock 90 6} {slot 30 6}} custom {{clock 63 13} {slot 30 6}} row {{clock 90 6} {data 90 6} {slot 30 6}}}

test budget-12 {a model without the hop settings is budgeted with their defaults} -body {
    set bare $row
    foreach name {hop_delay hop_wire tap_delay corner_ratio} {
        dict unset bare settings $name
    }
    set plan [kftcheck::cached bare {kftcheck::plan $bare}]
    concat [kftcheck::check_budget_values $bare $plan] [kftcheck::check_budget_warnings $bare $plan]
} -result {}

# the corners and exits of a path

# u_n sits above the west end of the long u_mid and drives r into it. u_mid
# passes r west to u_src over a short exit and east to u_e over a long one.
# The clock comes from u_src, so u_mid's clock tap reaches u_n over a short
# exit and u_e over a long one. Each instance has a master of its own, so
# every port budget comes from one path.
proc fork_model {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master 8640 8640]
    kftcheck::add_master m mid [kftcheck::new_master 34560 8640]
    kftcheck::add_master m north [kftcheck::new_master 8640 8640]
    kftcheck::add_master m east [kftcheck::new_master 8640 8640]
    kftcheck::place m u_src src 0 0 N
    kftcheck::place m u_mid mid 8640 0 N
    kftcheck::place m u_n north 8640 8640 N
    kftcheck::place m u_e east 43200 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m north output [kftcheck::bits r_o 2]
    kftcheck::add_ports m src input [kftcheck::bits r_i 2]
    kftcheck::add_ports m east input [kftcheck::bits r_i 2]
    kftcheck::add_bus_net m r 2 {u_n r_o 0} {{u_src r_i 0} {u_e r_i 0}}
    kftcheck::add_clock m u_src
    return $m
}

set fork [fork_model]

proc fork_plan {} {
    kftcheck::cached fork {kftcheck::plan $::fork}
}

# The exits of the hop of NET at INST toward each of TARGETS, as {LENGTH h+
# h-}, or {LENGTH c+ c-} for ROLE clock.
proc exit_costs {m plan net inst targets {role data}} {
    set hop [kftcheck::hop_at $plan $net $inst]
    set master [dict get $hop master]
    lmap target $targets {
        set out [kftcheck::exit_toward $hop $target]
        list [kftcheck::pair_length $m $plan $master [dict get $hop in] $out] \
            {*}[kftcheck::pair_cost $m $plan $master [dict get $hop in] $out $role]
    }
}

proc budget_is {plan master port want} {
    set got [kftcheck::dget [kftcheck::dget [dict get $plan budgets] $master {}] $port {}]
    if {[kftcheck::is_budget $got] && [kftcheck::close_to [dict get $got max] [dict get $want max]] &&
        [kftcheck::close_to [dict get $got min] [dict get $want min]]} {
        return ok
    }
    return "$master $port: '$got', expected max [kftcheck::ps [dict get $want max]] min [kftcheck::ps [dict get $want min]]"
}

# Worked out from the pins: the clock reaches u_n at host + north and u_e at
# host + east, c+ of each exit slow and c- fast. The path to u_src
# pays the west exit of r, the one to u_e its east exit. Taking the longest
# pair for every path would give both maxima at least 5 ps less.
test budget-exit-1 {each branch of a hop with two exits pays its own exit, for the data and for the clock} -body {
    set plan [fork_plan]
    lassign [exit_costs $fork $plan {r[0]} u_mid {u_src u_e}] west east
    lassign [exit_costs $fork $plan clk u_mid {u_n u_e} clock] north clock_east
    lassign [exit_costs $fork $plan clk u_src {u_mid} clock] host
    set late_n [expr {[lindex $host 1] + [lindex $north 1]}]
    set late_e [expr {[lindex $host 1] + [lindex $clock_east 1]}]
    set early_n [expr {[lindex $host 2] + [lindex $north 2]}]
    set early_e [expr {[lindex $host 2] + [lindex $clock_east 2]}]

    set left [expr {900 - ([lindex $west 1] + $late_n)}]
    set to_src [dict create max [expr {int(floor($left / 2.0 + 1e-9))}] min 0]
    set left [expr {900 - ([lindex $east 1] + $late_n - $late_e)}]
    set to_east [dict create max [expr {int(floor($left / 2.0 + 1e-9))}] \
        min [kftcheck::tenth [expr {max(0, $early_e - $early_n - [lindex $east 2])}]]]

    set longest [expr {900 - ([lindex $east 1] + [lindex $host 1] + max([lindex $north 1], [lindex $clock_east 1]))}]
    set longest_src [expr {int(floor($longest / 2.0))}]
    set longest_east [expr {int(floor((900 - [lindex $east 1]) / 2.0))}]
    list [expr {[lindex $east 0] - [lindex $west 0] > 20}] [expr {[lindex $clock_east 0] - [lindex $north 0] > 20}] \
        [budget_is $plan src {r_i[0]} $to_src] [budget_is $plan east {r_i[0]} $to_east] \
        [expr {[dict get $to_src max] - $longest_src >= 5}] [expr {[dict get $to_east max] - $longest_east >= 5}]
} -result {1 1 ok ok 1 1}

test budget-exit-2 {the forked plan follows the budget model in every bit} -body {
    set plan [fork_plan]
    concat [kftcheck::check_status $fork $plan] [kftcheck::check_budgets $fork $plan] \
        [kftcheck::check_budget_values $fork $plan] [kftcheck::check_budget_warnings $fork $plan] \
        [kftcheck::check_targets $fork $plan]
} -result {}

# On the fixed row with tap_delay {max 100 min 10}, the issue path to L0
# passes taps at L3, L2 and L1: A = 900 - (3 x 130 - 120) = 630 and the
# minimum 60 - 3 x 16 = 12, while L3's path keeps 930 and 15. The load path
# passes slots, which take no tap_delay.
test budget-tap-1 {a data path through a tap pays the tap's pair and tap_delay at each corner} -body {
    set m [kftcheck::altered $fixed settings tap_delay {max 100 min 10}]
    set plan [kftcheck::cached tapped {kftcheck::plan $m}]
    list [rounded [dict get $plan budgets lane {issue_i[0]}]] [rounded [dict get $plan budgets lane {ld_data_i[0]}]] \
        [kftcheck::check_budget_values $m $plan]
} -result {{max 315 min 15} {max 465 min 42} {}}

# Every neighbor path of the worked example launches one clock hop before
# its capture and passes no data hop. At the fast corner the capture clock
# is 45 / 2 ps late, where the slow corner, a maximum over corners, would
# have asked for 45 ps.
test budget-hold-1 {the sink minimum counts the fast corner alone} -body {
    set plan [worked_plan]
    set sites [lsearch -all -inline -exact -index 1 [kftcheck::site_budgets $worked $plan] nb_i]
    list [rounded [dict get $plan budgets lane nb_i]] [llength $sites] \
        [lsort -unique [lmap site $sites {kftcheck::ps [lindex $site 4]}]]
} -result {{max 472 min 22.5} 5 22.5}

proc names_net {plan net} {
    foreach warning [dict get $plan notes warnings] {
        if {[kftcheck::names_token $warning $net]} {
            return 1
        }
    }
    return 0
}

# At a period of 150 ps every load path of the fixed row keeps
# A = 135 - (30 x (3 - k) - 30 x (4 - k)) = 165 to lane k, so a maximum of
# 82. The path to L0 must hold 4 x 15 - 3 x 6 = 42 ps, the most of any
# lane, which repair makes 84 ps at the slow corner. At 154 ps the maximum
# is 84, which 2 x 42 only equals.
test budget-warn-1 {a port whose minimum times corner_ratio exceeds its maximum is listed under budget warnings} -body {
    set result {}
    foreach period {150 154} {
        set m [kftcheck::altered $fixed clocks clk period $period]
        set plan [kftcheck::cached period.$period {kftcheck::plan $m}]
        set held [lsearch -all -inline -exact -index 1 [kftcheck::hold_warnings $m $plan] {ld_data_i[0]}]
        lappend result $period [rounded [dict get $plan budgets lane {ld_data_i[0]}]] [llength $held] \
            [names_net $plan {ld_data_l0[0]}] [kftcheck::check_budget_values $m $plan] [kftcheck::check_budget_warnings $m $plan]
    }
    set result
} -result {150 {max 82 min 42} 1 1 {} {} 154 {max 84 min 42} 0 0 {} {}}

# At 150 ps the store path from L1 keeps A = 135 - (2 x 30 + 90 - 0) = -15
# and the one from L0 A = 135 - (3 x 30 + 120 - 0) = -75, so the column's
# st_data_i[6] gets a maximum of -8 and the lane's st_data_o[2] one of -38.
# Neither has a minimum: the column's clock is ahead of every lane's, and a
# driver end holds nothing. Only the paths warn, naming their nets.
test budget-warn-3 {a port with no minimum and a negative maximum is named by its path's warning, not a port warning} -body {
    set m [kftcheck::altered $fixed clocks clk period 150]
    set plan [kftcheck::cached period.150 {kftcheck::plan $m}]
    set paths [kftcheck::budget_paths $m $plan]
    set result {}
    foreach {master port net} {col {st_data_i[6]} {st_data_l1[2]} lane {st_data_o[2]} {st_data_l0[2]}} {
        set left [lmap path $paths {
            expr {[dict get $path net] eq $net ? [kftcheck::ps [dict get $path left]] : [continue]}
        }]
        set named [lmap warning [dict get $plan notes warnings] {
            expr {[kftcheck::names_token $warning $master] && [kftcheck::names_token $warning $port] ? $warning : [continue]}
        }]
        lappend result $master $port [rounded [dict get $plan budgets $master $port]] $left \
            [lsearch -all -inline -exact -index 1 [kftcheck::hold_warnings $m $plan] $port] $named [names_net $plan $net]
    }
    lappend result [kftcheck::check_budget_warnings $m $plan]
} -result {col {st_data_i[6]} {max -8 min 0} -15 {} {} 1 lane {st_data_o[2]} {max -38 min 0} -75 {} {} 1 {}}

# Three lanes on each side of a column, all clocked from a spine partition
# below them, so the clock reaches each site over an exit of its own
# length. The column drives x_i of every lane, through the lanes nearer to
# it. Through the spine the column is two links from every lane, so the
# shortest routes enter the far lanes across S and the near ones across E,
# and x_i cannot keep one edge on shortest routes alone. Below the spine
# lies u_base, a second copy of its master with a clock input of its own,
# so a feed hop in the spine costs as much as one in a lane. Both ways of
# feeding x_i then add two links and six feed hops, and the search finds
# the lane chain first because the direct route of x_w0 is cheapest. Every
# pass is one stage, and a clock hop costs what a data hop does slow and
# half of it fast, which keeps the figures below round.
proc spine_model {} {
    set lane_w 99840
    set col_w 17280
    set lane_h 34560
    set spine_h 8640
    set n 3
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master $lane_w $lane_h]
    kftcheck::add_master m col [kftcheck::new_master $col_w $lane_h]
    kftcheck::add_master m spine [kftcheck::new_master [expr {2 * $n * $lane_w + $col_w}] $spine_h]
    kftcheck::place m u_base spine 0 0 N
    kftcheck::place m u_spine spine 0 $spine_h N
    set col_x [expr {$n * $lane_w}]
    for {set k 0} {$k < $n} {incr k} {
        kftcheck::place m u_w$k lane [expr {($n - 1 - $k) * $lane_w}] [expr {2 * $spine_h}] N
        kftcheck::place m u_e$k lane [expr {$col_x + $col_w + $k * $lane_w}] [expr {2 * $spine_h}] FN
    }
    kftcheck::place m u_col col $col_x [expr {2 * $spine_h}] N
    kftcheck::fit_die m
    kftcheck::add_ports m lane input x_i
    kftcheck::add_ports m col output [kftcheck::bits x_o [expr {2 * $n}]]
    set bit 0
    for {set k 0} {$k < $n} {incr k} {
        foreach side {w e} {
            kftcheck::add_scalar_net m x_$side$k [list u_col "x_o\[$bit\]"] [list [list u_$side$k x_i]]
            incr bit
        }
    }
    kftcheck::add_clock m u_spine 700
    dict set m nets clk sinks [lsearch -all -inline -not -index 0 [dict get $m nets clk sinks] u_base]
    dict set m ports clk_base {direction input host u_base}
    kftcheck::add_scalar_net m clk_base {{} clk_base} {{u_base clk}}
    dict set m settings stage_length 1000
    dict set m settings clock_hop_delay {max 30 min 15}
    dict set m settings clock_hop_wire {max 0.75 min 0.375}
    return $m
}

set spine [spine_model]

proc spine_plan {} {
    kftcheck::cached spine {kftcheck::plan $::spine}
}

# In this plan the clock taps straight up from u_spine and reaches u_col
# 264.3 ps late at the slow corner and 132.2 ps at the fast one, u_e2 70.7
# and 35.3 ps, and u_w2 458 and 229 ps. The three x classes of the lane's E
# edge have a legal range of 32.56 um and spread 3 (floor(593.54 / 3)
# capped), so they stand 6 M4 tracks apart around the middle: 17.304,
# 17.592 and 17.016 um. x_e2 and x_w2 each pass the slot from 17.592 to
# 17.304 um (100.128 um, 105.1 and 16 ps) and the slot from 17.016 to
# 17.592 um (100.416 um, 105.3 and 16 ps). With T(1-m) = 630:
#   x_e2: A = 630 - (210.4 + 264.3 - 70.7) = 226, max 113, min 0
#   x_w2: A = 630 - (210.4 + 264.3 - 458) = 613.3, max 306,
#         min 229 - 132.2 - 32 = 64.8
# x_i takes 113 from x_e2 at u_e2 and 64.8 from x_w2 at u_w2, and
# 2 x 64.8 = 129.6 exceeds 113. No path alone warns, since 2 x 64.8 stays
# under 306.
test budget-warn-2 {the hold warning compares a port's final minimum and maximum, set at different sites} -body {
    set plan [spine_plan]
    set arrivals [kftcheck::clock_arrivals $spine $plan clk]
    set paths [lmap path [kftcheck::budget_paths $spine $plan] {
        if {[dict get $path net] ni {x_e2 x_w2}} continue
        list [dict get $path net] [kftcheck::ps [dict get $path left]] [dict get $path max] [kftcheck::ps [dict get $path min]]
    }]
    set alone [lmap path [kftcheck::budget_paths $spine $plan] {
        expr {2 * [dict get $path min] > [dict get $path max] ? [dict get $path net] : [continue]}
    }]
    set warnings [lmap warning [dict get $plan notes warnings] {
        expr {[kftcheck::names_token $warning x_i] ? $warning : [continue]}
    }]
    list [lmap inst {u_col u_e2 u_w2} {lmap value [dict get $arrivals $inst] {kftcheck::ps $value}}] \
        [lsort $paths] $alone [rounded [dict get $plan budgets lane x_i]] [kftcheck::hold_warnings $spine $plan] \
        [llength $warnings] [kftcheck::check_status $spine $plan] [kftcheck::check_budget_values $spine $plan] \
        [kftcheck::check_budget_warnings $spine $plan]
} -result {{{264.3 132.2} {70.7 35.3} {458 229}} {{x_e2 226 113 0} {x_w2 613.3 306 64.8}} {} {max 113 min 64.8} {{lane x_i 113 64.8 {{x_e2 u_e2}} {{x_w2 u_w2}}}} 1 {} {} {}}

# Packed at pin_pitch the x classes stand 2 tracks apart (17.304, 17.4 and
# 17.208 um), so the slots are 99.936 and 100.032 um long, 105 ps each
# after rounding, and the two paths get A = 226.4 and 613.7 ps again.
test budget-warn-4 {with pin_spread 1 the hop lengths and budgets are those of pins packed at pin_pitch} -body {
    set m [kftcheck::altered $spine settings pin_spread 1]
    set plan [kftcheck::cached spine.packed {kftcheck::plan $m}]
    set paths [lmap path [kftcheck::budget_paths $m $plan] {
        if {[dict get $path net] ni {x_e2 x_w2}} continue
        list [dict get $path net] [kftcheck::ps [dict get $path left]] [dict get $path max] [kftcheck::ps [dict get $path min]]
    }]
    list [lmap port {x_i x_i_ft0_in x_i_ft1_in} {dict get $plan pins lane $port pos}] \
        [kftcheck::pair_length $m $plan lane x_i_ft0_in x_i_ft0_out] \
        [kftcheck::pair_length $m $plan lane x_i_ft1_in x_i_ft1_out] [lsort $paths] \
        [kftcheck::check_budget_values $m $plan] [kftcheck::check_legal $m $plan]
} -result {{17304 17400 17208} 99.936 100.032 {{x_e2 226.4 113 0} {x_w2 613.7 306 64.8}} {} {}}

# A clock hop of 30 ps slow arrives 10 or 20 ps late at the fast corner
# with clock_hop_delay min 10 or 20, so the load path to L0, four clock hops
# and three data hops of 6 ps, must hold 40 - 18 or 80 - 18 ps. The maxima
# stay. corner_ratio leaves the arrivals and budgets alone: with 3 they stay
# those of the fixed row. At 150 ps ld_data_i[0] holds 42 ps, set at L0,
# and 1.5 x 42 = 63 stays under its maximum of 82, where 2 x 42 warns.
test budget-ratio-1 {clock_hop_delay sets the fast clock arrivals and the sink minimum, corner_ratio only the warning} -body {
    set result {}
    foreach fast {10 20} {
        set m [kftcheck::altered $fixed settings clock_hop_delay [list max 30 min $fast]]
        set plan [kftcheck::cached fast.$fast {kftcheck::plan $m}]
        lappend result $fast [rounded [dict get $plan budgets lane {ld_data_i[0]}]] \
            [kftcheck::ps [lindex [dict get [kftcheck::clock_arrivals $m $plan clk] u_l0] 1]] \
            [kftcheck::check_budget_values $m $plan]
    }
    set m [kftcheck::altered $fixed settings corner_ratio 3.0]
    set plan [kftcheck::cached ratio.3 {kftcheck::plan $m}]
    lappend result [rounded [dict get $plan budgets lane {ld_data_i[0]}]] \
        [kftcheck::ps [lindex [dict get [kftcheck::clock_arrivals $m $plan clk] u_l0] 1]]
    set m [kftcheck::altered $fixed settings corner_ratio 1.5]
    set m [kftcheck::altered $m clocks clk period 150]
    set plan [kftcheck::cached ratio.period {kftcheck::plan $m}]
    lappend result [rounded [dict get $plan budgets lane {ld_data_i[0]}]] [names_net $plan {ld_data_l0[0]}] \
        [kftcheck::check_budget_warnings $m $plan]
} -result {10 {max 465 min 22} 40 {} 20 {max 465 min 62} 80 {} {max 465 min 42} 60 {max 82 min 42} 0 {}}

# hop targets

test budget-targets-1 {every hop's to has an entry per output, each naming where the route takes that output} -body {
    set result {}
    set branching 0
    foreach key {chip worked fork row hub} m [list $model $worked $fork $row $hub] {
        set plan [kftcheck::cached $key {kftcheck::plan $m}]
        dict for {net entry} [dict get $plan nets] {
            foreach hop [kftcheck::dget $entry hops {}] {
                if {[llength [kftcheck::dget $hop out {}]] > 1} {
                    incr branching
                }
            }
        }
        lappend result $key [kftcheck::check_targets $m $plan]
    }
    lappend result [expr {$branching >= 4}]
} -result {chip {} worked {} fork {} row {} hub {} 1}

# the worked example

test worked-1 {the clock runs seq > lsu > L3 > L2 > L1 > L0 and lsu > L4} -body {
    set plan [worked_plan]
    set arrivals [kftcheck::clock_arrivals $worked $plan clk]
    lmap inst {u_seq u_lsu u_l3 u_l2 u_l1 u_l0 u_l4} {
        list $inst [lmap value [dict get $arrivals $inst] {kftcheck::ps $value}]
    }
} -result {{u_seq {0 0}} {u_lsu {45 22.5}} {u_l3 {90 45}} {u_l2 {135 67.5}} {u_l1 {180 90}} {u_l0 {225 112.5}} {u_l4 {90 45}}}

test worked-2 {the data paths cross the hops of the example} -body {
    set plan [worked_plan]
    lmap net {{ld_data_l0[0]} {st_data_l0[0]} {issue[0]} nb_1} {
        dict get $plan nets $net path
    }
} -result {{u_lsu u_l3 u_l2 u_l1 u_l0} {u_l0 u_l1 u_l2 u_l3 u_lsu} {u_seq u_l3 u_l2 u_l1 u_l0} {u_l1 u_l0}}

# The issue broadcast passes taps at 45 + 60 and 8 ps, so its L0 path has
# A = 900 - (315 - 225) and a minimum of 112.5 - 24, both tighter than at L3.
test worked-3 {the lane budgets of the worked example} -body {
    set plan [worked_plan]
    lmap port {{ld_data_i[0]} {ld_data_i[1]} {st_data_o[0]} {issue_i[1]} nb_i nb_o} {
        list $port [rounded [dict get $plan budgets lane $port]]
    }
} -result {{{ld_data_i[0]} {max 472 min 66}} {{ld_data_i[1]} {max 472 min 66}} {{st_data_o[0]} {max 292 min 0}} {{issue_i[1]} {max 405 min 88.5}} {nb_i {max 472 min 22.5}} {nb_o {max 472 min 0}}}

test worked-4 {every lane slot pair gets 90 and 16 ps, and the taps 60 ps more at the slow corner} -body {
    set plan [worked_plan]
    set result {}
    foreach pair [kftcheck::slot_pairs $plan lane] {
        set in [lindex $pair 0]
        set kind [expr {$in eq "clk" ? "clock" : [dict exists $worked masters lane ports $in] ? "tap" : "slot"}]
        lappend result [list $kind [rounded [kftcheck::feed_budget $plan lane {*}$pair]]]
    }
    lsort -unique $result
} -result {{clock {max 150 min 16}} {slot {max 90 min 16}} {tap {max 150 min 16}}}

test worked-5 {the driver ends of the worked example} -body {
    set plan [worked_plan]
    lmap {master port} {lsu {ld_data_o[0]} lsu {st_data_i[0]} lsu {st_data_i[8]} seq {issue_o[0]}} {
        rounded [dict get $plan budgets $master $port]
    }
} -result {{max 472 min 0} {max 292 min 0} {max 427 min 0} {max 405 min 0}}

test worked-6 {the whole plan of the worked example follows the budget model, and nothing warns} -body {
    set plan [worked_plan]
    concat [kftcheck::check_status $worked $plan] [kftcheck::check_budgets $worked $plan] \
        [kftcheck::check_budget_values $worked $plan] [kftcheck::check_budget_warnings $worked $plan] \
        [dict get $plan notes warnings]
} -result {}

# The rows of the example, each path as {A max min}: the load path to L0
# 900 - (135 - 180), the store path from L0 900 - (135 + 180), issue to L3
# 900 - (0 - 90) with 2 x 22.5 to hold, issue to L0 900 - (3 x 105 - 225)
# with 5 x 22.5 - 3 x 8 to hold, and L1 to L0 900 - (180 - 225) with
# 22.5. The issue taps at L3, L2 and L1 cost 45 + 60 and 8 ps. Both ends of
# issue_i's budget are set at L0.
test worked-8 {each row of the worked example, the issue tap costs and the sites that set issue_i} -body {
    set plan [worked_plan]
    set paths [kftcheck::budget_paths $worked $plan]
    set rows [lmap {net sink} {{ld_data_l0[0]} u_l0 {st_data_l0[0]} u_lsu {issue[0]} u_l3 {issue[0]} u_l0 nb_1 u_l0} {
        set path [lindex [lmap path $paths {
            expr {[dict get $path net] eq $net && [dict get $path sink] eq $sink ? $path : [continue]}
        }] 0]
        list [kftcheck::ps [dict get $path left]] [dict get $path max] [kftcheck::ps [dict get $path min]]
    }]
    set taps [lmap {inst next} {u_l3 u_l2 u_l2 u_l1 u_l1 u_l0} {
        lmap value [kftcheck::hop_cost $worked $plan [kftcheck::hop_at $plan {issue[0]} $inst] $next] {kftcheck::ps $value}
    }]
    set setters [dict get [kftcheck::budget_setters $worked $plan] lane {issue_i[1]}]
    list $rows $taps [dict get $setters max_by] [dict get $setters min_by]
} -result {{{945 472 66} {585 292 0} {990 495 45} {810 405 88.5} {945 472 22.5}} {{105 8} {105 8} {105 8}} {{{issue[1]} u_l0}} {{{issue[1]} u_l0}}}

# The tap exit holds issue_i's 405 and 88.5 ps less the tap limits of 150
# and 16 ps and the clock's uncertainty, so 405 - 150 - 20 and 88.5 - 16 + 5.
test worked-7 {the lane SDC of the worked example} -body {
    kftcheck::need master_sdc
    set plan [worked_plan]
    set text [kft::master_sdc $worked $plan lane]
    lassign [kftcheck::sdc_values $text] delays limits
    set tap [lsearch -inline -exact -index 0 [kftcheck::slot_pairs $plan lane] {issue_i[1]}]
    set slot [lsearch -inline -exact -index 0 [kftcheck::slot_pairs $plan lane] {ld_data_i_ft0_in[1]}]
    list [kftcheck::ps [kftcheck::sdc_delay $delays {ld_data_i[1]} input max]] \
        [kftcheck::ps [kftcheck::sdc_delay $delays {ld_data_i[1]} input min]] \
        [kftcheck::ps [kftcheck::sdc_delay $delays [lindex $tap 1] output max]] \
        [kftcheck::ps [kftcheck::sdc_delay $delays [lindex $tap 1] output min]] \
        [kftcheck::ps [dict get $limits $slot max]] [kftcheck::ps [dict get $limits $slot min]] \
        [kftcheck::check_sdc $worked $plan lane $text]
} -result {528 -66 235 77.5 90 16 {}}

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
    set sites [kftcheck::site_budgets $model $plan]
    set faults [kftcheck::added [loose_ports $plan $sites] [loose_ports $bad $sites]]
    list [llength $faults] [string match "st_data_o\\\[0\\\]: max [expr {[dict get $budget max] + 60}] min *" [lindex $faults 0]]
} -result {1 1}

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
    set budget [dict get $plan budgets lane {cmd_i[1]}]
    set bad [kftcheck::altered $plan budgets lane {cmd_i[1]} min [expr {[dict get $budget min] - 1}]]
    set want [dict get [kftcheck::expected_budgets $model $plan] lane {cmd_i[1]}]
    set faults [kftcheck::added [kftcheck::check_budget_values $model $plan] [kftcheck::check_budget_values $model $bad]]
    expr {$faults eq [list "lane cmd_i\[1\]: '[dict get $bad budgets lane {cmd_i[1]}]', paths give max [kftcheck::ps [dict get $want max]] min [kftcheck::ps [dict get $want min]]"]}
} -result 1

test budget-checker-5 {a tap output delay that counts the hop twice is caught} -body {
    kftcheck::need master_sdc
    set plan [kftcheck::cached fixed {kftcheck::plan $fixed}]
    set text [kft::master_sdc $fixed $plan lane]
    set bad [kftcheck::replaced $text {^set_output_delay .*-max \S+ \[get_ports \{issue_i_thru_W\[2\]\}\]$} \
        {set_output_delay -clock clk -max 195 [get_ports {issue_i_thru_W[2]}]}]
    kftcheck::added [kftcheck::check_sdc $fixed $plan lane $text] [kftcheck::check_sdc $fixed $plan lane $bad]
} -result {{lane issue_i_thru_W[2]: tap output delay -max '195', expected 255}}

test budget-checker-6 {a slot pair held to its cost without the second stage is caught} -body {
    set plan [chip_plan]
    set pair {{ld_data_i_ft0_in[1]} {ld_data_i_ft0_out[1]}}
    set want [kftcheck::expected_limits $model $plan lane {*}$pair]
    lassign [kftcheck::pair_cost $model $plan lane {*}$pair] slow fast
    set bad [kftcheck::altered $plan budgets lane feed $pair [dict create max $slow min $fast]]
    set faults [kftcheck::added [kftcheck::check_budget_values $model $plan] [kftcheck::check_budget_values $model $bad]]
    expr {$faults eq [list "lane feed $pair: '[dict create max $slow min $fast]', expected max [kftcheck::ps [dict get $want max]] min [kftcheck::ps [dict get $want min]]"]}
} -result 1

test budget-checker-7 {a clock tap without tap_delay is caught in the plan and in the SDC} -body {
    kftcheck::need master_sdc
    set plan [chip_plan]
    set pair [lsearch -inline -exact -index 0 [kftcheck::slot_pairs $plan lane] clk]
    lassign [kftcheck::pair_cost $model $plan lane {*}$pair] slow fast
    set slow [expr {$slow + 30}]
    set fast [expr {$fast + 6}]
    set bad [kftcheck::altered $plan budgets lane feed $pair [dict create max $slow min $fast]]
    set faults [kftcheck::added [kftcheck::check_budget_values $model $plan] [kftcheck::check_budget_values $model $bad]]
    set text [kft::master_sdc $model $plan lane]
    set bad [kftcheck::replaced $text "^set_max_delay \\S+ -ignore_clock_latency -from \\\[get_ports \\\{?clk\\\}?\\\] " \
        "set_max_delay [kftcheck::ps $slow] -ignore_clock_latency -from \[get_ports clk\] -to \[get_ports [list [lindex $pair 1]]\]"]
    set sdc [kftcheck::added [kftcheck::check_sdc $model $plan lane $text] [kftcheck::check_sdc $model $plan lane $bad]]
    list [llength $faults] [string match "lane feed $pair: *" [lindex $faults 0]] \
        [llength $sdc] [string match "lane: set_max_delay [kftcheck::ps $slow] from clk to [lindex $pair 1], budget *" [lindex $sdc 0]]
} -result {1 1 1 1}

test budget-checker-8 {a tap minimum output delay that adds the input's budget to the hop is caught} -body {
    kftcheck::need master_sdc
    set plan [kftcheck::cached fixed {kftcheck::plan $fixed}]
    set text [kft::master_sdc $fixed $plan lane]
    set bad [kftcheck::replaced $text {^set_output_delay .*-min \S+ \[get_ports \{issue_i_thru_W\[2\]\}\]$} \
        {set_output_delay -clock clk -min -54 [get_ports {issue_i_thru_W[2]}]}]
    kftcheck::added [kftcheck::check_sdc $fixed $plan lane $text] [kftcheck::check_sdc $fixed $plan lane $bad]
} -result {{lane issue_i_thru_W[2]: tap output delay -min '-54', expected 30}}

test budget-checker-9 {a feed input with a delay, a tie without its zero delay and a tap limit from its own input are caught} -body {
    kftcheck::need master_sdc
    set plan [kftcheck::cached fixed {kftcheck::plan $fixed}]
    set text [kft::master_sdc $fixed $plan lane]
    set tie [lindex [lsort [lmap tie [dict get $plan ties masters] {
        expr {[dict get $tie master] eq "lane" ? [dict get $tie port] : [continue]}
    }]] 0]
    set bad [kftcheck::replaced $text {^set_input_delay .*\[get_ports \{ld_data_i_ft1_in\[0\]\}\]$} \
        {set_input_delay -clock clk 5 [get_ports {ld_data_i_ft1_in[0]}]}]
    set bad [join [lmap line [split $bad \n] {
        if {[string match {set_output_delay *} $line] && [string first "get_ports [list $tie]\]" $line] >= 0} continue
        set line
    }] \n]
    append bad "\nset_max_delay 60 -ignore_clock_latency -from \[get_ports {issue_i\[2\]}\] -to \[get_ports {issue_i_thru_W\[2\]}\]"
    set faults [kftcheck::added [kftcheck::check_sdc $fixed $plan lane $text] [kftcheck::check_sdc $fixed $plan lane $bad]]
    lsort [string map [list $tie TIE] $faults]
} -result {{lane TIE: tie output without a zero output delay} {lane ld_data_i_ft1_in[0]: feed input without a zero input delay} {lane: a tap limit from issue_i[2] to issue_i_thru_W[2] includes the input delay of issue_i[2]}}

# A slot limit that counts clock latency is a fault, and a chip exception
# between two lane ports that counts it is not.
test budget-checker-15 {a slot limit without -ignore_clock_latency is caught, a port to port exception without it is not} -body {
    kftcheck::need master_sdc
    set plan [kftcheck::cached fixed {kftcheck::plan $fixed}]
    set text [kft::master_sdc $fixed $plan lane]
    set lines [split $text \n]
    set line [lindex $lines [lsearch -regexp $lines {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \{ld_data_i_ft0_in\[0\]\}\]}]]
    set bad [kftcheck::replaced $text {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \{ld_data_i_ft0_in\[0\]\}\]} \
        [string map {"-ignore_clock_latency " ""} $line]]
    set crossing "$text\nset_max_delay 500 -from \[get_ports {ld_data_i\[0\]}\] -to \[get_ports {st_data_o\[0\]}\]"
    list [kftcheck::added [kftcheck::check_sdc $fixed $plan lane $text] [kftcheck::check_sdc $fixed $plan lane $bad]] \
        [kftcheck::check_sdc $fixed $plan lane $crossing]
} -result {{{lane: set_max_delay from ld_data_i_ft0_in[0] counts clock latency}} {}}

# The hop of NET at INST in PLAN with KEY set to VALUE.
proc altered_hop {plan net inst key value} {
    set hops [dict get $plan nets $net hops]
    set index [lsearch -exact [lmap hop $hops {kftcheck::dget $hop inst {}}] $inst]
    lset hops $index [kftcheck::altered [lindex $hops $index] $key $value]
    kftcheck::altered $plan nets $net hops $hops
}

test budget-checker-10 {a to list that is swapped, short or names the wrong instance is caught} -body {
    set plan [worked_plan]
    list [kftcheck::check_targets $worked [altered_hop $plan clk u_lsu to {u_l4 u_l3}] clk] \
        [kftcheck::check_targets $worked [altered_hop $plan clk u_lsu to u_l3] clk] \
        [kftcheck::check_targets $worked [altered_hop $plan {ld_data_l0[0]} u_l2 to u_l0] {{ld_data_l0[0]}}] \
        [kftcheck::check_targets $worked [altered_hop $plan nb_die0 u_l0 to u_l1] nb_die0] \
        [kftcheck::check_targets $worked [altered_hop $plan clk {} to u_lsu] clk]
} -result {{{clk: u_lsu clk_thru_W leads to u_l4, whose clk it does not meet} {clk: u_lsu clk_thru_E leads to u_l3, whose clk it does not meet}} {{clk: hop at 'u_lsu' has 2 outputs and 1 to entries}} {{ld_data_l0[0]: u_l2 leads to 'u_l0', the route to 'u_l1'}} {{nb_die0: u_l0 leads to 'u_l1', the route to 'die:nb_die0'}} {{clk: the chip input leads to 'u_lsu', the route enters 'u_seq' from the die}}}

# Dropping the warnings that name st_data_l1[2] loses its path with A < 0.
# The column's st_data_i[6], which its sink end sets to a maximum of -8, has
# no minimum and so no warning of its own to lose.
test budget-checker-11 {a missing warning, and a warning on a port and net that do not warn, are caught} -body {
    set m [kftcheck::altered $fixed clocks clk period 150]
    set plan [kftcheck::cached period.150 {kftcheck::plan $m}]
    set kept [lmap warning [dict get $plan notes warnings] {
        expr {[kftcheck::names_token $warning {ld_data_l0[0]}] || [kftcheck::names_token $warning {st_data_l1[2]}] ? [continue] : $warning}
    }]
    set missing [kftcheck::check_budget_warnings $m [kftcheck::altered $plan notes warnings $kept]]
    set extra [kftcheck::check_budget_warnings $worked [kftcheck::altered [worked_plan] notes warnings \
        {{lane nb_i: holds 22.5 ps (nb_1 at u_l0), over its maximum of 40 ps (nb_1 at u_l0)}}]]
    list [lsort $missing] $extra
} -result {{{lane ld_data_i[0]: no budget warning names it with the minimum 42 (ld_data_l0[0] at u_l0) and the maximum 82 (ld_data_l0[0] at u_l0 or ld_data_l1[0] at u_l1 or ld_data_l2[0] at u_l2 or ld_data_l3[0] at u_l3), though 2 x 42 exceeds 82} {st_data_l1[2]: no budget warning names it, though its path to u_col max -8 min 0 A -15 warns}} {{nb_1: no path of it warns and it sets no port that warns, but the warning 'lane nb_i: holds 22.5 ps (nb_1 at u_l0), over its maximum of 40 ps (nb_1 at u_l0)' names it} {lane nb_i: 2 x 22.5 stays within 472, but the warning 'lane nb_i: holds 22.5 ps (nb_1 at u_l0), over its maximum of 40 ps (nb_1 at u_l0)' names the port}}}

# The x_i warning of the spine case dropped, and named with the wrong site
# for its maximum.
test budget-checker-13 {a missing port hold warning, and one naming the wrong site, are caught} -body {
    set plan [spine_plan]
    set others [lmap warning [dict get $plan notes warnings] {
        expr {[kftcheck::names_token $warning x_i] ? [continue] : $warning}
    }]
    set missing [kftcheck::check_budget_warnings $spine [kftcheck::altered $plan notes warnings $others]]
    set wrong [kftcheck::check_budget_warnings $spine [kftcheck::altered $plan notes warnings [linsert $others end \
        {lane x_i: holds 64.8 ps (x_w2 at u_w2), over its maximum of 113 ps (x_e1 at u_e1)}]]]
    list $missing $wrong
} -result {{{lane x_i: no budget warning names it with the minimum 64.8 (x_w2 at u_w2) and the maximum 113 (x_e2 at u_e2), though 2 x 64.8 exceeds 113}} {{lane x_i: no budget warning names it with the minimum 64.8 (x_w2 at u_w2) and the maximum 113 (x_e2 at u_e2), though 2 x 64.8 exceeds 113} {x_e1: no path of it warns and it sets no port that warns, but the warning 'lane x_i: holds 64.8 ps (x_w2 at u_w2), over its maximum of 113 ps (x_e1 at u_e1)' names it}}}

# A port warning added for the column's st_data_i[6] of the 150 ps row,
# which has a maximum of -8 and no minimum. Its net may be named, since its
# path warns, but the port may not.
test budget-checker-14 {a port warning on a port with no minimum and a negative maximum is caught} -body {
    set m [kftcheck::altered $fixed clocks clk period 150]
    set plan [kftcheck::cached period.150 {kftcheck::plan $m}]
    set warning {col st_data_i[6]: holds 0 ps at the fast corner (st_data_l1[2] at u_col), about 0 ps slow, over its maximum of -8 ps (st_data_l1[2] at u_col)}
    set warnings [linsert [dict get $plan notes warnings] end $warning]
    kftcheck::check_budget_warnings $m [kftcheck::altered $plan notes warnings $warnings]
} -result {{col st_data_i[6]: it has no minimum to repair, only the maximum -8, but the warning 'col st_data_i[6]: holds 0 ps at the fast corner (st_data_l1[2] at u_col), about 0 ps slow, over its maximum of -8 ps (st_data_l1[2] at u_col)' names the port}}

test budget-checker-12 {a maximum from the longest exit and a minimum from the slow corner are caught} -body {
    set plan [fork_plan]
    set budget [dict get $plan budgets east {r_i[0]}]
    set bad [kftcheck::altered $plan budgets east {r_i[0]} max [expr {[dict get $budget max] - 9}]]
    set hold [kftcheck::altered [worked_plan] budgets lane nb_i min 45]
    list [llength [kftcheck::added [kftcheck::check_budget_values $fork $plan] [kftcheck::check_budget_values $fork $bad]]] \
        [kftcheck::check_budget_values $worked $hold]
} -result {1 {{lane nb_i: 'max 472 min 45', paths give max 472 min 22.5}}}

cleanupTests
