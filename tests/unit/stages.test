# Stage buffers on long passes through a master

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
set here [file dirname [file normalize [info script]]]
source [file join $here checks.test]
source [file join $here stage_checks.tcl]

# A net from u_src across the wide master to u_dst. The wide master is
# 69.12 um wide and 103.68 um tall, its floorplan DEF has its die at
# (1000, 2000), and rows of 0.27 um cover it, N on even rows and FS on odd
# ones. The preferred points put the pass's input on W at 10.008 um and its
# output on E at 79.992 um, so the pass is 69.12 + 69.984 = 139.104 um long
# and needs three stages.
proc wide_model {} {
    set h 103680
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master 8640 $h]
    kftcheck::add_master m wide [kftcheck::new_master 69120 $h]
    kftcheck::add_master m dst [kftcheck::new_master 8640 $h]
    dict set m masters wide origin {1000 2000}
    kftcheck::place m u_src src 0 0 N
    kftcheck::place m u_w wide 8640 0 N
    kftcheck::place m u_dst dst 77760 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m src output [kftcheck::bits d_o 1]
    kftcheck::add_ports m dst input [kftcheck::bits d_i 1]
    kftcheck::add_bus_net m d 1 {u_src d_o 0} {{u_dst d_i 0}}
    dict set m masters src preferred {d_o[0]} {8640 10008}
    dict set m masters dst preferred {d_i[0]} {0 79992}
    stagecheck::add_all_rows m
    return $m
}

# The wide model with a macro against the wide master's W edge, below the
# pass's input, raised by RAISE. The input's class hangs from the end of
# the macro's shadow (8.256 um, 36 tracks of M4 below 10.008 um) and moves
# with it, while the output's class hangs from the lower corner.
proc anchored_model {{raise 0}} {
    set m [wide_model]
    kftcheck::add_obstacle m wide u_blk macro [list 576 [expr {5760 + $raise}] 4416 [expr {8064 + $raise}]] {192 192 192 192}
    return $m
}

# The wide master between two short ones, clocked from u_src. Data and
# clock pins all sit on one height each (4.824 um and 12.024 um), so each
# pass through the wide master is 69.12 um long and has two stages.
proc clocked_model {} {
    set h 17280
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master 8640 $h]
    kftcheck::add_master m wide [kftcheck::new_master 69120 $h]
    kftcheck::add_master m dst [kftcheck::new_master 8640 $h]
    kftcheck::place m u_src src 0 0 N
    kftcheck::place m u_w wide 8640 0 N
    kftcheck::place m u_dst dst 77760 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m src output [kftcheck::bits d_o 1]
    kftcheck::add_ports m dst input [kftcheck::bits d_i 1]
    kftcheck::add_bus_net m d 1 {u_src d_o 0} {{u_dst d_i 0}}
    kftcheck::add_clock m u_src
    dict set m masters src preferred [dict create {d_o[0]} {8640 4824} clk {0 12024}]
    dict set m masters wide preferred {clk {0 12024}}
    dict set m masters dst preferred [dict create {d_i[0]} {0 4824} clk {0 12024}]
    stagecheck::add_all_rows m
    return $m
}

set wide [wide_model]
set anchored [anchored_model]

proc plan_of {key model args} {
    kftcheck::cached $key {kftcheck::plan $model {*}$args}
}

proc changes {model plan master} {
    kftcheck::need change_list
    kft::change_list $model $plan $master
}

proc stages_of {model plan master} {
    stagecheck::stage_table [changes $model $plan $master]
}

proc rounded {budget} {
    dict map {corner value} $budget {kftcheck::ps $value}
}

# stage counts

# A pass of exactly stage_length is one stage, and anything longer one
# more. The second arrangement's far lane taps of 178 um take three.
test stages-1 {the stage count of a pass} -body {
    kftcheck::need planner::stage_count
    set settings [dict create stage_length 60]
    set counts [lmap length {0 0.5 59.999 60 60.001 119.999 120 120.001 178 180 180.5} {
        kft::planner::stage_count $settings $length
    }]
    list $counts [kft::planner::stage_count [dict create stage_length 25] 25] \
        [kft::planner::stage_count [dict create stage_length 25] 25.048]
} -result {{1 1 1 1 2 2 2 3 3 3 4} 1 2}

# placement on the wide master

# The pass runs from (0, 10008) along x to (69120, 10008) and turns up to
# (69120, 79992), L = 139104 dbu, n = 3. Stage 1 targets 46368 dbu along
# the pass, (46368, 10008): the nearest site is x = 859 x 54 = 46386 on row
# 37 (y = 9990, FS), 36 dbu away. Stage 2 targets 92736 dbu along it,
# 23616 up the E edge, (69120, 33624). A buffer 270 wide must end by
# 69120, so x = 68850, and row 125 (y = 33750, FS) is 396 dbu away against
# 414 on row 124.
test stages-2 {a pass of 139.104 um gets two stage buffers, named, placed and chained in the change list} -body {
    set plan [plan_of wide $wide]
    stages_of $wide $plan wide
} -result {{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {46386 9990} -orient FS}} {kft_d_i_ft0_s2_0 {-after kft_d_i_ft0_s1_0 -to {d_i_ft0_out[0]} -at {68850 33750} -orient FS}}}

test stages-3 {the hop's buffer stays as it was, and each stage line follows the cell it comes after} -body {
    set plan [plan_of wide $wide]
    set text [changes $wide $plan wide]
    list [regexp -line {^kft_buffer kft_d_i_ft0_0 -cell BUFx2_ASAP7_75t_R -from \{d_i_ft0_in\[0\]\} -to \{d_i_ft0_out\[0\]\}$} $text] \
        [llength [stagecheck::stage_lines $text]] \
        [stagecheck::check_stage_lines $text] [stagecheck::check_stage_sites $wide wide $text] \
        [llength [stagecheck::stage_lines [changes $wide $plan src]]] \
        [llength [stagecheck::stage_lines [changes $wide $plan dst]]]
} -result {1 2 {} {} 0 0}

# The pins DEF is in the floorplan DEF's frame, so the places of stages-2
# move by the die corner (1000, 2000).
test stages-4 {the pins DEF lists both stage buffers as fixed components at their absolute places} -body {
    kftcheck::need pins_def
    set plan [plan_of wide $wide]
    list [stagecheck::components [kft::pins_def $wide $plan wide]] \
        [lindex [stagecheck::components [kft::pins_def $wide $plan src]] 1]
} -result {{2 {{kft_d_i_ft0_s1_0 BUFx2_ASAP7_75t_R FIXED 47386 11990 FS} {kft_d_i_ft0_s2_0 BUFx2_ASAP7_75t_R FIXED 69850 35750 FS}}} {}}

test stages-5 {a replan of the same model repeats the stages exactly} -body {
    set plan [plan_of wide $wide]
    set again [kftcheck::plan $wide]
    list [llength [stages_of $wide $plan wide]] [expr {[changes $wide $plan wide] eq [changes $wide $again wide] &&
          [kft::plan_to_json $plan] eq [kft::plan_to_json $again]}]
} -result {2 1}

# A macro of 39.936 to 49.92 um by 4.992 to 14.976 um with a halo of 0.192
# um covers stage 1's target (46368, 10008). Outside the grown box the
# nearest site is east of it at x = 50112 (928 sites) on row 37 (y = 9990,
# FS), 3762 dbu away, against at least 5400 above, 5706 below and 6894 west. Stage 2 stays
# where it is without the macro.
test stages-6 {a stage whose target lies under a macro moves to the nearest site beside it} -body {
    set m $wide
    kftcheck::add_obstacle m wide u_ram macro {39936 4992 49920 14976} {192 192 192 192}
    set plan [plan_of shadowed $m]
    list [stages_of $m $plan wide] [stagecheck::check_stage_sites $m wide [changes $m $plan wide]]
} -result {{{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {50112 9990} -orient FS}} {kft_d_i_ft0_s2_0 {-after kft_d_i_ft0_s1_0 -to {d_i_ft0_out[0]} -at {68850 33750} -orient FS}}} {}}

# Two bits whose pins lie two tracks apart, so both stage 1 targets are
# nearest to the site at (46386, 9990) and both stage 2 targets to the one
# at (68850, 33750). Which bit gets them is left to the order of the
# passes, but no two stage buffers may share a site.
test stages-7 {stages of two passes that aim at the same site stand apart} -body {
    set m $wide
    dict set m settings pin_spread 1
    kftcheck::add_ports m src output {d_o[1]}
    kftcheck::add_ports m dst input {d_i[1]}
    kftcheck::add_bus_net m d 2 {u_src d_o 0} {{u_dst d_i 0}}
    dict set m masters src preferred {d_o[1]} {8640 10104}
    dict set m masters dst preferred {d_i[1]} {0 80088}
    set plan [kftcheck::plan $m]
    set text [changes $m $plan wide]
    list [lmap port {{d_i_ft0_in[0]} {d_i_ft0_in[1]} {d_i_ft0_out[0]} {d_i_ft0_out[1]}} {
        dict get [kftcheck::pin $plan wide $port] pos
    }] [lsort [lmap entry [stagecheck::stage_table $text] {lindex $entry 0}]] \
        [stagecheck::check_stage_sites $m wide $text] [stagecheck::check_stage_lines $text]
} -result {{10008 10104 79992 80088} {kft_d_i_ft0_s1_0 kft_d_i_ft0_s1_1 kft_d_i_ft0_s2_0 kft_d_i_ft0_s2_1} {} {}}

# Rows only in a corner of 1.08 by 0.54 um, all of it under a macro, leave
# the pass no free site.
test stages-8 {a pass with no free site stops the planner with stages, naming the buffer} -body {
    set m $wide
    stagecheck::add_rows m wide {30000 50000 31080 50540}
    kftcheck::add_obstacle m wide u_ram macro {29952 49920 31104 50688}
    lassign [kftcheck::errorcode_of {kftcheck::plan $m}] code message
    list $code [kftcheck::names_token $message kft_d_i_ft0_s1_0]
} -result {{KFT INPUT stages} 1}

# incremental plans

# With the macro 8.64 um (32 rows) higher, the kept input class follows
# its shadow to 18.648 um and the pass is 130.464 um, still three stages.
# Each stage keeps its offset from the input pin, (46386, -18) and (68850,
# 23742), so both move 8640 dbu up onto rows of the same orientation.
# Placed from their targets they would go to (43470, 18630) and (68850,
# 36450), as in stages-11.
test stages-9 {-previous keeps each stage at its offset from the moved input pin} -body {
    set before [plan_of anchored $anchored]
    set m [anchored_model 8640]
    set plan [plan_of raised $m $before]
    list [kftcheck::pin $plan wide {d_i_ft0_in[0]}] [stages_of $m $plan wide] \
        [stagecheck::check_stage_sites $m wide [changes $m $plan wide]]
} -result {{edge W layer M4 class {src:d_o[0]} pos 18648} {{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {46386 18630} -orient FS}} {kft_d_i_ft0_s2_0 {-after kft_d_i_ft0_s1_0 -to {d_i_ft0_out[0]} -at {68850 42390} -orient FS}}} {}}

test stages-10 {the first plan of the anchored model places its stages as the wide model does} -body {
    set plan [plan_of anchored $anchored]
    list [dict get [kftcheck::pin $plan wide {d_i_ft0_in[0]}] pos] [stages_of $anchored $plan wide]
} -result {10008 {{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {46386 9990} -orient FS}} {kft_d_i_ft0_s2_0 {-after kft_d_i_ft0_s1_0 -to {d_i_ft0_out[0]} -at {68850 33750} -orient FS}}}}

# A second macro over the kept place of stage 1 sends both stages of the
# pass back to their targets: L/3 = 43488 along x at y = 18648 gives
# (43470, 18630), and 2L/3 = 86976 turns 17856 up the E edge to (69120,
# 36504), nearest to (68850, 36450) on row 135.
test stages-11 {a kept stage whose site is taken places the stages of its pass again} -body {
    set before [plan_of anchored $anchored]
    set m [anchored_model 8640]
    kftcheck::add_obstacle m wide u_ram macro {46080 18432 46848 19200}
    set plan [kftcheck::plan $m $before]
    list [stages_of $m $plan wide] [stagecheck::check_stage_sites $m wide [changes $m $plan wide]]
} -result {{{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {43470 18630} -orient FS}} {kft_d_i_ft0_s2_0 {-after kft_d_i_ft0_s1_0 -to {d_i_ft0_out[0]} -at {68850 36450} -orient FS}}} {}}

# With the macro 25.92 um higher the input sits at 35.928 um, the pass is
# 69.12 + 44.064 = 113.184 um and needs two stages. The one stage buffer
# targets L/2 = 56592 along x, a site exactly (1048 x 54), on row 133
# (y = 35910, FS), and follows the hop's buffer.
test stages-12 {a pass whose stage count changes is placed again from its targets} -body {
    set before [plan_of anchored $anchored]
    set m [anchored_model 25920]
    set plan [kftcheck::plan $m $before]
    list [dict get [kftcheck::pin $plan wide {d_i_ft0_in[0]}] pos] [stages_of $m $plan wide]
} -result {35928 {{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {56592 35910} -orient FS}}}}

# The plans of stages-9 and stages-11 differ only in the macro and the
# places of the stages, so the one report line that differs says that the
# pass was placed again.
test stages-13 {the report says which pass was placed again} -body {
    kftcheck::need report
    set before [plan_of anchored $anchored]
    set m [anchored_model 8640]
    set kept [kft::report $m [plan_of raised $m $before]]
    kftcheck::add_obstacle m wide u_ram macro {46080 18432 46848 19200}
    set again [split [kft::report $m [kftcheck::plan $m $before]] \n]
    set lines [lmap line $again {expr {$line in [split $kept \n] ? [continue] : $line}}]
    list [llength $lines] [regexp {kft_d_i_ft0_(0|s1_0)\M} [lindex $lines 0]]
} -result {1 1}

test stages-14 {the stages survive plan.json, so -previous from the file keeps them too} -body {
    kftcheck::need plan_from_json
    set before [kft::plan_from_json [kft::plan_to_json [plan_of anchored $anchored]]]
    set m [anchored_model 8640]
    set plan [kftcheck::plan $m $before]
    stages_of $m $plan wide
} -result {{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {46386 18630} -orient FS}} {kft_d_i_ft0_s2_0 {-after kft_d_i_ft0_s1_0 -to {d_i_ft0_out[0]} -at {68850 42390} -orient FS}}}

# The replay resolves the plan on the current floorplans, as kft::resolve
# does here, and puts each stage at its offset from the resolved input pin,
# as -previous does in stages-9.
test stages-15 {a replay on the raised macro keeps each stage at its offset from the input pin} -body {
    kftcheck::need resolve
    set before [plan_of anchored $anchored]
    set m [anchored_model 8640]
    set resolved [kft::resolve $m $before]
    list [dict get [kftcheck::pin $resolved wide {d_i_ft0_in[0]}] pos] [stages_of $m $resolved wide] \
        [lindex [stagecheck::components [kft::pins_def $m $resolved wide]] 1]
} -result {18648 {{kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {46386 18630} -orient FS}} {kft_d_i_ft0_s2_0 {-after kft_d_i_ft0_s1_0 -to {d_i_ft0_out[0]} -at {68850 42390} -orient FS}}} {{kft_d_i_ft0_s1_0 BUFx2_ASAP7_75t_R FIXED 47386 20630 FS} {kft_d_i_ft0_s2_0 BUFx2_ASAP7_75t_R FIXED 69850 44390 FS}}}

# With stage_length 200 um the 139.104 um pass of the anchored plan is one
# stage, so its two stage buffers go and the report names the pass.
test stages-18 {a pass that needs one stage now drops its stages and the report says so} -body {
    kftcheck::need report
    set before [plan_of anchored $anchored]
    set m $anchored
    dict set m settings stage_length 200
    set plan [kftcheck::plan $m $before]
    list [stages_of $m $plan wide] \
        [llength [lsearch -all -glob [split [kft::report $m $plan] \n] "*kft_d_i_ft0_0 one stage now*"]]
} -result {{} 1}

# budgets

# Both passes of the wide master are 69.12 um, two stages each. Data:
# h+ = 2 x 30 + 0.75 x 69.12 = 111.84, h- = 2 x 6 + 0.1 x 69.12 = 18.912,
# so the slot pair holds 111.8 + 30 and 18.9 + 6. Clock: u_src's own hop of
# 8.64 um costs 103 + 3.197 = 106.2 and 36 + 2.419 = 38.4, the wide
# master's 206 + 25.574 = 231.6 and 72 + 19.354 = 91.4, so u_dst's clock
# arrives 337.8 and 129.8 ps late. A = 900 - (111.8 - 337.8) = 1126, each
# end gets 563, and u_dst holds 129.8 - 18.9 = 110.9.
test stages-16 {data and clock passes of two stages cost two hop delays each} -body {
    set m [clocked_model]
    set plan [plan_of clocked $m]
    list [rounded [kftcheck::feed_budget $plan wide {d_i_ft0_in[0]} {d_i_ft0_out[0]}]] \
        [rounded [dict get $plan budgets dst {d_i[0]}]] [rounded [dict get $plan budgets src {d_o[0]}]] \
        [dict get $plan notes warnings]
} -result {{max 141.8 min 24.9} {max 563 min 110.9} {max 563 min 0} {}}

# The data stage targets (34560, 4824), a site on row 18 (y = 4860, N), and
# the clock stage (34560, 12024), nearest on row 45 (y = 12150, FS).
test stages-17 {the clock tap through the wide master gets a stage of its own} -body {
    set m [clocked_model]
    set plan [plan_of clocked $m]
    stages_of $m $plan wide
} -result {{kft_clk_thru_E_s1 {-after kft_clk_thru_E -to clk_thru_E -at {34560 12150} -orient FS}} {kft_d_i_ft0_s1_0 {-after kft_d_i_ft0_0 -to {d_i_ft0_out[0]} -at {34560 4860} -orient N}}}

cleanupTests
