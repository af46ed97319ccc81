# The report's PREVIOUS PLAN section and the notes previous record

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# A row u_a u_b u_c of 8.64 um partitions. Bus x runs from u_a through a
# feed slot of u_b to u_c, bus y from u_a to u_b, and loop joins two ports
# of u_a, so it is the one unplanned net and its ports get no pin.
proc row {width {with_y 1}} {
    set m [kftcheck::grid_model {u_a a 1 1 0 0 u_b b 1 1 1 0 u_c c 1 1 2 0}]
    kftcheck::add_ports m a output [kftcheck::bits x_o $width]
    kftcheck::add_ports m c input [kftcheck::bits x_i $width]
    kftcheck::add_bus_net m x $width {u_a x_o 0} {{u_c x_i 0}}
    if {$with_y} {
        kftcheck::add_ports m a output [kftcheck::bits y_o 2]
        kftcheck::add_ports m b input [kftcheck::bits y_i 2]
        kftcheck::add_bus_net m y 2 {u_a y_o 0} {{u_b y_i 0}}
    }
    kftcheck::add_ports m a output loop_o
    kftcheck::add_ports m a input loop_i
    kftcheck::add_scalar_net m loop {u_a loop_o} {{u_a loop_i}}
    return $m
}

set first_model [row 3]

proc first_plan {} {
    kftcheck::cached first {kftcheck::plan $::first_model}
}

# The drop removes y, and a new blockage on b covers 3.84 um to 4.224 um of
# its W edge, where the first plan puts x[0] (4.056 um).
proc reshaped_model {} {
    set m [row 3 0]
    kftcheck::add_obstacle m b u_b_blk blockage {0 3840 768 4224}
    return $m
}

proc reshaped_plan {} {
    kftcheck::cached reshaped {kftcheck::plan [reshaped_model] [first_plan]}
}

proc widened_plan {} {
    kftcheck::cached widened {kftcheck::plan [row 4] [first_plan]}
}

# notes previous with its masters sorted and each port list sorted
proc summary {plan} {
    set previous [dict get $plan notes previous]
    set result [list nets [list [dict get $previous nets kept] [dict get $previous nets planned]]]
    foreach master [lsort [dict keys [dict get $previous masters]]] {
        set info [dict get $previous masters $master]
        lappend result $master [list [dict get $info kept] \
            [lsort [dict get $info moved]] [lsort [dict get $info added]] [lsort [dict get $info removed]]]
    }
    return $result
}

# The PREVIOUS PLAN section as its nets line, its master lines and its
# other lines (the latter two sorted), with runs of blanks made single,
# and whether the three kinds come in that order.
proc section {text} {
    set lines [lmap line [kftcheck::report_section $text {^PREVIOUS PLAN$}] {
        regsub -all {\s+} $line " "
    }]
    set nets {}
    set masters {}
    set others {}
    set kinds {}
    foreach line $lines {
        if {[string match "nets kept on their earlier routes *" $line]} {
            lappend nets $line
            append kinds n
        } elseif {[regexp {^\S+ pins kept \d+, moved \d+, added \d+, removed \d+$} $line]} {
            lappend masters $line
            append kinds m
        } else {
            lappend others $line
            append kinds o
        }
    }
    list $nets [lsort $masters] [lsort $others] [regexp {^nm+o*$} $kinds]
}

# Pins of PLAN against those of PREVIOUS by port name, as notes previous
# gives them: kept when edge, layer and pos are all the same.
proc compare_pins {previous plan} {
    set old [kftcheck::dget $previous pins {}]
    set new [kftcheck::dget $plan pins {}]
    set result {}
    foreach master [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set before [kftcheck::dget $old $master {}]
        set after [kftcheck::dget $new $master {}]
        set kept 0
        set moved {}
        set added {}
        set removed {}
        dict for {port pin} $after {
            if {![dict exists $before $port]} {
                lappend added $port
                continue
            }
            set same 1
            foreach key {edge layer pos} {
                if {[kftcheck::dget $pin $key {}] ne [kftcheck::dget [dict get $before $port] $key {}]} {
                    set same 0
                }
            }
            if {$same} {
                incr kept
            } else {
                lappend moved $port
            }
        }
        dict for {port pin} $before {
            if {![dict exists $after $port]} {
                lappend removed $port
            }
        }
        lappend result $master [list $kept [lsort $moved] [lsort $added] [lsort $removed]]
    }
    return $result
}

proc planned_count {plan} {
    set count 0
    dict for {net info} [dict get $plan nets] {
        if {[dict get $info status] eq "planned"} {
            incr count
        }
    }
    return $count
}

test previous-1 {a plan made without a previous plan has no PREVIOUS PLAN section and no notes previous} -body {
    kftcheck::need plan_from_json
    set plan [first_plan]
    set lines [split [kft::report $first_model $plan] \n]
    set text [kft::plan_to_json $plan]
    list [lsearch -exact $lines "PREVIOUS PLAN"] [llength [lsearch -all -regexp $lines {^\s*(moved|removed) \S+ \S+$}]] \
        [dict exists $plan notes previous] [dict exists [json::json2dict $text] notes previous] \
        [dict exists [kft::plan_from_json $text] notes previous] [dict exists $plan notes spread]
} -result {-1 0 0 0 0 1}

test previous-2 {the first plan routes x through a slot of u_b and leaves loop unplanned} -body {
    set plan [first_plan]
    list [dict get $plan nets {x[0]} path] [dict get $plan nets loop status] [planned_count $plan] \
        [lsort [dict keys [dict get $plan pins a]]] [dict size [dict get $plan pins b]] \
        [dict get $plan pins b {x_i_ft0_in[0]} pos]
} -result {{u_a u_b u_c} unplanned 5 {{x_o[0]} {x_o[1]} {x_o[2]} {y_o[0]} {y_o[1]}} 8 4056}

test previous-3 {replanning the model against its own plan keeps every pin and every planned net} -body {
    set first [first_plan]
    set again [kftcheck::plan $first_model $first]
    set routes [lmap net [lsort [dict keys [dict get $first nets]]] {
        if {[dict get $first nets $net status] ne "planned"} continue
        expr {[dict get $again nets $net route] eq [dict get $first nets $net route]}
    }]
    list [summary $again] [section [kft::report $first_model $again]] $routes
} -result {{nets {5 5} a {5 {} {} {}} b {8 {} {} {}} c {3 {} {} {}}} {{{nets kept on their earlier routes 5 of 5}} {{a pins kept 5, moved 0, added 0, removed 0} {b pins kept 8, moved 0, added 0, removed 0} {c pins kept 3, moved 0, added 0, removed 0}} {} 1} {1 1 1 1 1}}

test previous-4 {the PREVIOUS PLAN section follows the ports without pins and comes ahead of the stages} -body {
    set again [kftcheck::cached again {kftcheck::plan $::first_model [first_plan]}]
    set lines [split [kft::report $first_model $again] \n]
    set ports [lsearch -exact $lines "PORTS WITHOUT PINS"]
    set previous [lsearch -exact $lines "PREVIOUS PLAN"]
    set stages [lsearch -exact $lines "STAGES"]
    set headings [lsearch -all -regexp [lrange $lines $ports $previous] {^[A-Z][A-Z ]+$}]
    list [expr {$ports >= 0}] [expr {$previous > $ports}] [expr {$stages > $previous}] [llength $headings] \
        [lindex $lines $previous-1] [kftcheck::report_section [join $lines \n] {^PORTS WITHOUT PINS$}]
} -result {1 1 1 2 {} {{master a port loop_i} {master a port loop_o}}}

# The mini chip of the drop tests: the data buses of every lane widen from
# 4 to 6 bits and each lane gains a 2-bit tag bus from u_lsu.
set mini_before [kftcheck::mini_chip -packed 0 -data 4]
set mini_after [kftcheck::mini_chip -packed 0 -data 6 -tag 2]

proc mini_first {} {
    kftcheck::cached mini_first {kftcheck::plan $::mini_before}
}

proc mini_drop {} {
    kftcheck::cached mini_drop {kftcheck::plan $::mini_after [mini_first]}
}

test previous-5 {the mini chip planned against its own plan keeps every pin of every master} -body {
    set first [mini_first]
    set again [kftcheck::plan $mini_before $first]
    set faults {}
    foreach master {lane lsu seq} {
        set want [list [dict size [dict get $first pins $master]] {} {} {}]
        set got [dict get [summary $again] $master]
        if {$got ne $want} {
            lappend faults "$master: $got, not $want"
        }
    }
    list [planned_count $first] [dict size [dict get $again notes previous masters]] \
        [lindex [section [kft::report $mini_before $again]] 0] $faults
} -result {55 3 {{nets kept on their earlier routes 55 of 55}} {}}

test previous-6 {a drop that widens a bus counts the new ports as added and lists none of them} -body {
    set plan [widened_plan]
    list [summary $plan] [section [kft::report [row 4] $plan]]
} -result {{nets {5 5} a {5 {} {{x_o[3]}} {}} b {8 {} {{x_i_ft0_in[3]} {x_i_ft0_out[3]}} {}} c {3 {} {{x_i[3]}} {}}} {{{nets kept on their earlier routes 5 of 5}} {{a pins kept 5, moved 0, added 1, removed 0} {b pins kept 8, moved 0, added 2, removed 0} {c pins kept 3, moved 0, added 1, removed 0}} {} 1}}

# Every new lsu port is a port of the drop, and the lane's new ports are its
# six new bits with their slot and tie ports.
test previous-7 {the mini chip drop moves and removes nothing and adds exactly the new ports} -body {
    set first [mini_first]
    set drop [mini_drop]
    set lsu {}
    foreach lane {0 1 2 3} {
        foreach bus [list ld_data_o_l$lane st_data_i_l$lane] {
            lappend lsu "$bus\[4\]" "$bus\[5\]"
        }
        lappend lsu "tag_o_l$lane\[0\]" "tag_o_l$lane\[1\]"
    }
    set summary [summary $drop]
    set lane [lindex [dict get $summary lane] 2]
    set own [lmap port $lane {
        if {[regexp {_ft|_thru|_tie} $port]} continue
        set port
    }]
    set lines [section [kft::report $mini_after $drop]]
    set counts [lmap line [lindex $lines 1] {
        regexp {^(\S+) pins kept (\d+), moved (\d+), added (\d+), removed (\d+)$} $line -> master kept moved added removed
        list $master $kept $moved $added $removed
    }]
    set want [lmap master {lane lsu seq} {
        lassign [dict get $summary $master] kept moved added removed
        list $master $kept [llength $moved] [llength $added] [llength $removed]
    }]
    list [lindex $lines 0] [expr {[lindex [dict get $summary lane] 0] == [dict size [dict get $first pins lane]]}] \
        [expr {[lindex [dict get $summary lsu] 0] == [dict size [dict get $first pins lsu]]}] \
        [lmap master {lane lsu seq} {lrange [dict get $summary $master] 1 1}] [lindex $lines 2] \
        [expr {[lindex [dict get $summary lsu] 2] eq [lsort $lsu]}] $own [dict get $summary seq] \
        [expr {$counts eq $want}]
} -result [list {{nets kept on their earlier routes 55 of 55}} 1 1 {{{}} {{}} {{}}} {} 1 \
    {{ld_data_i[4]} {ld_data_i[5]} {st_data_o[4]} {st_data_o[5]} {tag_i[0]} {tag_i[1]}} {26 {} {} {}} 1]

# The blockage pushes the class of x[0] at u_a.E-u_b.W off its track, which
# moves both of its pins. x[0] still crosses the same interfaces, so its
# route is kept, and y was planned before but is gone now.
test previous-8 {a pin pushed off its position is moved, and the ports of a dropped bus are removed} -body {
    set plan [reshaped_plan]
    set pos [dict get $plan pins b {x_i_ft0_in[0]} pos]
    list [expr {$pos < 3840 || $pos > 4224}] [summary $plan] [section [kft::report [reshaped_model] $plan]]
} -result {1 {nets {3 5} a {2 {{x_o[0]}} {} {{y_o[0]} {y_o[1]}}} b {5 {{x_i_ft0_in[0]}} {} {{y_i[0]} {y_i[1]}}} c {3 {} {} {}}} {{{nets kept on their earlier routes 3 of 5}} {{a pins kept 2, moved 1, added 0, removed 2} {b pins kept 5, moved 1, added 0, removed 2} {c pins kept 3, moved 0, added 0, removed 0}} {{moved a x_o[0]} {moved b x_i_ft0_in[0]} {removed a y_o[0]} {removed a y_o[1]} {removed b y_i[0]} {removed b y_i[1]}} 1}}

# Three pins of a in the previous plan are altered so that no plan can keep
# them: y_o[0] on N, which faces the die, x_o[2] on M5, which the E edge
# does not offer, and x_o[1] one database unit off its track.
test previous-9 {a previous pin with another edge, layer or position is moved} -body {
    set first [first_plan]
    set altered [kftcheck::altered $first pins a {y_o[0]} edge N]
    set altered [kftcheck::altered $altered pins a {x_o[2]} layer M5]
    set altered [kftcheck::altered $altered pins a {x_o[1]} pos [expr {[dict get $first pins a {x_o[1]} pos] + 1}]]
    set plan [kftcheck::plan $first_model $altered]
    list [summary $plan] [lindex [section [kft::report $first_model $plan]] 2]
} -result {{nets {5 5} a {2 {{x_o[1]} {x_o[2]} {y_o[0]}} {} {}} b {8 {} {} {}} c {3 {} {} {}}} {{moved a x_o[1]} {moved a x_o[2]} {moved a y_o[0]}}}

test previous-10 {notes previous agrees with the pins of the two plans compared by port name} -body {
    set first [first_plan]
    set faults {}
    foreach name {widened reshaped} plan [list [widened_plan] [reshaped_plan]] {
        set want [compare_pins $first $plan]
        set got [lrange [summary $plan] 2 end]
        if {$got ne $want} {
            lappend faults "$name: notes give $got, the pins $want"
        }
    }
    set drop [mini_drop]
    if {[lrange [summary $drop] 2 end] ne [compare_pins [mini_first] $drop]} {
        lappend faults "mini drop: notes give [lrange [summary $drop] 2 end]"
    }
    set faults
} -result {}

test previous-11 {plan.json keeps notes previous, its counts and its port lists} -body {
    kftcheck::need plan_from_json
    set result {}
    foreach model [list [row 4] [reshaped_model]] plan [list [widened_plan] [reshaped_plan]] {
        set text [kft::plan_to_json $plan]
        set back [kft::plan_from_json $text]
        set parsed [dict get [json::json2dict $text] notes previous]
        lappend result [expr {[summary $back] eq [summary $plan]}] \
            [expr {[section [kft::report $model $back]] eq [section [kft::report $model $plan]]}] \
            [dict get $parsed nets] [dict get $parsed masters a kept] [lsort [dict get $parsed masters b added]] \
            [lsort [dict get $parsed masters b removed]]
    }
    set result
} -result {1 1 {kept 5 planned 5} 5 {{x_i_ft0_in[3]} {x_i_ft0_out[3]}} {} 1 1 {kept 3 planned 5} 2 {} {{y_i[0]} {y_i[1]}}}

test previous-12 {a plan replanned from a plan read back from plan.json reports the same PREVIOUS PLAN section} -body {
    kftcheck::need plan_from_json
    set back [kft::plan_from_json [kft::plan_to_json [first_plan]]]
    set plan [kftcheck::plan [reshaped_model] $back]
    list [summary $plan] [expr {[section [kft::report [reshaped_model] $plan]] eq [section [kft::report [reshaped_model] [reshaped_plan]]]}]
} -result {{nets {3 5} a {2 {{x_o[0]}} {} {{y_o[0]} {y_o[1]}}} b {5 {{x_i_ft0_in[0]}} {} {{y_i[0]} {y_i[1]}}} c {3 {} {} {}}} 1}

# Four partitions in a square, with bus x from u_a to u_b through u_q. The
# drop moves u_q east of u_b, so the interface that x crossed is gone and x
# goes through u_p instead: a meets u_p on its N edge and b on its W edge.
proc square {{moved 0}} {
    set c 8640
    set m [kftcheck::new_model]
    foreach {inst x y} {u_a 0 0 u_p 0 1 u_q 1 0 u_b 1 1} {
        set master [string range $inst 2 end]
        kftcheck::add_master m $master [kftcheck::new_master $c $c]
        kftcheck::place m $inst $master [expr {$x * $c}] [expr {$y * $c}] N
    }
    if {$moved} {
        dict set m instances u_q origin {17280 8640}
    }
    kftcheck::fit_die m
    kftcheck::add_ports m a output [kftcheck::bits x_o 4]
    kftcheck::add_ports m b input [kftcheck::bits x_i 4]
    kftcheck::add_bus_net m x 4 {u_a x_o 0} {{u_b x_i 0}}
    return $m
}

test previous-13 {a bus that loses its earlier route keeps no net, moves its pins and swaps its slot to the other partition} -body {
    set first [kftcheck::plan [square]]
    set plan [kftcheck::plan [square 1] $first]
    set summary [summary $plan]
    set ports {}
    foreach bit {0 1 2 3} {
        lappend ports "x_i_ft0_in\[$bit\]" "x_i_ft0_out\[$bit\]"
    }
    list [dict get $first nets {x[0]} path] [dict get $plan nets {x[0]} path] \
        [dict get $first pins a {x_o[0]} edge] [dict get $plan pins a {x_o[0]} edge] \
        [dict get $summary nets] [dict get $summary a] [dict get $summary b] \
        [dict get $summary p] [dict get $summary q] [expr {[lindex [dict get $summary q] 3] eq [lsort $ports]}] \
        [lindex [section [kft::report [square 1] $plan]] 0] [llength [lindex [section [kft::report [square 1] $plan]] 2]]
} -result {{u_a u_q u_b} {u_a u_p u_b} E N {0 4} {0 {{x_o[0]} {x_o[1]} {x_o[2]} {x_o[3]}} {} {}} {0 {{x_i[0]} {x_i[1]} {x_i[2]} {x_i[3]}} {} {}} {0 {} {{x_i_ft0_in[0]} {x_i_ft0_in[1]} {x_i_ft0_in[2]} {x_i_ft0_in[3]} {x_i_ft0_out[0]} {x_i_ft0_out[1]} {x_i_ft0_out[2]} {x_i_ft0_out[3]}} {}} {0 {} {} {{x_i_ft0_in[0]} {x_i_ft0_in[1]} {x_i_ft0_in[2]} {x_i_ft0_in[3]} {x_i_ft0_out[0]} {x_i_ft0_out[1]} {x_i_ft0_out[2]} {x_i_ft0_out[3]}}} 1 {{nets kept on their earlier routes 0 of 4}} 16}

# The drop takes u_c and its master out of the chip, so x is gone and the
# pins of c go with the slot of b.
test previous-14 {the pins of a master that left the chip are removed} -body {
    set model [kftcheck::grid_model {u_a a 1 1 0 0 u_b b 1 1 1 0}]
    kftcheck::add_ports model a output [kftcheck::bits y_o 2]
    kftcheck::add_ports model b input [kftcheck::bits y_i 2]
    kftcheck::add_bus_net model y 2 {u_a y_o 0} {{u_b y_i 0}}
    set plan [kftcheck::plan $model [first_plan]]
    set summary [summary $plan]
    set lines [lindex [section [kft::report $model $plan]] 2]
    list [dict get $summary nets] [kftcheck::dget $summary c missing] \
        [lsearch -all -inline -glob $lines {removed c *}] [llength $lines]
} -result {{2 5} {0 {} {} {{x_i[0]} {x_i[1]} {x_i[2]}}} {{removed c x_i[0]} {removed c x_i[1]} {removed c x_i[2]}} 12}

cleanupTests
