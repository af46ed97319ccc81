# Routes of all copies of a master are chosen together

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# The second arrangement in small: two rows of four lanes mirrored about a
# wide lsu (the upper row FS), so every lane faces lsu with its master N
# edge, and seq beside lsu at its west end. seq broadcasts issue to all
# eight lanes through lsu, which ties the star out of lsu with chains along
# the rows. Blockages in lsu crowd its edges over every lane but the first
# of each row, so the chains leave more spare capacity.
proc rows_model {} {
    set n 4
    set lw 17280
    set lh 17280
    set ch 8640
    set sw 8640
    set d 4
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master $lw $lh]
    kftcheck::add_master m lsu [kftcheck::new_master [expr {$n * $lw}] $ch]
    kftcheck::add_master m seq [kftcheck::new_master $sw $ch]
    kftcheck::place m u_seq seq 0 $lh N
    kftcheck::place m u_lsu lsu $sw $lh N
    set lanes {}
    for {set k 0} {$k < $n} {incr k} {
        kftcheck::place m u_b$k lane [expr {$sw + $k * $lw}] 0 N
        kftcheck::place m u_t$k lane [expr {$sw + $k * $lw}] [expr {$lh + $ch}] FS
        lappend lanes u_b$k u_t$k
    }
    kftcheck::fit_die m
    for {set k 1} {$k < $n} {incr k} {
        kftcheck::add_obstacle m lsu u_buf$k blockage [list [expr {$k * $lw + 3840}] 0 [expr {($k + 1) * $lw - 3840}] $ch]
    }
    kftcheck::add_ports m lane input [kftcheck::bits ld_data_i $d]
    kftcheck::add_ports m lane output [kftcheck::bits st_data_o $d]
    kftcheck::add_ports m lane input [kftcheck::bits issue_i 4]
    kftcheck::add_ports m lsu output [kftcheck::bits ld_data_o [expr {2 * $n * $d}]]
    kftcheck::add_ports m lsu input [kftcheck::bits st_data_i [expr {2 * $n * $d}]]
    kftcheck::add_ports m seq output [kftcheck::bits issue_o 4]
    set j 0
    set sinks {}
    foreach lane [lsort $lanes] {
        set name [string range $lane 2 end]
        kftcheck::add_bus_net m ld_$name $d [list u_lsu ld_data_o [expr {$j * $d}]] [list [list $lane ld_data_i 0]]
        kftcheck::add_bus_net m st_$name $d [list $lane st_data_o 0] [list [list u_lsu st_data_i [expr {$j * $d}]]]
        lappend sinks [list $lane issue_i 0]
        incr j
    }
    kftcheck::add_bus_net m issue 4 {u_seq issue_o 0} $sinks
    return $m
}

# The first arrangement in small, clocked from seq. A blockage on seq's W
# edge crowds the seq-facing stretch of u_l1, and one on lsu's E edge the
# lsu-facing stretch of u_l2, so spare capacity prefers to feed u_l1 from
# lsu and u_l2 from seq, which would put the lane's clk pin at two heights
# of its E edge. The clock is ranked by depth before spare capacity, and
# only seq reaches u_l0 and u_l3 within two links.
proc clock_row {} {
    set m [kftcheck::mini_chip -macros 0 -data 2 -cmd 2]
    kftcheck::add_obstacle m seq u_seq_wall blockage {0 1920 768 23040}
    kftcheck::add_obstacle m lsu u_lsu_wall blockage {16512 1920 17280 15360}
    return $m
}

# The same floorplan with a master of its own for every copy of MASTER, so
# no site constrains another. The routes chosen there show what the ranking
# alone prefers.
proc apart {m master} {
    dict for {inst info} [dict get $m instances] {
        if {[dict get $info master] eq $master} {
            dict set m masters ${master}_$inst [dict get $m masters $master]
            dict set m instances $inst master ${master}_$inst
        }
    }
    dict unset m masters $master
    return $m
}

# The clocked row with a master per lane and a broadcast from seq to lsu,
# u_l1 and u_l2. It misses u_l0 and u_l3 and is no clock, so spare capacity
# alone ranks its trees of three links.
proc synced_row {} {
    set m [apart [clock_row] lane]
    kftcheck::add_ports m seq output [kftcheck::bits sync_o 2]
    kftcheck::add_ports m lsu input [kftcheck::bits sync_i 2]
    foreach inst {u_l1 u_l2} {
        kftcheck::add_ports m lane_$inst input [kftcheck::bits sync_i 2]
    }
    kftcheck::add_bus_net m sync 2 {u_seq sync_o 0} {{u_lsu sync_i 0} {u_l1 sync_i 0} {u_l2 sync_i 0}}
    return $m
}

# The rows with clk entering on seq and a reset release from seq to the
# nine other partitions. seq touches only lsu and every lane touches lsu,
# so the shallowest tree reaches every lane two links from seq.
proc timed_rows {} {
    set m [rows_model]
    kftcheck::add_clock m u_seq
    kftcheck::add_ports m seq output reset_o
    set sinks {}
    foreach inst [lsort [dict keys [dict get $m instances]]] {
        if {$inst eq "u_seq"} continue
        kftcheck::add_ports m [dict get $m instances $inst master] input reset_i
        lappend sinks [list $inst reset_i]
    }
    kftcheck::add_scalar_net m reset_q {u_seq reset_o} $sinks
    return $m
}

# Bus a from u_x1 and bus b from u_x2 to s, both from x's q_o.
proc pair_nets {modelVar} {
    upvar 1 $modelVar m
    kftcheck::add_ports m x output [kftcheck::bits q_o 2]
    kftcheck::add_ports m s input [kftcheck::bits d_i 4]
    kftcheck::add_bus_net m a 2 {u_x1 q_o 0} {{u_s d_i 0}}
    kftcheck::add_bus_net m b 2 {u_x2 q_o 0} {{u_s d_i 2}}
}

# Master x placed twice on m, and s east of both rows. u_x1 touches u_x2,
# so a can reach u_s through u_m or u_x2. With GAP a void of one cell parts
# them and m grows to match.
proc pair_model {{gap 0}} {
    set m [kftcheck::grid_model [list u_m m [expr {2 + $gap}] 1 0 0 u_x1 x 1 1 0 1 \
        u_x2 x 1 1 [expr {1 + $gap}] 1 u_s s 1 2 [expr {2 + $gap}] 0]]
    pair_nets m
    return $m
}

# Bus a leaves u_x1 only across its S edge, to u_m and on to u_s, while u_x2
# touches u_s with its E edge. Below u_x2 lies u_q, and below u_s lies u_t.
# A u_q as wide as u_x2 touches u_t, so b can leave across S in three
# links. A narrower u_q leaves a void between them and only the way round
# through u_r, in four links. The tall u_s puts its free pins on its W
# edge, which faces u_x2 and the die.
proc detour_model {narrow} {
    set m [kftcheck::grid_model {
        u_r r 2 1 0 0
        u_t t 1 1 1 1
        u_x2 x 1 1 0 2
        u_s s 1 2 1 2
        u_m m 2 1 2 2
        u_x1 x 1 1 3 3
    }]
    kftcheck::add_master m q [kftcheck::new_master [expr {$narrow ? 3840 : 8640}] 8640]
    kftcheck::place m u_q q 0 8640 N
    kftcheck::fit_die m
    pair_nets m
    return $m
}

# As the narrow detour, with a wide and low u_s whose free pins go to its S
# edge, half of which has only a void below it.
proc void_model {} {
    set m [kftcheck::grid_model {
        u_x2 x 1 1 0 2
        u_s s 2 1 1 2
        u_m m 1 1 3 2
        u_x1 x 1 1 3 3
        u_q q 1 1 0 1
        u_r r 2 1 0 0
        u_u u 1 2 2 0
    }]
    pair_nets m
    return $m
}

set rows [rows_model]
set rows_apart [apart $rows lane]
set clocked [clock_row]
set clocked_apart [apart $clocked lane]
set chip [kftcheck::mini_chip]
set synced [synced_row]
set timed [timed_rows]
set timed_apart [apart $timed lane]
set pair [pair_model]
set parted [pair_model 1]
set detour [detour_model 0]
set narrow [detour_model 1]

proc plan_of {key} {
    kftcheck::cached $key {kftcheck::plan [set ::$key]}
}

proc lane_sites {m} {
    lsort [lmap {inst info} [dict get $m instances] {
        if {![string match lane* [dict get $info master]]} continue
        set inst
    }]
}

# The instance each site is fed from, as {INST FROM ...}.
proc fed_from {plan net insts} {
    set result {}
    foreach inst $insts {
        lappend result $inst [kftcheck::dget [kftcheck::hop_at $plan $net $inst] from {}]
    }
    return $result
}

# seq at one end of lsu leaves die-facing stretches that stand back from
# the die boundary, and lsu's issue exits put several pins of one class on
# its N and S edges. Interfaces and anchors are checked with both allowed.
proc all_checks {m plan {nets {}}} {
    concat [kftcheck::check_status $m $plan] [kftcheck::check_hops $m $plan $nets] \
        [kftcheck::check_exclusive $m $plan] [kftcheck::check_classes $m $plan] \
        [kftcheck::check_interfaces $m $plan 1] [kftcheck::check_anchors $m $plan 1 1] \
        [kftcheck::check_legal $m $plan] [kftcheck::check_ties $m $plan] \
        [kftcheck::check_slot_bits $m $plan] [kftcheck::check_from $m $plan]
}

# check_hops takes a chip port's entry only on the die boundary, so the
# clock of the rows, which enters seq where it stands back, is checked
# apart with die_entries.
proc timed_checks {m plan} {
    set nets [lsearch -all -inline -exact -not [lsort [dict keys [dict get $m nets]]] clk]
    concat [all_checks $m $plan $nets] [die_entries $m $plan clk] [kftcheck::check_entry_edges $m $plan]
}

# The path of each net, or its status and reason.
proc paths {plan nets} {
    lmap net $nets {
        set entry [dict get $plan nets $net]
        if {[dict get $entry status] eq "planned"} {
            dict get $entry path
        } else {
            list [dict get $entry status] [dict get $entry reason]
        }
    }
}

proc pin_edges {plan master ports} {
    lmap port $ports {kftcheck::dget [kftcheck::pin $plan $master $port] edge {}}
}

# partition graph

proc neighbors {model} {
    set graph [dict create]
    foreach inst [dict keys [dict get $model instances]] {
        dict set graph $inst {}
    }
    foreach ab [kftcheck::abutments $model] {
        dict lappend graph [dict get $ab a] [dict get $ab b]
        dict lappend graph [dict get $ab b] [dict get $ab a]
    }
    return $graph
}

# Links from ROOT to every partition it reaches, through NODES only when
# they are given.
proc distances {graph root {nodes {}}} {
    set result [dict create $root 0]
    set queue [list $root]
    while {[llength $queue]} {
        set next {}
        foreach node $queue {
            foreach other [dict get $graph $node] {
                if {[dict exists $result $other] || ($nodes ne "" && $other ni $nodes)} continue
                dict set result $other [expr {[dict get $result $node] + 1}]
                lappend next $other
            }
        }
        set queue $next
    }
    return $result
}

proc choose {items count} {
    if {$count == 0} {
        return {{}}
    }
    set result {}
    for {set i 0} {$i <= [llength $items] - $count} {incr i} {
        foreach rest [choose [lrange $items [expr {$i + 1}] end] [expr {$count - 1}]] {
            lappend result [linsert $rest 0 [lindex $items $i]]
        }
    }
    return $result
}

# Links of the smallest tree over TERMINALS, with partitions added in
# growing number until the terminals are connected.
proc smallest_links {model terminals} {
    set graph [neighbors $model]
    set others [lmap inst [lsort [dict keys $graph]] {expr {$inst in $terminals ? [continue] : $inst}}]
    for {set count 0} {$count <= [llength $others]} {incr count} {
        foreach extra [choose $others $count] {
            set nodes [concat $terminals $extra]
            if {[dict size [distances $graph [lindex $terminals 0] $nodes]] == [llength $nodes]} {
                return [expr {[llength $nodes] - 1}]
            }
        }
    }
    error "$terminals lie in no connected set"
}

# The partitions a net joins: driver, sinks and the hosts of chip ports.
proc terminals_of {model net} {
    set info [dict get $model nets $net]
    set result {}
    foreach terminal [linsert [dict get $info sinks] 0 [dict get $info driver]] {
        lassign $terminal inst port
        if {$inst eq ""} {
            set inst [kftcheck::dget [dict get $model ports $port] host {}]
        }
        if {$inst ne ""} {
            lappend result $inst
        }
    }
    lsort -unique $result
}

# Every planned net crosses as many links, counted at the hops entered
# from another partition, as the smallest tree over its terminals.
proc check_links {model plan} {
    set faults {}
    set least [dict create]
    foreach net [lsort -dictionary [dict keys [dict get $plan nets]]] {
        set entry [dict get $plan nets $net]
        if {[kftcheck::dget $entry status {}] ne "planned"} continue
        set links 0
        foreach hop [dict get $entry hops] {
            if {[kftcheck::dget $hop inst {}] ne "" && [kftcheck::dget $hop from {}] ni {{} die}} {
                incr links
            }
        }
        set terminals [terminals_of $model $net]
        if {![dict exists $least $terminals]} {
            dict set least $terminals [smallest_links $model $terminals]
        }
        if {$links != [dict get $least $terminals]} {
            lappend faults "$net: $links links, the smallest tree [dict get $least $terminals]"
        }
    }
    return $faults
}

# Links from the root to every site of NET, following each hop's from.
proc site_depths {plan net} {
    set parent [dict create]
    foreach hop [dict get $plan nets $net hops] {
        set inst [kftcheck::dget $hop inst {}]
        if {$inst ne ""} {
            dict set parent $inst [kftcheck::dget $hop from {}]
        }
    }
    set result [dict create]
    dict for {inst from} $parent {
        set depth 0
        while {$from ni {{} die} && [dict exists $parent $from] && $depth <= [dict size $parent]} {
            incr depth
            set from [dict get $parent $from]
        }
        dict set result $inst $depth
    }
    return $result
}

proc deepest {plan net} {
    tcl::mathfunc::max {*}[dict values [site_depths $plan $net]]
}

# The deepest site of NET lies no more links from the root than the
# farthest of its partitions does in the whole graph. For a net that
# reaches every partition that is the least any tree allows.
proc check_depth {model plan net} {
    set root ""
    foreach hop [dict get $plan nets $net hops] {
        if {[kftcheck::dget $hop inst {}] ne "" && [kftcheck::dget $hop from {}] in {{} die}} {
            set root [dict get $hop inst]
        }
    }
    set reach [distances [neighbors $model] $root]
    set allowed 0
    foreach inst [terminals_of $model $net] {
        set allowed [expr {max($allowed, [dict get $reach $inst])}]
    }
    set depth [deepest $plan $net]
    if {$depth > $allowed} {
        return [list "$net: deepest site $depth links from $root, the geometry allows $allowed"]
    }
    return {}
}

# Where a chip port enters, its host's pin lies on a stretch that faces the
# die, at the die boundary or standing back from it.
proc die_entries {model plan net} {
    set faults {}
    foreach hop [dict get $plan nets $net hops] {
        set inst [kftcheck::dget $hop inst {}]
        if {$inst eq "" || [kftcheck::dget $hop from {}] ne "die"} continue
        set here [kftcheck::pin_chip $model $plan $inst [dict get $hop in]]
        set found 0
        foreach segment [kftcheck::side_segments $model $inst [dict get $here side] 1] {
            lassign $segment lo hi kind
            if {$kind eq "die" && [dict get $here along] >= $lo && [dict get $here along] <= $hi} {
                set found 1
            }
        }
        if {!$found} {
            lappend faults "$net: $inst [dict get $hop in] at [kftcheck::spot_text $here] faces no die"
        }
    }
    return $faults
}

test routes-1 {the rows use the orientations N and FS, and every lane touches lsu} -body {
    set result {}
    foreach inst [lane_sites $rows] {
        lassign [kftcheck::touching $rows $inst u_lsu] side
        lappend result [dict get $rows instances $inst orient] \
            [kftcheck::chip_side [dict get $rows instances $inst orient] $side]
    }
    lsort -unique $result
} -result {FS N}

test routes-standback-1 {stretches with no instance out to the die boundary face the die} -body {
    set m [kftcheck::row_model -lanes 4 -width 2 -buses {ld st}]
    dict for {inst info} [dict get $m instances] {
        lassign [dict get $info origin] x y
        dict set m instances $inst origin [list [expr {$x + 17280}] $y]
    }
    kftcheck::add_master m spare [kftcheck::new_master 8640 17280]
    kftcheck::place m u_spare spare 0 0 N
    kftcheck::fit_die m
    list [kftcheck::side_segments $rows u_b0 W] [kftcheck::side_segments $rows u_b0 W 1] \
        [kftcheck::side_segments $rows u_seq N 1] [kftcheck::side_segments $m u_l0 W 1] \
        [kftcheck::side_segments $rows u_lsu N 1]
} -result {{{0 17280 gap {}}} {{0 17280 die {}}} {{0 8640 die {}}} {{0 17280 gap {}} {17280 34560 die {}}} {{8640 25920 u_t0 S} {25920 43200 u_t1 S} {43200 60480 u_t2 S} {60480 77760 u_t3 S}}}

test routes-2 {with a master per lane the broadcast runs along the rows} -body {
    set plan [plan_of rows_apart]
    set chained 0
    foreach {inst from} [fed_from $plan {issue[0]} [lane_sites $rows_apart]] {
        if {$from ne "u_lsu"} {
            incr chained
        }
    }
    list [expr {$chained > 0}] [all_checks $rows_apart $plan]
} -result {1 {}}

test routes-3 {with one lane master every lane is fed from lsu across the master N edge} -body {
    set plan [plan_of rows]
    set result {}
    foreach b {0 1 2 3} {
        set net "issue\[$b\]"
        foreach {inst from} [fed_from $plan $net [lane_sites $rows]] {
            set hop [kftcheck::hop_at $plan $net $inst]
            if {$from ne "u_lsu" || [kftcheck::dget $hop kind {}] ne "sink" || [kftcheck::dget $hop in {}] ne "issue_i\[$b\]"} {
                lappend result "$net at $inst: $hop"
            }
        }
        lappend result [kftcheck::dget [kftcheck::pin $plan lane "issue_i\[$b\]"] edge {}]
    }
    set result
} -result {N N N N}

test routes-4 {every lane input is entered across one master edge and stretch at all sites} -body {
    kftcheck::check_entry_edges $rows [plan_of rows]
} -result {}

test routes-5 {the rows plan meets and is legal} -body {
    all_checks $rows [plan_of rows]
} -result {}

# Only seq reaches u_l0 and u_l3 within two links, through u_l1 and u_l2,
# so a clock ranked by depth feeds both from seq whatever the capacity.
test routes-6 {with a master per lane the clock now goes by depth and feeds u_l1 and u_l2 from seq, while spare capacity alone still feeds them from different partitions on a broadcast that misses u_l0 and u_l3} -body {
    set plan [plan_of clocked_apart]
    set result [list [dict values [fed_from $plan clk {u_l1 u_l2}]] [deepest $plan clk] \
        [concat [check_depth $clocked_apart $plan clk] [all_checks $clocked_apart $plan]]]
    set plan [plan_of synced]
    foreach net {sync[0] sync[1]} {
        lappend result [dict values [fed_from $plan $net {u_l1 u_l2}]]
    }
    lappend result [all_checks $synced $plan]
} -result {{u_seq u_seq} 2 {} {u_lsu u_seq} {u_lsu u_seq} {}}

test routes-7 {with one lane master the clock reaches both lanes beside the column from one partition} -body {
    set result {}
    foreach key {clocked chip} {
        set plan [plan_of $key]
        set from [fed_from $plan clk {u_l1 u_l2}]
        lappend result [expr {[dict get $from u_l1] eq [dict get $from u_l2] && [dict get $from u_l1] in {u_seq u_lsu}}]
    }
    set result
} -result {1 1}

test routes-8 {the lane's clk is entered across one edge and stretch at every site} -body {
    concat [kftcheck::check_entry_edges $clocked [plan_of clocked]] \
        [kftcheck::check_entry_edges $chip [plan_of chip]]
} -result {}

test routes-9 {the clocked row meets and is legal} -body {
    all_checks $clocked [plan_of clocked]
} -result {}

test routes-10 {every plan of the other unit models keeps one entry edge per master port} -body {
    set faults {}
    foreach m [list [kftcheck::row_model -buses {ld st bc}] [kftcheck::hub_model -clock 1 -split 1]] {
        lappend faults {*}[kftcheck::check_entry_edges $m [kftcheck::plan $m]]
    }
    set faults
} -result {}

test routes-11 {a combination of shortest routes is kept, so a runs through u_x2 and q_o leaves x on E at both sites} -body {
    set plan [plan_of pair]
    list [paths $plan {a[0] a[1] b[0] b[1]}] [pin_edges $plan x {q_o[0] q_o[1]}] \
        [check_links $pair $plan] [all_checks $pair $plan] [kftcheck::check_entry_edges $pair $plan]
} -result {{{u_x1 u_x2 u_s} {u_x1 u_x2 u_s} {u_x2 u_s} {u_x2 u_s}} {E E} {} {} {}}

test routes-12 {with u_x1 and u_x2 apart, b takes u_x2 > u_m > u_s one link longer, so q_o leaves x on S at both sites} -body {
    set plan [plan_of parted]
    list [paths $plan {a[0] a[1] b[0] b[1]}] [pin_edges $plan x {q_o[0] q_o[1]}] \
        [check_links $parted $plan] [all_checks $parted $plan] [kftcheck::check_entry_edges $parted $plan]
} -result {{{u_x1 u_m u_s} {u_x1 u_m u_s} {u_x2 u_m u_s} {u_x2 u_m u_s}} {S S} {{b[0]: 2 links, the smallest tree 1} {b[1]: 2 links, the smallest tree 1}} {} {}}

test routes-13 {a unit with nothing one link longer takes a route two links longer} -body {
    set plan [plan_of detour]
    list [paths $plan {a[0] a[1] b[0] b[1]}] [pin_edges $plan x {q_o[0] q_o[1]}] \
        [check_links $detour $plan] [all_checks $detour $plan] [kftcheck::check_entry_edges $detour $plan]
} -result {{{u_x1 u_m u_s} {u_x1 u_m u_s} {u_x2 u_q u_t u_s} {u_x2 u_q u_t u_s}} {S S} {{b[0]: 3 links, the smallest tree 1} {b[1]: 3 links, the smallest tree 1}} {} {}}

proc left_over {model plan} {
    set graph [neighbors $model]
    set around [lsearch -all -inline -exact -not [dict keys $graph] u_x2]
    set result [expr {1 + [dict get [distances $graph u_q $around] u_s]}]
    foreach net {b[0] b[1]} {
        lassign [lindex [paths $plan [list $net]] 0] status reason
        lappend result $status [regexp {^no route gives x port q_o(\[[01]\])? one edge at every site$} $reason]
    }
    list $result [paths $plan {a[0] a[1]}] [pin_edges $plan x {q_o[0] q_o[1]}] [check_links $model $plan] \
        [all_checks $model $plan {a[0] a[1]}] [kftcheck::check_entry_edges $model $plan]
}

test routes-14 {a unit whose only route across the edge it needs is three links longer is left unplanned with the reason} -body {
    left_over $narrow [plan_of narrow]
} -result {{4 unplanned 1 unplanned 1} {{u_x1 u_m u_s} {u_x1 u_m u_s}} {S S} {} {} {}}

test routes-15 {the unit is left unplanned as well where its sink's free pins would face a void} -body {
    set m [void_model]
    left_over $m [kftcheck::plan $m]
} -result {{4 unplanned 1 unplanned 1} {{u_x1 u_m u_s} {u_x1 u_m u_s}} {S S} {} {} {}}

test routes-16 {without a conflict every planned route has as many links as the smallest tree of its net} -body {
    set faults {}
    set planned 0
    set total 0
    foreach key {chip rows rows_apart clocked clocked_apart synced timed timed_apart pair} {
        set plan [plan_of $key]
        lappend faults {*}[check_links [set ::$key] $plan]
        incr total [dict size [dict get [set ::$key] nets]]
        dict for {net entry} [dict get $plan nets] {
            incr planned [expr {[dict get $entry status] eq "planned"}]
        }
    }
    list [expr {$planned == $total && $total > 0}] $faults
} -result {1 {}}

test routes-17 {clk and the reset release reach every lane from lsu, two links from seq, the least the rows allow} -body {
    set plan [plan_of timed]
    set result {}
    foreach net {clk reset_q issue[0]} {
        lappend result [lsort -unique [dict values [fed_from $plan $net [lane_sites $timed]]]] \
            [dict get [fed_from $plan $net u_lsu] u_lsu] [deepest $plan $net] [check_depth $timed $plan $net]
    }
    lappend result [timed_checks $timed $plan]
} -result {u_lsu u_seq 2 {} u_lsu u_seq 2 {} u_lsu u_seq 2 {} {}}

# With a master per lane no tap slot is shared, so only the estimated
# arrival ranks the clock. seq's own hop costs 86.5 ps (8.64 um). Across lsu
# the far lanes lie 64.8 um from the seq stretch, two stages and 208.6 ps,
# while u_b2 and u_t2 lie 47.52 um away (115.6 ps) and pass on to the far
# lanes in 17.28 um (93 ps). Both give the far lanes 295.1 ps, the latest
# arrival of either tree, and every pair of sites exchanges data through
# the reset release, so spare capacity decides. The bottom row then chains
# u_b1 behind u_b0 and u_b3 behind u_b2, three links from seq.
test routes-18 {with a master per lane the reset release keeps two links and clk its earliest trees, while issue still runs along the rows} -body {
    set plan [plan_of timed_apart]
    set result {}
    foreach net {clk reset_q} {
        lappend result [lsort -unique [dict values [fed_from $plan $net [lane_sites $timed_apart]]]] \
            [deepest $plan $net]
    }
    lappend result [check_depth $timed_apart $plan reset_q]
    set chained 0
    foreach {inst from} [fed_from $plan {issue[0]} [lane_sites $timed_apart]] {
        if {$from ne "u_lsu"} {
            incr chained
        }
    }
    lappend result [expr {$chained > 0}] [timed_checks $timed_apart $plan]
} -result {{u_b0 u_b2 u_lsu} 3 u_lsu 2 {} 1 {}}

# A row of four lanes under lsu, with seq east of both. Only u_l3 meets
# seq, across the lane's E edge, while the others reach it through lsu,
# which they meet with their N edge. Every lane reports done to seq, each on
# the bus named in NAMES.
proc done_model {names} {
    set m [kftcheck::grid_model {
        u_l0 lane 1 1 0 0
        u_l1 lane 1 1 1 0
        u_l2 lane 1 1 2 0
        u_l3 lane 1 1 3 0
        u_lsu lsu 4 1 0 1
        u_seq seq 1 2 4 0
    }]
    kftcheck::add_ports m lane output [kftcheck::bits done_o 2]
    kftcheck::add_ports m seq input [kftcheck::bits done_i 8]
    foreach k {0 1 2 3} name $names {
        kftcheck::add_bus_net m $name 2 [list u_l$k done_o 0] [list [list u_seq done_i [expr {2 * $k}]]]
    }
    return $m
}

# Bus w from u_p1 to u_s1 and bus n from u_p2 to u_s2, both into snk's
# d_i. w enters snk across its W edge and n across its N edge, so only one
# of them can be planned.
proc split_model {w n} {
    set m [kftcheck::grid_model {
        u_p1 p1 1 1 0 0
        u_s1 snk 1 1 1 0
        u_s2 snk 1 1 3 0
        u_p2 p2 1 1 3 1
    }]
    kftcheck::add_ports m p1 output [kftcheck::bits q_o 2]
    kftcheck::add_ports m p2 output [kftcheck::bits q_o 2]
    kftcheck::add_ports m snk input [kftcheck::bits d_i 2]
    kftcheck::add_bus_net m $w 2 {u_p1 q_o 0} {{u_s1 d_i 0}}
    kftcheck::add_bus_net m $n 2 {u_p2 q_o 0} {{u_s2 d_i 0}}
    return $m
}

set done [done_model {done_l0 done_l1 done_l2 done_l3}]
set done_renamed [done_model {fin_l3 fin_l2 fin_l1 fin_l0}]
set split [split_model w n]
set split_renamed [split_model a z]

# Differences between the plans of two models whose nets differ only in
# name. Nets are matched by driver and sinks, and every plan record that
# holds no net name must be equal.
proc rename_faults {model_a plan_a model_b plan_b} {
    set by_connection [dict create]
    dict for {net info} [dict get $model_b nets] {
        dict set by_connection [list [dict get $info driver] [lsort [dict get $info sinks]]] $net
    }
    set faults {}
    dict for {net info} [dict get $model_a nets] {
        set other [kftcheck::dget $by_connection [list [dict get $info driver] [lsort [dict get $info sinks]]] {}]
        if {$other eq ""} {
            lappend faults "$net: no net with its driver and sinks"
            continue
        }
        set a [dict get $plan_a nets $net]
        set b [dict get $plan_b nets $other]
        foreach key {status path hops route} {
            if {[kftcheck::dget $a $key {}] ne [kftcheck::dget $b $key {}]} {
                lappend faults "$net and $other: $key differs"
            }
        }
    }
    foreach key {pins classes interfaces} {
        if {[dict get $plan_a $key] ne [dict get $plan_b $key]} {
            lappend faults "$key differ"
        }
    }
    if {[unordered_slots $plan_a] ne [unordered_slots $plan_b]} {
        lappend faults "slots differ"
    }
    if {[unordered_budgets $plan_a] ne [unordered_budgets $plan_b]} {
        lappend faults "budgets differ"
    }
    return $faults
}

# Slots without their users, and budgets, in sorted order, because slots
# and feedthrough limits are listed in the order of the net names.
proc unordered_slots {plan} {
    lsort [lmap {master slots} [dict get $plan slots] {
        list $master [lsort [lmap {slot info} $slots {list $slot [dict remove $info users]}]]
    }]
}

proc unordered_budgets {plan} {
    lsort [lmap {master ports} [dict get $plan budgets] {
        list $master [lsort [lmap {port value} $ports {
            if {$port eq "feed"} {
                set value [lsort [lmap {pair limit} $value {list $pair $limit}]]
            }
            list $port $value
        }]]
    }]
}

test routes-19 {with no combination of shortest routes, the done buses all pass lsu and only u_l3's is one link longer} -body {
    set plan [plan_of done]
    list [paths $plan {done_l0[0] done_l1[0] done_l2[0] done_l3[0] done_l3[1]}] \
        [pin_edges $plan lane {done_o[0] done_o[1]}] [check_links $done $plan] [all_checks $done $plan]
} -result {{{u_l0 u_lsu u_seq} {u_l1 u_lsu u_seq} {u_l2 u_lsu u_seq} {u_l3 u_lsu u_seq} {u_l3 u_lsu u_seq}} {N N} {{done_l3[0]: 2 links, the smallest tree 1} {done_l3[1]: 2 links, the smallest tree 1}} {}}

test routes-20 {renaming the done buses so that u_l3's sorts first changes no route, slot or pin} -body {
    set plan [plan_of done_renamed]
    list [paths $plan {fin_l0[0] fin_l3[0]}] [rename_faults $done [plan_of done] $done_renamed $plan] \
        [all_checks $done_renamed $plan]
} -result {{{u_l3 u_lsu u_seq} {u_l0 u_lsu u_seq}} {} {}}

test routes-21 {when only one of two buses can be planned, renaming them does not change which} -body {
    set result {}
    foreach key {split split_renamed} {
        set plan [plan_of $key]
        set m [set ::$key]
        lappend result [lsort [lmap {net entry} [dict get $plan nets] {
            list [dict get $m nets $net driver] [dict get $entry status]
        }]] [kftcheck::check_status $m $plan]
    }
    lappend result [rename_faults $split [plan_of split] $split_renamed [plan_of split_renamed]]
} -result {{{{u_p1 {q_o[0]}} planned} {{u_p1 {q_o[1]}} planned} {{u_p2 {q_o[0]}} unplanned} {{u_p2 {q_o[1]}} unplanned}} {} {{{u_p1 {q_o[0]}} planned} {{u_p1 {q_o[1]}} planned} {{u_p2 {q_o[0]}} unplanned} {{u_p2 {q_o[1]}} unplanned}} {} {}}

# Master x placed twice over s2, with u_x2 west of u_x1, and s1 east of
# u_x1. Bus a runs from u_x1 to s1 and bus b from u_x2 to s2. On x's E edge
# a is direct and b passes u_x1, a copy of x, one link longer. On x's S edge
# b is direct and a passes s2 and, with K, u_k, two links longer, or
# without K only s2 on the way to a taller s1, one link longer.
proc order_model {k} {
    set cells {
        u_x2 x 1 1 0 1
        u_x1 x 1 1 1 1
        u_s2 s2 2 1 0 0
    }
    if {$k} {
        lappend cells u_s1 s1 1 1 2 1 u_k k 1 1 2 0
    } else {
        lappend cells u_s1 s1 1 2 2 0
    }
    set m [kftcheck::grid_model $cells]
    kftcheck::add_ports m x output [kftcheck::bits q_o 2]
    kftcheck::add_ports m s1 input [kftcheck::bits a_i 2]
    kftcheck::add_ports m s2 input [kftcheck::bits b_i 2]
    kftcheck::add_bus_net m a 2 {u_x1 q_o 0} {{u_s1 a_i 0}}
    kftcheck::add_bus_net m b 2 {u_x2 q_o 0} {{u_s2 b_i 0}}
    return $m
}

set ordered [order_model 1]
set ordered_tie [order_model 0]

# With u_k, E costs 2 added links and 2 feed hops in a repeated master, S
# costs 4 added links and none, so the added links decide for E. Without
# u_k both cost 2 added links, and the feed hops decide for S, although the
# search meets E first, because a comes first and its direct route is
# cheapest.
test routes-22 {the added links decide before the feed hops in repeated masters, which decide a tie} -body {
    set result {}
    foreach key {ordered ordered_tie} {
        set m [set ::$key]
        set plan [plan_of $key]
        lappend result [paths $plan {a[0] a[1] b[0] b[1]}] [pin_edges $plan x {q_o[0] q_o[1]}] \
            [check_links $m $plan] [all_checks $m $plan]
    }
    set result
} -result {{{u_x1 u_s1} {u_x1 u_s1} {u_x2 u_x1 u_s2} {u_x2 u_x1 u_s2}} {E E} {{b[0]: 2 links, the smallest tree 1} {b[1]: 2 links, the smallest tree 1}} {} {{u_x1 u_s2 u_s1} {u_x1 u_s2 u_s1} {u_x2 u_s2} {u_x2 u_s2}} {S S} {{a[0]: 2 links, the smallest tree 1} {a[1]: 2 links, the smallest tree 1}} {}}

# checkers against corrupted copies of these plans

test routes-checker-0 {an interface or an anchor that is off by a track is caught with stand-back stretches allowed} -body {
    set plan [plan_of rows]
    set ifaces [dict get $plan interfaces]
    set index [lsearch -exact [lmap iface $ifaces {dict get $iface id}] u_b0.W-die]
    lset ifaces $index [kftcheck::altered [lindex $ifaces $index] lo 48]
    set bad [kftcheck::altered $plan interfaces $ifaces]
    set ifaces [kftcheck::interface_map $plan]
    set moved {}
    dict for {cls info} [dict get $plan classes] {
        set iface [dict get $ifaces [dict get $info anchor interface]]
        if {[dict get $iface b inst] ne "u_lsu"} continue
        foreach member [dict get $info members] {
            if {[dict get $member master] ne "lsu"} continue
            set along [dict get [kftcheck::pin_chip $rows $plan u_lsu [dict get $member port]] along]
            if {$along >= [dict get $iface lo] && $along <= [dict get $iface hi]} {
                set moved [kftcheck::move_pin $rows $plan lsu [dict get $member port] 1]
                break
            }
        }
        if {$moved ne ""} break
    }
    list [kftcheck::check_interfaces $rows $bad 1] [expr {[llength [kftcheck::check_anchors $rows $moved 1 1]] > 0}]
} -result {{{interface u_b0.W-die: u_b0 to die over 48..17280 matches no stretch of the floorplan}} 1}

test routes-checker-1 {a lane fed from its neighbor across another edge is caught} -body {
    set plan [plan_of rows]
    set hops [dict get $plan nets {issue[2]} hops]
    set index [lsearch -exact [lmap hop $hops {dict get $hop inst}] u_b2]
    lset hops $index [kftcheck::altered [lindex $hops $index] from u_b1]
    set bad [kftcheck::altered $plan nets {issue[2]} hops $hops]
    list [kftcheck::check_entry_edges $rows $bad] [llength [kftcheck::check_from $rows $bad]]
} -match glob -result {{{lane issue_i\[2\]: entered across edges N W (*u_b2 from u_b1 on W*)}} 1}

test routes-checker-2 {a clock fed to u_l1 from lsu and to u_l2 from seq is caught} -body {
    set plan [plan_of clocked]
    set hops [dict get $plan nets clk hops]
    foreach {inst from} {u_l1 u_lsu u_l2 u_seq} {
        set index [lsearch -exact [lmap hop $hops {dict get $hop inst}] $inst]
        lset hops $index [kftcheck::altered [lindex $hops $index] from $from]
    }
    set bad [kftcheck::altered $plan nets clk hops $hops]
    kftcheck::check_entry_edges $clocked $bad clk
} -match glob -result {{lane clk: the stretches of edge E share no part (*)}}

test routes-checker-3 {a lane pin off the common stretch is caught} -body {
    set plan [plan_of chip]
    kftcheck::check_entry_edges $chip [kftcheck::altered $plan pins lane clk pos 24]
} -match glob -result {{lane clk: pin on E at 24, outside E *}}

test routes-checker-4 {memop sent through u_l1 is caught as a link longer than its smallest tree} -body {
    set plan [plan_of chip]
    set hops [dict get $plan nets {memop[0]} hops]
    set index [lsearch -exact [lmap hop $hops {dict get $hop inst}] u_lsu]
    lset hops $index [kftcheck::altered [lindex $hops $index] from u_l1]
    set hops [linsert $hops $index [dict create inst u_l1 master lane kind feed slot memop_ft0 \
        in {memop_ft0_in[0]} out {memop_ft0_out[0]} from u_seq]]
    check_links $chip [kftcheck::altered $plan nets {memop[0]} hops $hops]
} -result {{memop[0]: 2 links, the smallest tree 1}}

test routes-checker-5 {a clock fed to u_b1 from u_b0 is caught three links deep} -body {
    set plan [plan_of timed]
    set hops [dict get $plan nets clk hops]
    set index [lsearch -exact [lmap hop $hops {dict get $hop inst}] u_b1]
    lset hops $index [kftcheck::altered [lindex $hops $index] from u_b0]
    set bad [kftcheck::altered $plan nets clk hops $hops]
    list [check_depth $timed $bad clk] [llength [kftcheck::check_from $timed $bad clk]]
} -result {{{clk: deepest site 3 links from u_seq, the geometry allows 2}} 1}

test routes-checker-7 {a pin moved by a track or a slot exit changed in the renamed plan is caught} -body {
    set plan [plan_of done_renamed]
    set moved [kftcheck::move_pin $done_renamed $plan seq {done_i[4]} 1]
    set changed [kftcheck::altered $plan slots lsu done_i_ft0 exits {{port done_i_ft0_out edge N}}]
    list [rename_faults $done [plan_of done] $done_renamed $moved] \
        [rename_faults $done [plan_of done] $done_renamed $changed]
} -result {{{pins differ}} {{slots differ}}}

test routes-checker-6 {a clock pin moved to the edge of seq that faces lsu is caught} -body {
    set plan [plan_of timed]
    die_entries $timed [kftcheck::altered $plan pins seq clk edge E] clk
} -match glob -result {{clk: u_seq clk at * faces no die}}

cleanupTests
