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
# lsu-facing stretch of u_l2, so the tree with the most spare capacity
# feeds u_l1 from lsu and u_l2 from seq, which puts the lane's clk pin at
# two heights of its E edge.
proc clock_row {} {
    set m [kftcheck::mini_chip -macros 0 -data 2 -cmd 2]
    kftcheck::add_obstacle m seq u_seq_wall blockage {0 1920 768 23040}
    kftcheck::add_obstacle m lsu u_lsu_wall blockage {16512 1920 17280 15360}
    return $m
}

# The same floorplan with a master of its own for every copy of MASTER, so
# no site constrains another. The routes chosen there show what the spare
# capacity alone prefers.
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

set rows [rows_model]
set rows_apart [apart $rows lane]
set clocked [clock_row]
set clocked_apart [apart $clocked lane]
set chip [kftcheck::mini_chip]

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
proc all_checks {m plan} {
    concat [kftcheck::check_status $m $plan] [kftcheck::check_hops $m $plan] \
        [kftcheck::check_exclusive $m $plan] [kftcheck::check_classes $m $plan] \
        [kftcheck::check_interfaces $m $plan 1] [kftcheck::check_anchors $m $plan 1 1] \
        [kftcheck::check_legal $m $plan] [kftcheck::check_ties $m $plan] \
        [kftcheck::check_slot_bits $m $plan] [kftcheck::check_from $m $plan]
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

test routes-6 {with a master per lane the clock feeds u_l1 and u_l2 from different partitions} -body {
    set plan [plan_of clocked_apart]
    set from [dict get [fed_from $plan clk {u_l1 u_l2}] u_l1]
    list [expr {$from ne [dict get [fed_from $plan clk {u_l1 u_l2}] u_l2]}] [all_checks $clocked_apart $plan]
} -result {1 {}}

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

cleanupTests
