# Clock passes built of the clock_buffer cell

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
set here [file dirname [file normalize [info script]]]
source [file join $here checks.test]
source [file join $here stage_checks.tcl]

set buffer BUFx2_ASAP7_75t_R
set clock_cell BUFx6f_ASAP7_75t_R

# Sizes from the 1x ASAP7 LEF in database units, as the LEF reader puts
# them into the model's cells
set cell_sizes {
    BUFx2_ASAP7_75t_R {width 270 height 270}
    BUFx4f_ASAP7_75t_R {width 432 height 270}
    BUFx6f_ASAP7_75t_R {width 540 height 270}
}

set root [file dirname [file dirname $here]]
set tool [file join $root bin kahoolawe-ft]
set tiny [file join $root tests cases tiny]
set tiny_rows [dict create]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] kft_clock_buffer_[pid]]
file delete -force $work
file mkdir $work

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    return $path
}

# Instances of a netlist as {CELL NAME}
proc instances {text} {
    lmap {all cell name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(kft_\S+)\s*\(} $text] {
        list $cell $name
    }
}

proc run {args} {
    set status [catch {exec $::tool {*}$args 2>@1} output options]
    set code 0
    if {$status} {
        lassign [dict get $options -errorcode] kind - value
        set code [expr {$kind eq "CHILDSTATUS" ? $value : -1}]
    }
    list $code $output
}

proc add_cells {modelVar} {
    upvar 1 $modelVar model
    dict for {cell size} $::cell_sizes {
        dict set model cells $cell $size
    }
}

proc with_setting {model name value} {
    dict set model settings $name $value
    return $model
}

# models

# u_src, the wide master and u_dst in a row, 17.28 um tall, clocked from
# u_src. The clock pins sit at 12.024 um and the pins of d two tracks
# higher, so the stages of both passes aim at the same sites. Without TAPPED
# the wide master has no clk port, and the clock crosses it on a feed slot.
proc clocked_row {width tapped} {
    set h 17280
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master 8640 $h]
    kftcheck::add_master m wide [kftcheck::new_master $width $h]
    kftcheck::add_master m dst [kftcheck::new_master 8640 $h]
    kftcheck::place m u_src src 0 0 N
    kftcheck::place m u_w wide 8640 0 N
    kftcheck::place m u_dst dst [expr {8640 + $width}] 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m src output [kftcheck::bits d_o 1]
    kftcheck::add_ports m dst input [kftcheck::bits d_i 1]
    kftcheck::add_bus_net m d 1 {u_src d_o 0} {{u_dst d_i 0}}
    kftcheck::add_clock m u_src
    if {$tapped} {
        dict set m masters wide preferred {clk {0 12024}}
    } else {
        dict unset m masters wide ports clk
        dict set m nets clk sinks {{u_dst clk} {u_src clk}}
    }
    dict set m masters src preferred [dict create {d_o[0]} {8640 12120} clk {0 12024}]
    dict set m masters dst preferred [dict create {d_i[0]} {0 12120} clk {0 12024}]
    dict set m constraints [dict create clocks {clk {period 1000 waveform {0 500} port clk}} \
        uncertainty {} groups {} delays {} exceptions {} drives {} loads {}]
    stagecheck::add_all_rows m
    add_cells m
    return $m
}

# The anchored wide master of the stage tests with the clock in place of the
# data. The clock enters u_src from the die, and its tap through the wide
# master runs from W at 10.008 um to E at 79.992 um, 139.104 um in three
# stages. The class of the wide master's clk pin hangs from the shadow of
# u_blk, which RAISE moves up.
proc turning_model {{raise 0}} {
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
    kftcheck::add_clock m u_src
    dict set m masters src preferred {clk {0 10008}}
    dict set m masters wide preferred {clk {0 10008}}
    dict set m masters dst preferred {clk {0 79992}}
    kftcheck::add_obstacle m wide u_blk macro [list 576 [expr {5760 + $raise}] 4416 [expr {8064 + $raise}]] {192 192 192 192}
    dict set m constraints [dict create clocks {clk {period 1000 waveform {0 500} port clk}} \
        uncertainty {} groups {} delays {} exceptions {} drives {} loads {}]
    stagecheck::add_all_rows m
    add_cells m
    return $m
}

proc plan_of {key model args} {
    kftcheck::cached $key {kftcheck::plan $model {*}$args}
}

proc changes {model plan master} {
    kftcheck::need change_list
    kft::change_list $model $plan $master
}

# plan facts

# Exit port bases of the slots of MASTER that carry clock nets alone
proc clock_exits {plan master {clocks clk}} {
    set result {}
    dict for {name slot} [kftcheck::dget [kftcheck::dget $plan slots {}] $master {}] {
        set users [dict get $slot users]
        set others [lmap user $users {expr {[lindex $user 0] in $clocks ? [continue] : $user}}]
        if {[llength $users] && $others eq ""} {
            foreach exit [dict get $slot exits] {
                lappend result [dict get $exit port]
            }
        }
    }
    return $result
}

# The cells that a change list adds on passes as {NAME COMMAND CELL ROLE},
# ROLE being clock where the pass leads to a clock exit and data otherwise
proc feed_cells {text exits} {
    set result {}
    foreach line [split $text \n] {
        if {[lindex [split $line] 0] ni {kft_tap kft_buffer kft_stage}} continue
        set options [lrange $line 2 end]
        regsub {\[\d+\]$} [kftcheck::dget $options -to {}] {} base
        lappend result [list [lindex $line 1] [lindex $line 0] [kftcheck::dget $options -cell {}] \
            [expr {$base in $exits ? "clock" : "data"}]]
    }
    return $result
}

# The number of clock and data cells, and every cell that is not CLOCK on
# a clock pass or DATA on a data pass
proc role_faults {cells clock data} {
    set counts [dict create clock 0 data 0]
    set faults {}
    foreach entry $cells {
        lassign $entry name command cell role
        dict incr counts $role
        set want [expr {$role eq "clock" ? $clock : $data}]
        if {$cell ne $want} {
            lappend faults "$name ($role $command) is $cell"
        }
    }
    list [dict get $counts clock] [dict get $counts data] $faults
}

# Each stage of a change list lies on a site of a row, whole inside the
# row by the width of its own cell, with the row's orientation, outside
# every macro and placement blockage grown by its halo, and apart from
# every other stage. Rows and obstacles are in the master frame.
proc stage_faults {rows obstacles cells default text} {
    set faults {}
    set boxes {}
    foreach stage [stagecheck::stage_lines $text] {
        set name [dict get $stage name]
        set cell [kftcheck::dget $stage -cell $default]
        if {![dict exists $cells $cell]} {
            lappend faults "$name: no size for $cell"
            continue
        }
        set width [dict get $cells $cell width]
        set height [dict get $cells $cell height]
        lassign [kftcheck::dget $stage -at {}] x y
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
            lappend faults "$name: no place"
            continue
        }
        set on_row 0
        foreach row $rows {
            lassign [dict get $row origin] rx ry
            set step [dict get $row step]
            set end [expr {$rx + [dict get $row count] * $step}]
            if {$y == $ry && $x >= $rx && $x + $width <= $end && ($x - $rx) % $step == 0} {
                set on_row 1
                if {[kftcheck::dget $stage -orient {}] ne [dict get $row orient]} {
                    lappend faults "$name: orientation [kftcheck::dget $stage -orient {}] on a [dict get $row orient] row"
                }
            }
        }
        if {!$on_row} {
            lappend faults "$name: $cell at ($x, $y) does not fit a row"
        }
        foreach obstacle $obstacles {
            if {[dict exists $obstacle layer]} continue
            lassign [dict get $obstacle rect] x0 y0 x1 y1
            lassign [kftcheck::dget $obstacle halo {0 0 0 0}] l b r t
            if {$x < $x1 + $r && $x + $width > $x0 - $l && $y < $y1 + $t && $y + $height > $y0 - $b} {
                lappend faults "$name: overlaps [dict get $obstacle name]"
            }
        }
        foreach {other box} $boxes {
            lassign $box ox oy ow oh
            if {$x < $ox + $ow && $ox < $x + $width && $y < $oy + $oh && $oy < $y + $height} {
                lappend faults "$name: overlaps $other"
            }
        }
        lappend boxes $name [list $x $y $width $height]
    }
    return $faults
}

proc model_stage_faults {model master text} {
    set info [dict get $model masters $master]
    stage_faults [kftcheck::dget $info rows {}] [dict get $info obstacles] [dict get $model cells] \
        [dict get $model settings buffer] $text
}

# The stages of a change list as {NAME CELL {X Y} ORIENT}, sorted by name
proc stage_places {text} {
    lsort -dictionary -index 0 [lmap stage [stagecheck::stage_lines $text] {
        list [dict get $stage name] [kftcheck::dget $stage -cell {}] [kftcheck::dget $stage -at {}] \
            [kftcheck::dget $stage -orient {}]
    }]
}

# What the stage lines of a change list put into the pins DEF, as the
# components there: the same cells at their places plus the DEF origin
proc expected_components {text origin} {
    lassign $origin ox oy
    set result [lmap stage [stagecheck::stage_lines $text] {
        lassign [dict get $stage -at] x y
        list [dict get $stage name] [dict get $stage -cell] FIXED [expr {$x + $ox}] [expr {$y + $oy}] \
            [dict get $stage -orient]
    }]
    list [llength $result] [lsort -dictionary -index 0 $result]
}

# Every text output of a plan, each under its own name. plan.json goes in
# without its settings, which record the setting itself.
proc plan_outputs {model plan} {
    foreach procedure {change_list pins_def master_sdc report top_netlist plan_to_json} {
        kftcheck::need $procedure
    }
    set result [dict create]
    foreach master [lsort [dict keys [dict get $model masters]]] {
        dict set result $master.changes.tcl [kft::change_list $model $plan $master]
        dict set result $master.pins.def [kft::pins_def $model $plan $master]
        dict set result $master.sdc [kft::master_sdc $model $plan $master]
    }
    dict set result report.txt [kft::report $model $plan]
    dict set result top.v [kft::top_netlist $model $plan]
    dict set result plan.json [dict remove [json::json2dict [kft::plan_to_json $plan]] settings]
    return $result
}

# The names of OUTPUTS whose text differs from that in REFERENCE
proc differing {reference outputs} {
    set result {}
    dict for {name text} $reference {
        if {![dict exists $outputs $name] || [dict get $outputs $name] ne $text} {
            lappend result $name
        }
    }
    return $result
}

# default

# Without the setting, with it empty and with it naming the buffer cell,
# every output is the same text, and the clock passes use the buffer cell.
test clock-buffer-1 {an empty clock_buffer, or one naming the buffer cell, changes no output} -body {
    set result {}
    foreach key {tapped fed turning} model [list [clocked_row 138240 1] [clocked_row 69120 0] [turning_model]] {
        set reference [plan_outputs $model [plan_of $key $model]]
        set empty [with_setting $model clock_buffer {}]
        set same [with_setting $model clock_buffer $buffer]
        set cells [concat {*}[lmap master {src wide} {
            feed_cells [dict get $reference $master.changes.tcl] [clock_exits [plan_of $key $model] $master]
        }]]
        lappend result $key [differing $reference [plan_outputs $empty [kftcheck::plan $empty]]] \
            [differing $reference [plan_outputs $same [kftcheck::plan $same]]] [role_faults $cells $buffer $buffer]
    }
    set result
} -result {tapped {} {} {4 3 {}} fed {} {} {3 2 {}} turning {} {} {4 0 {}}}

test clock-buffer-2 {with clock_buffer empty the clock passes follow the buffer setting} -body {
    set m [with_setting [clocked_row 138240 1] buffer BUFx4f_ASAP7_75t_R]
    set plan [kftcheck::plan $m]
    set cells [concat {*}[lmap master {src wide} {
        feed_cells [changes $m $plan $master] [clock_exits $plan $master]
    }]]
    list [role_faults $cells BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_R] [model_stage_faults $m wide [changes $m $plan wide]]
} -result {{4 3 {}} {}}

# clock taps and feeds

set tapped [with_setting [clocked_row 138240 1] clock_buffer $clock_cell]
set fed [with_setting [clocked_row 69120 0] clock_buffer $clock_cell]

# The wide master's clock tap of 138.24 um has two stage buffers, and so
# has the pass of d. The tap of u_src is short and has none.
test clock-buffer-3 {the clock taps and their stages take clock_buffer, the data feed and its stages the buffer} -body {
    set plan [plan_of tapped_clock $tapped]
    set result {}
    foreach master {src wide dst} {
        lappend result $master [role_faults [feed_cells [changes $tapped $plan $master] [clock_exits $plan $master]] \
            $clock_cell $buffer]
    }
    lappend result [regexp -line "^kft_tap kft_clk_thru_E -cell $clock_cell -from clk -to clk_thru_E\$" \
        [changes $tapped $plan wide]]
    lappend result [regexp -line "^kft_buffer kft_d_i_ft0_0 -cell $buffer -from \\{d_i_ft0_in\\\[0\\\]\\} -to \\{d_i_ft0_out\\\[0\\\]\\}\$" \
        [changes $tapped $plan wide]]
} -result {src {1 0 {}} wide {3 3 {}} dst {0 0 {}} 1 1}

test clock-buffer-4 {the slots of plan.json name the cell of each slot} -body {
    set plan [kft::plan_from_json [kft::plan_to_json [plan_of tapped_clock $tapped]]]
    list [dict get $plan slots src clk_thru buffer] [dict get $plan slots wide clk_thru buffer] \
        [dict get $plan slots wide d_i_ft0 buffer]
} -result [list $clock_cell $clock_cell $buffer]

test clock-buffer-5 {the pins DEF lists the clock stages as clock_buffer cells and the data stages as buffer cells} -body {
    kftcheck::need pins_def
    set plan [plan_of tapped_clock $tapped]
    set text [changes $tapped $plan wide]
    set components [stagecheck::components [kft::pins_def $tapped $plan wide]]
    set cells [lmap entry [lindex $components 1] {lrange $entry 0 1}]
    list [expr {$components eq [expected_components $text {0 0}]}] $cells \
        [lindex [stagecheck::components [kft::pins_def $tapped $plan src]] 1]
} -result [list 1 [list [list kft_clk_thru_E_s1 $clock_cell] [list kft_clk_thru_E_s2 $clock_cell] \
    [list kft_d_i_ft0_s1_0 $buffer] [list kft_d_i_ft0_s2_0 $buffer]] {}]

# The wide master has no clk port, so the clock crosses it on the feed slot
# clk_ft0, whose pass is long enough for one stage buffer.
test clock-buffer-6 {a feed of the clock and its stage take clock_buffer, the data feed beside it the buffer} -body {
    set plan [plan_of fed_clock $fed]
    set text [changes $fed $plan wide]
    set components [stagecheck::components [kft::pins_def $fed $plan wide]]
    list [role_faults [feed_cells $text [clock_exits $plan wide]] $clock_cell $buffer] \
        [regexp -line "^kft_buffer kft_clk_ft0 -cell $clock_cell -from clk_ft0_in -to clk_ft0_out\$" $text] \
        [lmap entry [lindex $components 1] {lrange $entry 0 1}] \
        [model_stage_faults $fed wide $text]
} -result [list {2 2 {}} 1 [list [list kft_clk_ft0_s1 $clock_cell] [list kft_d_i_ft0_s1_0 $buffer]] {}]

# Master netlists written from the change lists by OpenROAD, the wide
# master's own netlist having no port
test clock-buffer-7 {the master netlist builds the clock feed and its stage of clock_buffer cells} -body {
    kftcheck::need write_master_netlist
    if {![info exists ::env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, so the ASAP7 LEF files cannot be found"
    }
    set plan [plan_of fed_clock $fed]
    set dir [file join $::work netlist]
    file mkdir $dir
    set lef [file join $::env(FLOW_HOME) platforms asap7 lef]
    set config [dict create lef [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef] \
        masters [dict create wide [dict create verilog [write_text $dir/wide.in.v "module wide ();\nendmodule\n"]]]]
    write_text $dir/wide.changes.tcl [changes $fed $plan wide]
    kft::write_master_netlist [dict replace $fed config $config] $dir wide
    lsort -index 1 [instances [read_text $dir/wide.v]]
} -result [list [list $clock_cell kft_clk_ft0] [list $clock_cell kft_clk_ft0_s1] [list $buffer kft_d_i_ft0_0] \
    [list $buffer kft_d_i_ft0_s1_0]]

# stage placement

# The pass of the turning model runs from (0, 10008) along x to (69120,
# 10008) and up the E edge to (69120, 79992), L = 139104 dbu, n = 3. Stage 1
# targets (46368, 10008), nearest to x = 46386 (859 sites) on row 37
# (y = 9990, FS). Stage 2 targets (69120, 33624). A BUFx6f is 540 wide and
# must end by 69120, so it goes to x = 68580 on row 125 (y = 33750, FS),
# 666 dbu away against 684 on row 124. A BUFx2 would stand at x = 68850.
test clock-buffer-8 {the stages of a long clock tap are placed by the width of clock_buffer} -body {
    set m [with_setting [turning_model] clock_buffer $clock_cell]
    set plan [plan_of turning_clock $m]
    set text [changes $m $plan wide]
    list [stage_places $text] [model_stage_faults $m wide $text] \
        [regexp -line "^kft_tap kft_clk_thru_E -cell $clock_cell -from clk -to clk_thru_E\$" [changes $m $plan src]]
} -result [list [list [list kft_clk_thru_E_s1 $clock_cell {46386 9990} FS] \
    [list kft_clk_thru_E_s2 $clock_cell {68580 33750} FS]] {} 1]

# The pins DEF is in the floorplan's frame, so the places of clock-buffer-8
# move by the die corner (1000, 2000).
test clock-buffer-9 {the pins DEF places the clock stages as the change list does} -body {
    set m [with_setting [turning_model] clock_buffer $clock_cell]
    set plan [plan_of turning_clock $m]
    stagecheck::components [kft::pins_def $m $plan wide]
} -result [list 2 [list [list kft_clk_thru_E_s1 $clock_cell FIXED 47386 11990 FS] \
    [list kft_clk_thru_E_s2 $clock_cell FIXED 69580 35750 FS]]]

# The wide master of the tapped row gets one row only, at y = 11880, so
# all four stages share it. Stage 1 of the clock and of d both aim at
# x = 46062, where a BUFx6f and a BUFx2 cannot both stand, and stage 2 of
# both at x = 92178.
test clock-buffer-10 {clock stages of clock_buffer and data stages of the buffer share a row without overlap} -body {
    set m $tapped
    stagecheck::add_rows m wide {0 11880 138240 12150}
    add_cells m
    set plan [kftcheck::plan $m]
    set text [changes $m $plan wide]
    set places [stage_places $text]
    list [lmap entry $places {lrange $entry 0 1}] [lsort -unique [lmap entry $places {lindex $entry 2 1}]] \
        [model_stage_faults $m wide $text] \
        [expr {[stagecheck::components [kft::pins_def $m $plan wide]] eq [expected_components $text {0 0}]}]
} -result [list [list [list kft_clk_thru_E_s1 $clock_cell] [list kft_clk_thru_E_s2 $clock_cell] \
    [list kft_d_i_ft0_s1_0 $buffer] [list kft_d_i_ft0_s2_0 $buffer]] 11880 {} 1]

# incremental plans and replay

# With u_blk 8.64 um higher the clk pin follows its shadow to 18.648 um and
# each stage keeps its offset from it, (46386, -18) and (68580, 23742).
# Placed from their targets they would go to (43470, 18630) and (68580,
# 36450).
test clock-buffer-11 {-previous keeps each clock stage at its offset from the moved input pin} -body {
    set before [plan_of turning_clock [with_setting [turning_model] clock_buffer $clock_cell]]
    set m [with_setting [turning_model 8640] clock_buffer $clock_cell]
    set plan [kftcheck::plan $m $before]
    set text [changes $m $plan wide]
    list [dict get [kftcheck::pin $plan wide clk] pos] [stage_places $text] [model_stage_faults $m wide $text] \
        [kftcheck::dget [dict get $plan notes] restaged {}]
} -result [list 18648 [list [list kft_clk_thru_E_s1 $clock_cell {46386 18630} FS] \
    [list kft_clk_thru_E_s2 $clock_cell {68580 42390} FS]] {} {}]

test clock-buffer-12 {the clock stages survive plan.json, so -previous from the file keeps them too} -body {
    kftcheck::need plan_from_json
    set before [plan_of turning_clock [with_setting [turning_model] clock_buffer $clock_cell]]
    set m [with_setting [turning_model 8640] clock_buffer $clock_cell]
    set plan [kftcheck::plan $m [kft::plan_from_json [kft::plan_to_json $before]]]
    stage_places [changes $m $plan wide]
} -result [list [list kft_clk_thru_E_s1 $clock_cell {46386 18630} FS] [list kft_clk_thru_E_s2 $clock_cell {68580 42390} FS]]

# A plan made with clock_buffer and planned again without it keeps both
# offsets, and a BUFx2 fits at x = 68580 as well. The cell is the buffer
# now, where a plan from scratch puts stage 2 at x = 68850.
test clock-buffer-13 {-previous takes the cell from the current settings and keeps the places that still fit} -body {
    set before [plan_of turning_clock [with_setting [turning_model] clock_buffer $clock_cell]]
    set m [turning_model]
    set plan [kftcheck::plan $m $before]
    set text [changes $m $plan wide]
    list [stage_places $text] [model_stage_faults $m wide $text] [kftcheck::dget [dict get $plan notes] restaged {}] \
        [regexp -line "^kft_tap kft_clk_thru_E -cell $buffer " $text]
} -result [list [list [list kft_clk_thru_E_s1 $buffer {46386 9990} FS] [list kft_clk_thru_E_s2 $buffer {68580 33750} FS]] {} {} 1]

# The other way round, a BUFx6f at the kept x = 68850 would stick out of
# its row by 270 dbu, so the pass is placed again from its targets, as in
# clock-buffer-8, and the notes say so.
test clock-buffer-14 {a kept place that does not fit the clock_buffer cell places the pass again} -body {
    set m [turning_model]
    set before [plan_of turning $m]
    set m [with_setting $m clock_buffer $clock_cell]
    set plan [kftcheck::plan $m $before]
    set text [changes $m $plan wide]
    list [stage_places $text] [model_stage_faults $m wide $text] [kftcheck::dget [dict get $plan notes] restaged {}]
} -result [list [list [list kft_clk_thru_E_s1 $clock_cell {46386 9990} FS] [list kft_clk_thru_E_s2 $clock_cell {68580 33750} FS]] \
    {} {{master wide buffer kft_clk_thru_E}}]

# The replay resolves the plan on the current floorplans, as kft::resolve
# does here, and keeps each stage at its offset from the resolved pin, as
# -previous does in clock-buffer-11.
test clock-buffer-15 {a replay on the raised macro keeps the clock stages at their offsets, of the clock_buffer cell} -body {
    kftcheck::need resolve
    set before [plan_of turning_clock [with_setting [turning_model] clock_buffer $clock_cell]]
    set m [with_setting [turning_model 8640] clock_buffer $clock_cell]
    set resolved [kft::resolve $m $before]
    list [stage_places [changes $m $resolved wide]] [stagecheck::components [kft::pins_def $m $resolved wide]]
} -result [list [list [list kft_clk_thru_E_s1 $clock_cell {46386 18630} FS] [list kft_clk_thru_E_s2 $clock_cell {68580 42390} FS]] \
    [list 2 [list [list kft_clk_thru_E_s1 $clock_cell FIXED 47386 20630 FS] [list kft_clk_thru_E_s2 $clock_cell FIXED 69580 44390 FS]]]]

# the tiny chip through the command line

# ASAP7 rows over the die of a floorplan DEF, N and FS in turn, and the
# same rows in the master frame
proc add_def_rows {path} {
    set text [read_text $path]
    regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
    set lines {}
    set rows {}
    for {set k 0} {$y0 + ($k + 1) * 270 <= $y1} {incr k} {
        set orient [expr {$k % 2 ? "FS" : "N"}]
        set count [expr {($x1 - $x0) / 54}]
        lappend lines "ROW ROW_$k asap7sc7p5t $x0 [expr {$y0 + $k * 270}] $orient DO $count BY 1 STEP 54 0 ;"
        lappend rows [dict create origin [list 0 [expr {$k * 270}]] orient $orient step 54 count $count]
    }
    regsub {(DIEAREA [^;]*;\n)} $text "\\1[join $lines \n]\n" text
    write_text $path $text
    return $rows
}

# A copy of the tiny chip in work/NAME with OPTIONS added to its
# configuration and, with ROWS, rows in every master floorplan
proc tiny_copy {name options {rows 1}} {
    set dir [file join $::work $name]
    file mkdir $dir
    foreach path [glob -directory $::tiny *.v *.def *.sdc tiny.cfg] {
        file copy $path $dir
    }
    if {$rows} {
        foreach master {tile hub ctl} {
            dict set ::tiny_rows $master [add_def_rows [file join $dir $master.def]]
        }
    }
    set text [read_text $dir/tiny.cfg]
    foreach {option value} $options {
        append text "option $option $value\n"
    }
    write_text $dir/tiny.cfg $text
    return $dir/tiny.cfg
}

# The plan folder of a tiny copy, planned once
proc tiny_plan {name options args} {
    kftcheck::cached tiny_$name {
        set config [tiny_copy $name $options]
        set out [file join $::work $name plan]
        lassign [run plan $config -out $out {*}$args] code output
        if {$code != 0} {
            error "plan of $name exits $code: $output"
        }
        set out
    }
}

# Stages of at most 5 um give the clock taps of the tiny chip and its data
# feeds several stages each.
set staged {stage_length 5}
set masters {ctl hub tile}

proc tiny_json {dir} {
    kftcheck::need plan_from_json
    kft::plan_from_json [read_text [file join $dir plan.json]]
}

# Role faults of every master's change list, netlist and pins DEF in DIR,
# with the counts of clock and data cells over all masters
proc tiny_faults {dir clock data} {
    set plan [tiny_json $dir]
    set clocks 0
    set datas 0
    set faults {}
    foreach master $::masters {
        set cells [feed_cells [read_text [file join $dir $master.changes.tcl]] [clock_exits $plan $master]]
        lassign [role_faults $cells $clock $data] c d found
        incr clocks $c
        incr datas $d
        lappend faults {*}$found
        set built [dict create]
        foreach entry [instances [read_text [file join $dir $master.v]]] {
            dict set built [lindex $entry 1] [lindex $entry 0]
        }
        set placed [dict create]
        foreach entry [lindex [stagecheck::components [read_text [file join $dir $master.pins.def]]] 1] {
            dict set placed [lindex $entry 0] [lindex $entry 1]
        }
        foreach entry $cells {
            lassign $entry name command cell role
            set want [expr {$role eq "clock" ? $clock : $data}]
            if {[kftcheck::dget $built $name {}] ne $want} {
                lappend faults "$master.v: $name ($role) is '[kftcheck::dget $built $name {}]'"
            }
            if {$command eq "kft_stage" && [kftcheck::dget $placed $name {}] ne $want} {
                lappend faults "$master.pins.def: $name ($role) is '[kftcheck::dget $placed $name {}]'"
            }
        }
    }
    list $clocks $datas $faults
}

proc tiny_stage_faults {dir} {
    set faults {}
    foreach master $::masters {
        lappend faults {*}[stage_faults [dict get $::tiny_rows $master] {} $::cell_sizes $::buffer \
            [read_text [file join $dir $master.changes.tcl]]]
    }
    return $faults
}

# The kft_ components of every pins DEF and every master netlist in DIR
proc built_outputs {dir} {
    set result {}
    foreach master $::masters {
        lappend result [lsort [regexp -all -inline -line {^- kft_\S+ .*;$} [read_text [file join $dir $master.pins.def]]]] \
            [read_text [file join $dir $master.v]]
    }
    return $result
}

# The files of a plan folder, with the report's runtime line and the
# settings of plan.json left out
proc folder_texts {dir} {
    set result [dict create]
    foreach path [lsort [glob -directory $dir *]] {
        set name [file tail $path]
        set text [read_text $path]
        if {$name eq "report.txt"} {
            set text [join [lsearch -all -inline -not -regexp [split $text \n] {^RUNTIME\s}] \n]
        } elseif {$name eq "plan.json"} {
            set text [dict remove [json::json2dict $text] settings]
        }
        dict set result $name $text
    }
    return $result
}

test clock-buffer-16 {on the tiny chip clock_buffer naming the buffer cell writes the same files as no clock_buffer} -body {
    set reference [folder_texts [tiny_plan staged $staged]]
    set same [folder_texts [tiny_plan staged_same [concat $staged [list clock_buffer $buffer]]]]
    list [dict size $reference] [expr {[dict keys $reference] eq [dict keys $same]}] [differing $reference $same]
} -result {18 1 {}}

test clock-buffer-17 {on the tiny chip every clock tap and stage is a clock_buffer cell in the change list, netlist and pins DEF} -body {
    set dir [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    lassign [tiny_faults $dir $clock_cell $buffer] clocks datas faults
    list [expr {$clocks >= 10}] [expr {$datas >= 20}] $faults
} -result {1 1 {}}

test clock-buffer-18 {on the tiny chip the stages fit their rows by their own cell widths and do not overlap} -body {
    set dir [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    tiny_stage_faults $dir
} -result {}

test clock-buffer-19 {the audit passes the tiny plan with clock_buffer} -body {
    set dir [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    lassign [run audit [file join $::work staged_clock tiny.cfg] -masters $dir] code output
    list $code [regexp -line {^kahoolawe-ft: 0 of \d+ stage buffers missing, moved or not fixed$} $output]
} -result {0 1}

# A copy of the plan folder in which the first clock stage of tile is a
# BUFx2 component, at its place and fixed
test clock-buffer-20 {the audit lists a clock stage of the buffer cell in place of clock_buffer} -body {
    set dir [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    set copy [file join $::work staged_clock swapped]
    file copy $dir $copy
    set text [read_text [file join $copy tile.pins.def]]
    set name ""
    regexp -line "^- (kft_clk_\\S+_s\\d+) $clock_cell \\+" $text -> name
    set planted [regsub -line "^- $name $clock_cell \\+" $text "- $name $buffer +"]
    write_text [file join $copy tile.pins.def] $planted
    lassign [run audit [file join $::work staged_clock tiny.cfg] -masters $copy] code output
    list [expr {$name ne "" && $planted ne $text}] $code [regexp -line "tile/$name\\M" $output]
} -result {1 1 1}

# A layout of tile that holds a clock tap as well. With the planned cell
# the audit passes, and with the buffer cell it names the tap.
test clock-buffer-21 {the audit lists a clock tap whose layout cell is not clock_buffer} -body {
    set dir [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    set plan [tiny_json $dir]
    set tap ""
    foreach entry [feed_cells [read_text [file join $dir tile.changes.tcl]] [clock_exits $plan tile]] {
        if {[lindex $entry 1] eq "kft_tap" && [lindex $entry 3] eq "clock"} {
            set tap [lindex $entry 0]
            break
        }
    }
    set pins [read_text [file join $dir tile.pins.def]]
    regexp {DIEAREA \( (-?\d+) (-?\d+) \)} $pins -> x0 y0
    set result [list [expr {$tap ne ""}]]
    foreach variant {right wrong} cell [list $clock_cell $buffer] {
        set copy [file join $::work staged_clock tap_$variant]
        file copy $dir $copy
        regexp {COMPONENTS (\d+) ;} $pins -> count
        set layout [regsub {COMPONENTS \d+ ;} $pins \
            "COMPONENTS [expr {$count + 1}] ;\n- $tap $cell + PLACED ( $x0 $y0 ) N ;"]
        write_text [file join $copy tile.def] $layout
        lassign [run audit [file join $::work staged_clock tiny.cfg] -masters $copy] code output
        lappend result $code [regexp -line "tile/$tap\\M" $output]
    }
    set result
} -result {1 0 0 1 1}

test clock-buffer-22 {the replay of the tiny plan builds the same clock_buffer stages and netlists} -body {
    set dir [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    set out [file join $::work staged_clock replay]
    lassign [run replay [file join $::work staged_clock tiny.cfg] -changes $dir -out $out] code output
    set clocks [llength [regexp -all -inline -line "^- kft_clk_\\S+ $clock_cell \\+ FIXED" [read_text [file join $out tile.pins.def]]]]
    list $code [expr {[built_outputs $out] eq [built_outputs $dir]}] [expr {$clocks > 0}]
} -result {0 1 1}

# The hop's buffer at the head of each stage's chain
proc stage_heads {text} {
    set after [dict create]
    foreach stage [stagecheck::stage_lines $text] {
        dict set after [dict get $stage name] [kftcheck::dget $stage -after {}]
    }
    dict map {name previous} $after {
        while {[dict exists $after $previous]} {
            set previous [dict get $after $previous]
        }
        set previous
    }
}

# The earlier plan has buffer cells on the clock passes, and the new one
# takes clock_buffer from its configuration. A stage keeps its earlier
# place unless its pass is listed as placed again.
test clock-buffer-23 {-previous on the tiny chip keeps the stage places and builds the clock passes of the current clock_buffer} -body {
    set before [tiny_plan staged $staged]
    set dir [tiny_plan previous [concat $staged [list clock_buffer $clock_cell]] -previous [file join $before plan.json]]
    lassign [tiny_faults $dir $clock_cell $buffer] clocks datas faults
    set restaged [kftcheck::dget [dict get [tiny_json $dir] notes] restaged {}]
    set kept 0
    set moved {}
    foreach master $masters {
        set earlier [dict create]
        foreach entry [stage_places [read_text [file join $before $master.changes.tcl]]] {
            dict set earlier [lindex $entry 0] [lrange $entry 2 3]
        }
        set text [read_text [file join $dir $master.changes.tcl]]
        set heads [stage_heads $text]
        foreach entry [stage_places $text] {
            set name [lindex $entry 0]
            if {[kftcheck::dget $earlier $name {}] eq [lrange $entry 2 3]} {
                incr kept
            } elseif {[list master $master buffer [dict get $heads $name]] ni $restaged} {
                lappend moved $master/$name
            }
        }
    }
    lassign [run audit [file join $::work previous tiny.cfg] -masters $dir] code output
    list [expr {$clocks >= 10}] $faults [expr {$kept > 0}] $moved [tiny_stage_faults $dir] $code
} -result {1 {} 1 {} {} 0}

test clock-buffer-24 {a clock_buffer that no LEF defines stops the plan, names the cell and writes nothing} -body {
    set config [tiny_copy bad_cell {clock_buffer NOSUCH_BUF_CELL} 0]
    set out [file join $::work bad_cell out]
    lassign [run plan $config -out $out] code output
    list $code [kftcheck::names_token $output NOSUCH_BUF_CELL] [file exists $out]
} -result {2 1 0}

# replay under other settings

# The cell that a change list gives the kft_clk hop buffer named in OUTPUT,
# from the change lists in PLAN, or nothing
proc named_hop {output plan} {
    if {![regexp {\m(kft_clk_\w+)} $output -> name]} {
        return ""
    }
    foreach master $::masters {
        set text [read_text [file join $plan $master.changes.tcl]]
        if {[regexp -line "^kft_(?:tap|buffer) $name -cell (\\S+) " $text -> cell]} {
            return $cell
        }
    }
    return ""
}

# Every file of a folder with its text, hidden ones included
proc folder_files {dir} {
    set result {}
    foreach path [lsort [concat [glob -nocomplain -directory $dir *] \
            [glob -nocomplain -types hidden -directory $dir *]]] {
        set name [file tail $path]
        if {$name in {. ..}} continue
        lappend result $name [expr {[file isfile $path] ? [read_text $path] : "folder"}]
    }
    return $result
}

# Replays PLAN under CONFIG into a new folder and over a copy of PLAN, both
# in work/NAME. Gives the exit code, the change list's cell of the hop that
# the message names, whether the message names GIVEN too, whether the
# second run printed the same, whether the new folder exists, what
# work/NAME holds and whether the copy is unchanged.
proc refused_replay {name config plan given} {
    set dir [file join $::work $name]
    file mkdir $dir
    set old [file join $dir old]
    file copy $plan $old
    set before [folder_files $old]
    lassign [run replay $config -changes $plan -out [file join $dir new]] code output
    lassign [run replay $config -changes $plan -out $old] again repeated
    list $code [named_hop $output $plan] [kftcheck::names_token $output $given] \
        [expr {$again == $code && $repeated eq $output}] [file exists [file join $dir new]] \
        [dict keys [folder_files $dir]] [expr {[folder_files $old] eq $before}]
}

test clock-buffer-25 {a plan with clock_buffer replayed without it stops on a clock hop buffer and writes nothing} -body {
    tiny_plan staged $staged
    set plan [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    refused_replay unset_clock [file join $::work staged tiny.cfg] $plan $buffer
} -result [list 2 $clock_cell 1 1 0 old 1]

test clock-buffer-26 {a plan without clock_buffer replayed with it stops on a clock hop buffer and writes nothing} -body {
    set plan [tiny_plan staged $staged]
    tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]
    refused_replay set_clock [file join $::work staged_clock tiny.cfg] $plan $clock_cell
} -result [list 2 $buffer 1 1 0 old 1]

# The flow hook on a loaded tile in OpenROAD. Both mismatches are refused
# with the block as loaded, and the matching configuration then applies.
test clock-buffer-27 {kft::apply_changes refuses a configuration whose clock cell differs from the change list and leaves the block alone} -body {
    kftcheck::need apply_changes
    set plain [tiny_plan staged $staged]
    set clocked [tiny_plan staged_clock [concat $staged [list clock_buffer $clock_cell]]]
    set plain_config [file join $::work staged tiny.cfg]
    set clocked_config [file join $::work staged_clock tiny.cfg]
    set dir [file join $::work apply]
    file mkdir $dir

    set script [join [list \
        [list lappend auto_path [file join $::root src kft]] \
        [list set design [file join $::work staged_clock]] \
        [list set dir $dir] \
        [list set attempts [list [list $clocked $plain_config] [list $plain $clocked_config]]] \
        [list set good [list $clocked $clocked_config]]] \n]
    append script {
package require kft
foreach lef [dict get [kft::read_config [lindex $good 1]] lef] {
    read_lef $lef
}
read_verilog $design/tile.v
link_design tile
read_def -floorplan_initialize $design/tile.def
write_def $dir/loaded.def

set k 0
foreach attempt $attempts {
    lassign $attempt changes config
    set code [catch {kft::apply_changes $changes -config $config -master tile} message options]
    write_def $dir/refused[incr k].def
    puts [list REFUSED $code [expr {$code ? [dict get $options -errorcode] : "NONE"}] $message]
}

lassign $good changes config
set code [catch {kft::apply_changes $changes -config $config -master tile} added]
write_def $dir/applied.def
set cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match kft_clk_* [$inst getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
puts [list APPLIED $code [expr {$code ? 0 : [llength [dict get $added instances]]}] $cells]
}
    write_text [file join $dir apply.tcl] $script

    catch {exec [kft::io::openroad] -no_init -no_splash -exit [file join $dir apply.tcl] 2>@1} output
    set refused [regexp -all -inline -line {^REFUSED .*$} $output]
    set applied [regexp -all -inline -line {^APPLIED .*$} $output]
    if {[llength $refused] != 2 || [llength $applied] != 1} {
        error "OpenROAD did not finish the script: $output"
    }
    set loaded [read_text [file join $dir loaded.def]]
    set result {}
    foreach line $refused plan [list $clocked $plain] given [list $buffer $clock_cell] k {1 2} {
        lassign [lrange $line 1 end] code errorcode message
        lappend result $code $errorcode [named_hop $message $plan] [kftcheck::names_token $message $given] \
            [expr {[read_text [file join $dir refused$k.def]] eq $loaded}]
    }
    lassign [lrange [lindex $applied 0] 1 end] code count cells
    lappend result $code [expr {$count > 0}] $cells [expr {[read_text [file join $dir applied.def]] ne $loaded}]
} -result [list 1 {KFT INPUT config} $clock_cell 1 1 1 {KFT INPUT config} $buffer 1 1 0 1 $clock_cell 1]

cleanupTests
file delete -force $work
