# Pins of a group spread out to pin_spread pitches where the edge has room

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# The small first arrangement with 4, 16 and 24 data bits per lane. Every
# lane class lies on the lane's E edge, which is the busiest edge of each
# lane group: 4 data roles per bit (load, load feed, store, store feed) and
# 9 classes of cmd, done and clk.
set roomy [kftcheck::mini_chip]
set middle [kftcheck::mini_chip -data 16]
set crowded [kftcheck::mini_chip -data 24]

# The same packed, and its lane load bus pulled to {0 3000}.
set packed [kftcheck::altered $roomy settings pin_spread 1]
set pulled [kftcheck::altered $packed masters lane preferred {ld_data_i {0 3000}}]

# Two rows of lanes about a hub, 30 bits per lane. A lane pin faces the
# hub's W edge from the lower row and from the upper (FS) row, so each lane
# class claims two tracks there.
set hub [kftcheck::hub_model -data 30]

# Two square partitions of 4.8 um, u_a driving WIDTH bits into u_b.
proc pair {width} {
    set size 4800
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master $size $size]
    kftcheck::add_master m dst [kftcheck::new_master $size $size]
    kftcheck::place m u_a src 0 0 N
    kftcheck::place m u_b dst $size 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m src output [kftcheck::bits d_o $width]
    kftcheck::add_ports m dst input [kftcheck::bits d_i $width]
    kftcheck::add_bus_net m d $width {u_a d_o 0} {{u_b d_i 0}}
    return $m
}
set pair16 [pair 16]
set pair17 [pair 17]

# A netlist drop as in drop.test, planned against a first plan packed at
# pin_pitch.
set before [kftcheck::altered [kftcheck::mini_chip -packed 0 -data 4] settings pin_spread 1]
set after [kftcheck::mini_chip -packed 0 -data 6 -tag 2]

# A drop from 16 to 24 data bits on the same packed first plan, after
# which the lane's E edge is crowded (k = 1, see spread-3).
set narrow [kftcheck::altered [kftcheck::mini_chip -packed 0 -data 16] settings pin_spread 1]
set wide [kftcheck::mini_chip -packed 0 -data 24]

proc plan_of {name} {
    kftcheck::cached $name {kftcheck::plan [set ::$name]}
}

proc drop_plan {} {
    kftcheck::cached drop {kftcheck::plan $::after [plan_of before]}
}

# The reference spread factor of the group of CLS with its L and B, and
# the spread that the plan shows.
proc spread_of {name cls} {
    set m [set ::$name]
    set plan [plan_of $name]
    set factor [dict get [kftcheck::spread_factors $m $plan] $cls]
    list [dict get $factor k] [dict get $factor length] [dict get $factor busiest] \
        [kftcheck::plan_spread $m $plan $cls]
}

# Tracks between the nearest pins of a kept and a new class on one master
# edge and layer.
proc kept_to_new {model plan previous master edge layer} {
    set kept [kftcheck::kept_classes $plan $previous]
    set step [kftcheck::layer_step $model $master $layer]
    set spots {}
    dict for {port p} [dict get $plan pins $master] {
        if {[dict get $p edge] eq $edge && [dict get $p layer] eq $layer} {
            lappend spots [list [dict get $p pos] [expr {[dict get $p class] in $kept}]]
        }
    }
    set least {}
    foreach a $spots {
        foreach b $spots {
            if {[lindex $a 1] && ![lindex $b 1]} {
                set tracks [expr {abs([lindex $a 0] - [lindex $b 0]) / $step}]
                if {$least eq "" || $tracks < $least} {
                    set least $tracks
                }
            }
        }
    }
    return $least
}

# Every pin of class CLS moved by TRACKS along the class's own direction.
proc move_class {model plan cls tracks} {
    set nodes [dict get [kftcheck::class_claims $model $plan] $cls nodes]
    dict for {master ports} [dict get $plan pins] {
        dict for {port p} $ports {
            if {[dict get $p class] ne $cls} continue
            set s [dict get $nodes "$master|[dict get $p edge]|[dict get $p pos]"]
            set plan [kftcheck::move_pin $model $plan $master $port [expr {$s * $tracks}]]
        }
    }
    return $plan
}

# spread factor

# Load data: L = 8.56 um (see preferred.test), P = 8560 / 96 + 8560 / 128
# = 156.04 and B = 4 x 4 + 9 = 25, so k = min(3, floor(6.24)) = 3. cmd
# faces seq from 18.28 to 42.2 um less the 1.92 um shadow of seq's
# blockage: L = 22 um, P = 22000 x 7 / 384 = 401.04 and k = 3.
test spread-1 {a roomy edge spreads the load and cmd groups to pin_spread} -body {
    list [spread_of roomy {lane:ld_data_i[0]}] [spread_of roomy {lane:cmd_i[0]}]
} -result {{3 8560 25 3.0} {3 22000 25 3.0}}

# B = 4 x 16 + 9 = 73: the load group gets floor(156.04 / 73) = 2 and cmd
# floor(401.04 / 73) = 5, capped at 3.
test spread-2 {a busier edge spreads the load group two pitches and cmd still three} -body {
    list [spread_of middle {lane:ld_data_i[0]}] [spread_of middle {lane:cmd_i[0]}]
} -result {{2 8560 73 2.0} {3 22000 73 3.0}}

# B = 4 x 24 + 9 = 105: floor(156.04 / 105) = 1 and floor(401.04 / 105) = 3.
test spread-3 {a crowded edge packs the load group at pin_pitch} -body {
    list [spread_of crowded {lane:ld_data_i[0]}] [spread_of crowded {lane:cmd_i[0]}] \
        [spread_of crowded {lane:st_data_o_ft0_out[0]}]
} -result {{1 8560 105 1.0} {3 22000 105 3.0} {1 8560 105 1.0}}

# The lane faces the hub over 25.92 um, so L = 23.92 um and
# P = 23920 x 7 / 384 = 436.04. B counts the 120 lane classes once each,
# although each claims two tracks on the hub's W edge, so
# k = floor(436.04 / 120) = 3. Counting the 240 tracks would give 1.
test spread-4 {B counts classes, not the tracks a class claims on one master edge} -body {
    spread_of hub {hub:ld_data_o[0]}
} -result {3 23920 120 3.0}

# L = 4.8 - 2 = 2.8 um, P = 2800 / 96 + 2800 / 128 = 29.17 + 21.88 = 51.04,
# and 51.04 / 17 = 3.0025, so k = 3. Rounding each layer's places down
# first (29 + 21 = 50) would give 2. With 16 bits both give 3.
test spread-5 {P sums the layers' places before the floor of P / B} -body {
    list [spread_of pair16 {dst:d_i[0]}] [spread_of pair17 {dst:d_i[0]}]
} -result {{3 2800 16 3.0} {3 2800 17 3.0}}

# spacing

test spread-6 {classes of different groups stay the wider of their spacings apart on several models} -body {
    set result {}
    foreach name {roomy middle crowded pair16} {
        lappend result $name [kftcheck::check_legal [set ::$name] [plan_of $name]]
    }
    set row [kftcheck::row_model -buses {ld st bc}]
    set halves [kftcheck::hub_model -clock 1 -split 1]
    lappend result row [kftcheck::check_legal $row [kftcheck::plan $row]] \
        halves [kftcheck::check_legal $halves [kftcheck::plan $halves]]
} -result {roomy {} middle {} crowded {} pair16 {} row {} halves {}}

# With no edge margin, an lsu-facing stretch of 25.92 um that a blockage on
# lsu's W edge leaves only 0.5 um and 2.22 um of, and lane points on cmd
# and the load bus at the seq/lsu split (25.92 um). The load group gets
# k = floor(2720 x 7 / 384 / 25) = floor(1.98) = 1 and cmd
# k = min(3, floor((17280 - 1920) x 7 / 384 / 25)) = 3. cmd's narrower
# range places it first, from 25.944 um up, and load bit 0 then stops at
# the wider spacing of the two, 6 tracks below it.
proc split_model {} {
    set m [kftcheck::mini_chip -lsu_h 25920 -seq_h 17280]
    dict set m settings edge_margin 0
    kftcheck::add_obstacle m lsu u_wall blockage {0 500 768 23700}
    dict set m masters lane preferred {cmd_i {0 25920} ld_data_i {0 25920}}
    return $m
}
set split [split_model]

test spread-7 {a group packed at pin_pitch stays the wider spacing away from a spread group} -body {
    set plan [plan_of split]
    set cmd [dict get $plan pins lane {cmd_i[0]} pos]
    set load [dict get $plan pins lane {ld_data_i[0]} pos]
    list [lindex [spread_of split {lane:ld_data_i[0]}] 0] [lindex [spread_of split {lane:cmd_i[0]}] 0] \
        $cmd $load [expr {($cmd - $load) / 48}] [kftcheck::check_legal $split $plan]
} -result {1 3 25944 25656 6 {}}

# The first new class above the kept ones on the lane's E edge keeps its
# own spacing of 6 tracks from them, not their 2.
test spread-8 {a new class keeps the wider spacing from a kept class packed at pin_pitch} -body {
    list [kftcheck::plan_spread $after [drop_plan] {lane:ld_data_i[0]}] \
        [kept_to_new $after [drop_plan] [plan_of before] lane E M4] \
        [kftcheck::check_legal $after [drop_plan] [plan_of before]]
} -result {1.0 6 {}}

# pin_spread 1

# These are the positions of the rule without a spread factor.
test spread-9 {pin_spread 1 packs every group at pin_pitch, as before the spread factor} -body {
    set plan [plan_of packed]
    set shown [lsort -unique [lmap cls {lane:ld_data_i[0] lane:ld_data_i_ft0_in[0] lane:st_data_o[0]
                                        lane:st_data_o_ft0_out[0] lane:cmd_i[0] lsu:memop_i[0]} {
        kftcheck::plan_spread $packed $plan $cls
    }]]
    set factors [lsort -unique [lmap {cls factor} [kftcheck::spread_factors $packed $plan] {dict get $factor k}]]
    set load {}
    foreach name {packed pulled} {
        set positions {}
        for {set b 0} {$b < 4} {incr b} {
            lappend positions [dict get [kftcheck::pin [plan_of $name] lane "ld_data_i\[$b\]"] pos]
        }
        lappend load $positions
    }
    list $shown $factors $load [kftcheck::check_legal $packed $plan] [kftcheck::check_legal $pulled [plan_of pulled]]
} -result {1.0 1 {{8520 8616 8712 8808} {2856 2952 3048 3144}} {} {}}

# previous plans

# Every class of the first plan is kept, where it was.
test spread-10 {a replan keeps the packed positions of every unchanged net} -body {
    list [expr {[llength [kftcheck::kept_classes [drop_plan] [plan_of before]]] == [dict size [dict get [plan_of before] classes]]}] \
        [kftcheck::check_stable $before [plan_of before] $after [drop_plan]] \
        [kftcheck::check_hops $after [drop_plan]] [kftcheck::check_classes $after [drop_plan]]
} -result {1 {} {} {}}

test spread-11 {kept classes hold pin_pitch, which the group's spacing alone would not allow} -body {
    set faults [kftcheck::check_legal $after [drop_plan]]
    list [expr {[llength $faults] > 0}] [llength [lsearch -all -inline -glob $faults {*2.0 tracks apart, under 6}]] \
        [kftcheck::check_legal $after [drop_plan] [plan_of before]]
} -match regexp -result {^1 [1-9]\d* \{\}$}

# The new load and store bits take the free tracks nearest the middle,
# which lie just beyond the kept block, 2 tracks from its ends.
test spread-12 {a new class packed at pin_pitch stands pin_pitch from a kept class} -body {
    set plan [kftcheck::cached wide {kftcheck::plan $::wide [plan_of narrow]}]
    list [dict get [kftcheck::spread_factors $wide $plan] {lane:ld_data_i[16]} k] \
        [kept_to_new $wide $plan [plan_of narrow] lane E M4] \
        [kftcheck::check_stable $narrow [plan_of narrow] $wide $plan] \
        [kftcheck::check_legal $wide $plan [plan_of narrow]]
} -result {1 2 {} {}}

# retry with a smaller spread

# Two 9.6 um partitions, u_a driving buses of 31, 14 and 24 bits into u_b,
# with the bus points on u_b at y = 4.421, 6.221 and 1.923 um. L = 7.6 um,
# P = 138.54 and B = 69, so every group gets k = 2, yet at pin_spread 3
# the spread pins leave no track for some class.
proc three_buses {} {
    set size 9600
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master $size $size]
    kftcheck::add_master m dst [kftcheck::new_master $size $size]
    kftcheck::place m u_a src 0 0 N
    kftcheck::place m u_b dst $size 0 N
    kftcheck::fit_die m
    foreach {bus width hint} {b0 31 4421 b1 14 6221 b2 24 1923} {
        kftcheck::add_ports m src output [kftcheck::bits ${bus}_o $width]
        kftcheck::add_ports m dst input [kftcheck::bits ${bus}_i $width]
        kftcheck::add_bus_net m $bus $width [list u_a ${bus}_o 0] [list [list u_b ${bus}_i 0]]
        dict set m masters dst preferred ${bus}_i [list 0 $hint]
    }
    return $m
}
set buses [three_buses]

test spread-13 {a placement out of tracks is done again with a smaller pin_spread, which the notes record} -body {
    set plan [plan_of buses]
    set used [dict get $plan notes spread]
    set again [kftcheck::altered $buses settings pin_spread $used]
    set replan [kftcheck::plan $again]
    list [kftcheck::setting $buses pin_spread] [expr {$used < 3}] \
        [expr {[dict get $plan pins] eq [dict get $replan pins]}] [dict get $replan notes spread] \
        [kftcheck::check_legal $buses $plan] [kftcheck::check_classes $buses $plan]
} -match regexp -result {^3 1 1 ([12]) \{\} \{\}$}

test spread-14 {a placement with room records pin_spread itself} -body {
    list [dict get [plan_of roomy] notes spread] [dict get [plan_of packed] notes spread] \
        [dict get [plan_of pair16] notes spread]
} -result {3 1 3}

# checkers against corrupted copies of these plans

# Load bit 1 moved two tracks down stands 4 tracks above bit 0, which
# pin_pitch allows and the spread of 3 does not.
test spread-checker-1 {a class moved to within its spacing of a neighbour is caught on every edge it claims} -body {
    set bad [move_class $roomy [plan_of roomy] {lane:ld_data_i[1]} -2]
    set faults [kftcheck::check_legal $roomy $bad]
    list [lsort -unique [lmap fault $faults {lindex [split $fault :] 0}]] \
        [expr {"lane E M4: classes lane:ld_data_i\[0\] at 8280 and lane:ld_data_i\[1\] at 8472 are 4.0 tracks apart, under 6" in $faults}]
} -result {{{lane E M4} {lane W M4} {lsu E M4} {lsu W M4}} 1}

test spread-checker-2 {a new class moved next to a kept one is caught with the new class's spacing} -body {
    set plan [drop_plan]
    set bad [move_class $after $plan {lane:ld_data_i[4]} -2]
    lsearch -all -inline -glob [kftcheck::check_legal $after $bad [plan_of before]] {lane E M4:*}
} -result {{lane E M4: classes lane:st_data_o_ft0_out[3] at 9768 and lane:ld_data_i[4] at 9960 are 4.0 tracks apart, under 6}}

# The packed plan records spread 1, which the checker takes as its limit,
# so only with the notes raised to the default 3 is it caught.
test spread-checker-3 {a plan packed at pin_pitch is caught under a recorded spread of 3} -body {
    set bad [plan_of packed]
    dict set bad notes spread 3
    set faults [kftcheck::check_legal $roomy $bad]
    list [kftcheck::check_legal $roomy [plan_of packed]] \
        [expr {"lane E M4: classes lane:ld_data_i\[0\] at 8520 and lane:ld_data_i\[1\] at 8616 are 2.0 tracks apart, under 6" in $faults}]
} -result {{} 1}

test spread-checker-4 {the hand-made plan two pitches apart is caught under a spread of 3} -body {
    set m [kftcheck::altered [kftcheck::hand_model] settings pin_spread 3]
    set hand [kftcheck::hand_plan]
    list [kftcheck::check_legal [kftcheck::hand_model] $hand] \
        [lsearch -all -inline -glob [kftcheck::check_legal $m $hand] {lane E M4:*}]
} -result {{} {{lane E M4: classes c_ld0 at 2904 and c_ld1 at 3096 are 4.0 tracks apart, under 6} {lane E M4: classes c_st0 at 3384 and c_st1 at 3576 are 4.0 tracks apart, under 6}}}

# The three-bus plan was placed with a smaller spread than pin_spread. With
# its notes raised back to 3, the k = 2 of every group asks for 4 tracks
# between the bits that the plan packs 2 apart.
test spread-checker-5 {spacing is judged against the notes spread, not pin_spread} -body {
    set raised [plan_of buses]
    dict set raised notes spread 3
    set beyond [plan_of buses]
    dict set beyond notes spread 4
    set faults [kftcheck::check_legal $buses $raised]
    list [kftcheck::check_legal $buses [plan_of buses]] \
        [expr {"dst W M4: classes dst:b0_i\[0\] at 3000 and dst:b0_i\[1\] at 3096 are 2.0 tracks apart, under 4" in $faults}] \
        [lsearch -all -inline -glob [kftcheck::check_legal $buses $beyond] {notes spread*}]
} -result {{} 1 {{notes spread '4' is not between 1 and pin_spread}}}

cleanupTests
