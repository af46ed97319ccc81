# Every master input is driven at every site

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

set row [kftcheck::row_model -lanes 4 -width 4 -buses {ld st}]
set chip [kftcheck::mini_chip]

proc row_plan {} {
    kftcheck::cached row {kftcheck::plan $::row}
}

proc chip_plan {} {
    kftcheck::cached chip {kftcheck::plan $::chip}
}

# Inputs of an instance that no net uses and that face the die or a void.
proc die_inputs {m plan inst} {
    set master [kftcheck::inst_master $m $inst]
    set directions [kftcheck::port_directions $m $plan $master]
    set used {}
    dict for {net entry} [dict get $plan nets] {
        foreach hop [dict get $entry hops] {
            if {[dict get $hop inst] eq $inst} {
                lappend used [dict get $hop in]
            }
        }
    }
    set result {}
    dict for {port p} [dict get $plan pins $master] {
        if {[kftcheck::dget $directions $port {}] ne "input" || $port in $used} continue
        set spot [kftcheck::pin_chip $m $plan $inst $port]
        if {[lindex [kftcheck::facing $m $inst [dict get $spot side] [dict get $spot along]] 2] in {die gap}} {
            lappend result $port
        }
    }
    lsort -dictionary $result
}

test ties-1 {on the row every input is driven at every site} -body {
    kftcheck::check_ties $row [row_plan]
} -result {}

test ties-2 {the store slot entries of u_l0 face the die and are tied at the top} -body {
    set plan [row_plan]
    set inputs [die_inputs $row $plan u_l0]
    set tied [lmap port $inputs {kftcheck::top_tie_for $plan u_l0 $port}]
    list [llength $inputs] [lsort -unique $tied] [llength [dict get $plan ties top]]
} -result {12 1 12}

test ties-3 {load slot entries unused at a site are tied on the facing lane} -body {
    set plan [row_plan]
    set directions [kftcheck::port_directions $row $plan lane]
    set ties {}
    dict for {port p} [dict get $plan pins lane] {
        if {[dict get $p edge] eq "W" && [regexp {_tie(\[|$)} $port]} {
            lappend ties $port
        }
    }
    set listed [lmap tie [dict get $plan ties masters] {
        if {[dict get $tie master] ne "lane"} continue
        dict get $tie port
    }]
    list [llength $ties] [expr {[lsort $ties] eq [lsort $listed]}]
} -result {4 1}

test ties-4 {on the small chip every input is driven at every site} -body {
    kftcheck::check_ties $chip [chip_plan]
} -result {}

test ties-5 {the top ties match the die-facing inputs one for one} -body {
    set plan [chip_plan]
    set expected 0
    foreach inst [dict keys [dict get $chip instances]] {
        incr expected [llength [die_inputs $chip $plan $inst]]
    }
    expr {[llength [dict get $plan ties top]] == $expected}
} -result 1

# The row moved 8.64 um east of a partition that no net reaches, so u_l0's
# W edge faces a void rather than the die.
proc void_model {} {
    set m [kftcheck::row_model -lanes 4 -width 2 -buses {ld st}]
    dict for {inst info} [dict get $m instances] {
        lassign [dict get $info origin] x y
        dict set m instances $inst origin [list [expr {$x + 17280}] $y]
    }
    kftcheck::add_master m spare [kftcheck::new_master 8640 34560]
    kftcheck::place m u_spare spare 0 0 N
    kftcheck::fit_die m
    return $m
}

test ties-6 {slot entries facing a void are tied at the top, and a void no net crosses is no error} -body {
    set m [void_model]
    set plan [kftcheck::cached void {kftcheck::plan $m}]
    set inputs [die_inputs $m $plan u_l0]
    list [lindex [kftcheck::facing $m u_l0 W 10000] 2] [llength $inputs] [llength [dict get $plan ties top]] \
        [kftcheck::check_ties $m $plan] [kftcheck::check_hops $m $plan] [kftcheck::check_legal $m $plan]
} -result {gap 6 6 {} {} {}}

# checkers against corrupted copies of these plans

test ties-checker-1 {a dropped tie on the facing lane is caught} -body {
    set plan [row_plan]
    set tie [kftcheck::find_pin $plan lane *_tie*]
    set pins [dict remove [dict get $plan pins lane] $tie]
    llength [kftcheck::check_ties $row [kftcheck::altered $plan pins lane $pins]]
} -result 3

test ties-checker-2 {a dropped top tie is caught} -body {
    set plan [row_plan]
    set top [lrange [dict get $plan ties top] 1 end]
    kftcheck::check_ties $row [kftcheck::altered $plan ties top $top]
} -match glob -result {*faces the die with no top tie*}

test ties-checker-3 {a tie turned into an input is caught} -body {
    set plan [chip_plan]
    set tie [kftcheck::find_pin $plan lane *_tie*]
    set masters [lmap entry [dict get $plan ties masters] {
        if {[dict get $entry master] eq "lane" && [dict get $entry port] eq $tie} continue
        set entry
    }]
    set pins [dict remove [dict get $plan pins lane] $tie]
    dict set pins kft_spare_in [dict get $plan pins lane $tie]
    set bad [kftcheck::altered $plan ties masters $masters]
    set bad [kftcheck::altered $bad pins lane $pins]
    set m $chip
    dict set m masters lane ports kft_spare_in {direction input}
    expr {[llength [kftcheck::check_ties $m $bad]] > 0}
} -result 1

cleanupTests
