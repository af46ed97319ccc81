# Preferred points pull a bus's pins toward its logic, and a previous plan wins

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# The small first arrangement, with and without the point {0 3000} on the
# lane's load bus.
set plain [kftcheck::mini_chip]
set pulled $plain
dict set pulled masters lane preferred {ld_data_i {0 3000}}

# The same with bit 3 pulled above the lane macro on its own.
set bit $plain
dict set bit masters lane preferred {ld_data_i {0 3000} {ld_data_i[3]} {0 14000}}

# A point inside the shadow of lsu's macro on the facing edge.
set shadowed $plain
dict set shadowed masters lane preferred {ld_data_i {0 6000}}

# Plans are cached under the model's name, or under KEY when a previous
# plan is given.
proc plan_of {name {previous {}} {key {}}} {
    if {$key eq ""} {
        set key $name
    }
    if {$previous eq ""} {
        return [kftcheck::cached $key {kftcheck::plan [set ::$name]}]
    }
    kftcheck::cached $key {kftcheck::plan [set ::$name] $previous}
}

proc plain_plan {} {
    plan_of plain
}

proc positions {plan master base width} {
    set result {}
    for {set b 0} {$b < $width} {incr b} {
        lappend result [kftcheck::dget [kftcheck::pin $plan $master "$base\[$b\]"] pos {}]
    }
    return $result
}

# Bits of BASE that do not sit nearer to TARGET (along the edge) with the
# preference than without it.
proc not_nearer {with without master base width target} {
    set faults {}
    foreach a [positions $with $master $base $width] b [positions $without $master $base $width] {
        if {$a eq "" || $b eq ""} {
            lappend faults "a bit of $base has no pin"
        } elseif {abs($a - $target) >= abs($b - $target)} {
            lappend faults "$base at $a is no nearer to $target than $b"
        }
    }
    return $faults
}

proc all_checks {m plan {previous {}}} {
    concat [kftcheck::check_hops $m $plan] [kftcheck::check_classes $m $plan] \
        [kftcheck::check_anchors $m $plan] [kftcheck::check_legal $m $plan $previous] [kftcheck::check_ties $m $plan]
}

# The load classes claim the lane's E and W edges and lsu's W and E edges.
# Their legal range is the lsu-facing stretch of the lane's E edge less the
# edge margin, 1 to 16.28 um, without the shadows of lsu's macro (3.84 to
# 8.256 um) and of the lane's macro (11.328 to 13.632 um), so
# L = 2.84 + 3.072 + 2.648 = 8.56 um. On M4 (step 48) and M6 (step 64) at
# pin_pitch 2, P = 8560 / 96 + 8560 / 128 = 89.17 + 66.88 = 156.04. The
# lane's E edge is the busiest, with all 25 lane classes (4 x 4 data, 3 + 3
# cmd, 2 done and clk), so k = min(3, floor(156.04 / 25)) = 3 and the bits
# stand 6 M4 tracks (0.288 um) apart. Around the middle, 8.64 um, the
# targets are 8.208, 8.496, 8.784 and 9.072 um. The first lies in lsu's
# shadow, so bit 0 takes the first free track above it, 8.28 um, and the
# others follow 0.288 um apart. Around the point, 3 um -/+ 0.144 and
# 0.432 um are free tracks.
test preferred-1 {without a point the load pins take the middle of the lsu-facing stretch, three pitches apart} -body {
    positions [plain_plan] lane ld_data_i 4
} -result {8280 8568 8856 9144}

test preferred-2 {the point {0 3000} puts the four load pins at 2.568 to 3.432 um} -body {
    positions [plan_of pulled] lane ld_data_i 4
} -result {2568 2856 3144 3432}

test preferred-3 {every load pin is nearer to the point than without it} -body {
    not_nearer [plan_of pulled] [plain_plan] lane ld_data_i 4 3000
} -result {}

test preferred-4 {the pulled plan still meets and is legal} -body {
    all_checks $pulled [plan_of pulled]
} -result {}

test preferred-5 {a point on one port bit moves that bit alone, above the lane macro} -body {
    set plan [plan_of bit]
    set pos [positions $plan lane ld_data_i 4]
    list [lrange $pos 0 2] [expr {[lindex $pos 3] > 13632 && abs([lindex $pos 3] - 14000) < 192}] \
        [all_checks $bit $plan]
} -result {{2568 2856 3144} 1 {}}

test preferred-6 {a point in a shadow still leaves every pin legal} -body {
    all_checks $shadowed [plan_of shadowed]
} -result {}

test preferred-7 {a previous plan's position wins over the point} -body {
    set plan [plan_of pulled [plain_plan] pulled_after_plain]
    list [positions $plan lane ld_data_i 4] [kftcheck::check_stable $plain [plain_plan] $pulled $plan] \
        [all_checks $pulled $plan [plain_plan]]
} -result {{8280 8568 8856 9144} {} {}}

test preferred-8 {the previous plan read back from plan.json wins as well} -body {
    kftcheck::need plan_from_json
    set previous [kft::plan_from_json [kft::plan_to_json [plain_plan]]]
    positions [kftcheck::plan $pulled $previous] lane ld_data_i 4
} -result {8280 8568 8856 9144}

test preferred-9 {with the point as previous target, a replan keeps the pulled pins} -body {
    positions [plan_of plain [plan_of pulled] plain_after_pulled] lane ld_data_i 4
} -result {2568 2856 3144 3432}

# checkers against corrupted copies of these plans

test preferred-checker-1 {pins moved back toward the middle are caught} -body {
    set bad [kftcheck::move_pin $pulled [plan_of pulled] lane {ld_data_i[1]} 200]
    not_nearer $bad [plain_plan] lane ld_data_i 4 3000
} -result {{ld_data_i at 12456 is no nearer to 3000 than 8568}}

test preferred-checker-2 {a missing pin is caught} -body {
    set plan [plan_of pulled]
    not_nearer [kftcheck::removed $plan pins lane {ld_data_i[2]}] [plain_plan] lane ld_data_i 4 3000
} -result {{a bit of ld_data_i has no pin}}

cleanupTests
