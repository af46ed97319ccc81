# A feed slot whose bits have gaps, through top.v and the master netlists

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# Two lanes west of a column. Bits 0, 1 and 5 of u_l0's x_i come from the
# column on bus b and cross u_l1, while bits 2 to 4 come from u_l1's own
# y_o, which also reaches the column through a tap. The feed slot x_i_ft0
# thus carries bits 0, 1 and 5 only. Bus c to u_l0's z_i and bus f0 from
# u_l0's y_o cross u_l1 whole, so their feed slots have no gap.
proc sparse_row {} {
    set m [kftcheck::new_model]
    kftcheck::add_master m lane [kftcheck::new_master 17280 34560]
    kftcheck::add_master m col [kftcheck::new_master 17280 34560]
    kftcheck::place m u_l0 lane 0 0 N
    kftcheck::place m u_l1 lane 17280 0 N
    kftcheck::place m u_col col 34560 0 N
    kftcheck::fit_die m

    # ports
    kftcheck::add_ports m lane input [kftcheck::bits x_i 6]
    kftcheck::add_ports m lane output [kftcheck::bits y_o 3]
    kftcheck::add_ports m lane input [kftcheck::bits z_i 2]
    kftcheck::add_ports m col output [kftcheck::bits a_o 6]
    kftcheck::add_ports m col output [kftcheck::bits b_o 3]
    kftcheck::add_ports m col output [kftcheck::bits c_o 2]
    kftcheck::add_ports m col output [kftcheck::bits e_o 2]
    kftcheck::add_ports m col input [kftcheck::bits f_i 6]

    # buses
    kftcheck::add_bus_net m a 6 {u_col a_o 0} {{u_l1 x_i 0}}
    foreach bit {0 1 2} port {0 1 5} {
        dict set m nets "b\[$bit\]" [dict create bus b bit $bit driver [list u_col "b_o\[$bit\]"] \
            sinks [list [list u_l0 "x_i\[$port\]"]]]
    }
    kftcheck::add_bus_net m w 3 {u_l1 y_o 0} {{u_l0 x_i 2} {u_col f_i 3}}
    kftcheck::add_bus_net m c 2 {u_col c_o 0} {{u_l0 z_i 0}}
    kftcheck::add_bus_net m e 2 {u_col e_o 0} {{u_l1 z_i 0}}
    kftcheck::add_bus_net m f0 3 {u_l0 y_o 0} {{u_col f_i 0}}
    return $m
}
set row [sparse_row]

proc row_plan {} {
    kftcheck::cached row {kftcheck::plan $::row}
}

proc top_text {} {
    kftcheck::need top_netlist
    kftcheck::cached top {kft::top_netlist $::row [row_plan]}
}

# work folder

set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] kft_sparse_[pid]]
file delete -force $work
file mkdir $work

proc write_file {name text} {
    set path [file join $::work $name]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    return $path
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# plan facts

# Port bits of MASTER as the plan gives them, grouped by base: base to
# {direction {bit...}} with the bits in increasing order.
proc port_groups {master} {
    set groups [dict create]
    dict for {port direction} [kftcheck::port_directions $::row [row_plan] $master] {
        if {![regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
            lassign [list $port ""] base bit
        }
        dict set groups $base direction $direction
        dict set groups $base bits [concat [kftcheck::dget [kftcheck::dget $groups $base {}] bits {}] [list $bit]]
    }
    dict for {base group} $groups {
        if {[dict get $group bits] ne [list {}]} {
            dict set groups $base bits [lsort -integer [dict get $group bits]]
        }
    }
    return $groups
}

proc has_gap {bits} {
    expr {[lindex $bits 0] ne "" && [lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]}
}

# The wire on every instance pin that a planned net passes: instance to
# port bit to wire. A net is named BUS__INST, with the net's bit, where it
# enters INST.
proc hop_wires {plan} {
    set result [dict create]
    dict for {name net} [dict get $plan nets] {
        if {[dict get $net status] ne "planned"} continue
        set bus [dict get $net bus]
        set bit [dict get $net bit]
        foreach hop [dict get $net hops] {
            set inst [dict get $hop inst]
            if {$inst eq ""} continue
            set from [dict get $hop from]
            if {$from ne "" && $from ne "die"} {
                dict set result $inst [dict get $hop in] "${bus}__$inst\[$bit\]"
            }
            foreach out [dict get $hop out] target [dict get $hop to] {
                if {![string match die:* $target]} {
                    dict set result $inst $out "${bus}__$target\[$bit\]"
                }
            }
        }
    }
    return $result
}

# Ports of the feed slots whose bits have gaps, and of those without:
# {MASTER SLOT PORT {bit...}}...
proc slot_ports {plan wanted} {
    set result {}
    dict for {master slots} [dict get $plan slots] {
        dict for {slot info} $slots {
            if {[dict get $info kind] ne "feed" || [has_gap [dict get $info bits]] != ($wanted eq "gaps")} {
                continue
            }
            foreach port [list [dict get $info entry port] {*}[lmap exit [dict get $info exits] {dict get $exit port}]] {
                lappend result [list $master $slot $port [dict get $info bits]]
            }
        }
    }
    return $result
}

# Named connections of every instance in a top netlist as the writer lays
# them out, one a line: instance to {PORT ESCAPED {BIT...}}..., with the
# bits most significant first.
proc connections {text} {
    set result [dict create]
    set inst ""
    foreach line [split $text \n] {
        if {[regexp {^  (\w+) (\w+) \($} $line -> master name]} {
            set inst $name
            dict set result $inst {}
            continue
        }
        if {$inst eq ""} continue
        if {[regexp {^  \);$} $line]} {
            set inst ""
            continue
        }
        if {![regexp {^    \.(\\\S+ ?|\w+)\((.*)\),?$} $line -> port expression]} {
            error "unread connection line: $line"
        }
        set escaped [expr {[string index $port 0] eq "\\"}]
        set port [string trim [string trimleft $port \\]]
        set bits [lmap part [split [string trim $expression "{}"] ,] {string trim $part}]
        dict lappend result $inst [list $port $escaped $bits]
    }
    return $result
}

# The top netlist as it was written before gap slots were connected bit by
# bit: the escaped bits of one base joined again into one vector connection.
proc joined_top {text} {
    set lines {}
    set block {}
    set inst ""
    foreach line [split $text \n] {
        if {[regexp {^  \w+ \w+ \($} $line]} {
            lappend lines $line
            set inst $line
            set entries {}
            set groups [dict create]
            continue
        }
        if {$inst ne "" && [regexp {^  \);$} $line]} {
            set joined [lmap entry $entries {
                expr {[dict exists $groups $entry] ? ".$entry\({[join [dict get $groups $entry] {, }]}\)" : $entry}
            }]
            lappend lines "    [join $joined ",\n    "]" $line
            set inst ""
            continue
        }
        if {$inst eq ""} {
            lappend lines $line
            continue
        }
        set entry [string trimright [string trim $line] ,]
        if {[regexp {^\.\\(\w+)\[\d+\] \((.*)\)$} $entry -> base wire]} {
            if {![dict exists $groups $base]} {
                lappend entries $base
            }
            dict lappend groups $base $wire
        } else {
            lappend entries $entry
        }
    }
    return [join $lines \n]
}

# master netlists

# Input netlist of MASTER, every port a vector as the model has it
proc input_netlist {master} {
    set groups [dict create]
    dict for {port info} [dict get $::row masters $master ports] {
        regexp {^(.*)\[(\d+)\]$} $port -> base bit
        dict set groups $base direction [dict get $info direction]
        dict set groups $base bits [concat [kftcheck::dget [kftcheck::dget $groups $base {}] bits {}] $bit]
    }
    set lines [list "module $master ([join [dict keys $groups] {, }]);"]
    dict for {base group} $groups {
        set bits [lsort -integer [dict get $group bits]]
        lappend lines "  [dict get $group direction] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    }
    lappend lines endmodule
    return "[join $lines \n]\n"
}

# MASTER.v of every master, written by the OpenROAD sessions that the
# planner's own outputs use. Returns the folder.
proc master_netlists {} {
    kftcheck::cached masters {
        kftcheck::need write_master_netlist
        if {![info exists ::env(FLOW_HOME)]} {
            error "FLOW_HOME is not set, so the ASAP7 LEF files cannot be found"
        }
        set lef [file join $::env(FLOW_HOME) platforms asap7 lef]
        set config [dict create \
            lef [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef] masters {}]
        set dir [file join $::work masters]
        file mkdir $dir
        foreach master {lane col} {
            dict set config masters $master verilog [write_file $master.in.v [input_netlist $master]]
            write_file masters/$master.changes.tcl [kft::change_list $::row [row_plan] $master]
        }
        kft::write_master_netlist [dict replace $::row config $config] $dir
        set dir
    }
}

# Port declarations of a module body: name to {direction escaped range}
proc declarations {text} {
    set result [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;$} $line -> direction range name]} {
            set escaped [expr {[string index $name 0] eq "\\"}]
            dict set result [string trimleft $name \\] [list $direction $escaped [string trim $range]]
        }
    }
    return $result
}

# Blackbox modules for Yosys: every master with the ports the plan gives,
# a group with gaps as escaped scalars, and the tie cell of the top
proc stubs {} {
    set lines {}
    foreach master {col lane} {
        set names {}
        set declared {}
        dict for {base group} [port_groups $master] {
            set direction [dict get $group direction]
            set bits [dict get $group bits]
            if {[has_gap $bits]} {
                foreach bit $bits {
                    lappend names "\\$base\[$bit\] "
                    lappend declared "  $direction \\$base\[$bit\] ;"
                }
            } elseif {$bits eq [list {}]} {
                lappend names $base
                lappend declared "  $direction $base;"
            } else {
                lappend names $base
                lappend declared "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
            }
        }
        lappend lines "module $master ([join $names {, }]);" {*}$declared endmodule
    }
    return "[join $lines \n]\n[tie_stub]"
}

proc tie_stub {} {
    lassign [dict get $::row settings tie_low] cell pin
    return "module $cell ($pin);\n  output $pin;\nendmodule\n"
}

proc yosys {top libraries} {
    if {[auto_execok yosys] eq ""} {
        error "yosys is not installed"
    }
    set script "read_verilog $top; read_verilog -lib [join $libraries { }]; hierarchy -check -top chip"
    set code [catch {exec yosys -q -p $script 2>@1} output]
    list $code [string trim $output]
}

# plan

test sparse-1 {plan.json gives the load feed slot bits 0, 1 and 5 and the others no gap} -body {
    kftcheck::need plan_to_json
    set parsed [json::json2dict [kft::plan_to_json [row_plan]]]
    set result {}
    foreach slot {x_i_ft0 z_i_ft0 y_o_ft0 y_o_thru} {
        set info [dict get $parsed slots lane $slot]
        lappend result $slot [dict get $info kind] [dict get $info bits] [dict get $info width]
    }
    list $result [kftcheck::check_slot_bits $::row [row_plan]]
} -result {{x_i_ft0 feed {0 1 5} 3 z_i_ft0 feed {0 1} 2 y_o_ft0 feed {0 1 2} 3 y_o_thru tap {0 1 2} 3} {}}

test sparse-2 {the plan meets on every net} -body {
    set plan [row_plan]
    concat [kftcheck::check_hops $::row $plan] [kftcheck::check_exclusive $::row $plan] \
        [kftcheck::check_classes $::row $plan] [kftcheck::check_legal $::row $plan] \
        [kftcheck::check_ties $::row $plan]
} -result {}

# top.v

test sparse-3 {top.v connects each bit of a gap slot by its escaped name to the wire of its hop} -body {
    set wires [hop_wires [row_plan]]
    set found [connections [top_text]]
    set checked 0
    set faults {}
    foreach entry [slot_ports [row_plan] gaps] {
        lassign $entry master slot port bits
        foreach inst [lsort [dict keys [dict get $::row instances]]] {
            if {[dict get $::row instances $inst master] ne $master} continue
            set listed [dict get $found $inst]
            if {[lsearch -exact -index 0 $listed $port] >= 0} {
                lappend faults "$inst connects $port as one vector"
            }
            foreach bit $bits {
                set matches [lsearch -all -inline -exact -index 0 $listed "$port\[$bit\]"]
                if {[llength $matches] != 1 || [lindex $matches 0 1] != 1} {
                    lappend faults "$inst $port\[$bit\] is not connected once by its escaped name"
                    continue
                }
                if {[dict exists $wires $inst "$port\[$bit\]"]} {
                    incr checked
                    set want [dict get $wires $inst "$port\[$bit\]"]
                    if {[lindex $matches 0 2] ne [list $want]} {
                        lappend faults "$inst $port\[$bit\] joins '[lindex $matches 0 2]', its hop '$want'"
                    }
                }
            }
        }
    }
    list $checked $faults
} -result {6 {}}

test sparse-4 {top.v connects a slot without gaps as one vector, its bits in order} -body {
    set wires [hop_wires [row_plan]]
    set found [connections [top_text]]
    set checked 0
    set faults {}
    foreach entry [slot_ports [row_plan] whole] {
        lassign $entry master slot port bits
        foreach inst [lsort [dict keys [dict get $::row instances]]] {
            if {[dict get $::row instances $inst master] ne $master} continue
            set matches [lsearch -all -inline -exact -index 0 [dict get $found $inst] $port]
            if {[llength $matches] != 1 || [lindex $matches 0 1] != 0} {
                lappend faults "$inst $port is not connected once as a vector"
                continue
            }
            if {[lsearch -glob -index 0 [dict get $found $inst] "$port\\\[*"] >= 0} {
                lappend faults "$inst $port is also connected bit by bit"
            }
            set parts [lindex $matches 0 2]
            if {[llength $parts] != [llength $bits]} {
                lappend faults "$inst $port has [llength $parts] parts for bits $bits"
                continue
            }
            foreach bit [lsort -integer -decreasing $bits] part $parts {
                if {[dict exists $wires $inst "$port\[$bit\]"]} {
                    incr checked
                    if {$part ne [dict get $wires $inst "$port\[$bit\]"]} {
                        lappend faults "$inst $port\[$bit\] joins $part"
                    }
                }
            }
        }
    }
    list $checked $faults
} -result {10 {}}

test sparse-5 {the audit's comparison finds top.v connected as the input netlist} -body {
    kftcheck::compare_tops $::row [row_plan] [top_text]
} -result {}

# master netlists

test sparse-6 {lane.v declares the ports of a gap group as escaped scalars and the others as vectors} -body {
    set text [read_text [file join [master_netlists] lane.v]]
    set declared [declarations $text]
    regexp {module lane \(([^;]*)\);} $text -> header
    set header [lmap name [split $header ,] {string trim $name}]
    set escaped 0
    set faults {}
    dict for {base group} [port_groups lane] {
        set bits [dict get $group bits]
        set direction [dict get $group direction]
        if {[has_gap $bits]} {
            if {[dict exists $declared $base]} {
                lappend faults "$base is declared as a vector"
            }
            foreach bit $bits {
                set name "$base\[$bit\]"
                if {[kftcheck::dget $declared $name {}] ne [list $direction 1 {}]} {
                    lappend faults "$name is declared '[kftcheck::dget $declared $name {}]'"
                }
                if {"\\$name" ni $header} {
                    lappend faults "$name is not in the header as an escaped name"
                }
                incr escaped
            }
        } else {
            set range "\[[lindex $bits end]:[lindex $bits 0]\]"
            if {[kftcheck::dget $declared $base {}] ne [list $direction 0 $range]} {
                lappend faults "$base is declared '[kftcheck::dget $declared $base {}]'"
            }
        }
    }
    list $escaped $faults
} -result {9 {}}

test sparse-7 {every port group is connected in top.v in the form its MASTER.v declares} -body {
    set found [connections [top_text]]
    set checked 0
    set faults {}
    foreach inst [lsort [dict keys [dict get $::row instances]]] {
        set master [dict get $::row instances $inst master]
        set declared [declarations [read_text [file join [master_netlists] $master.v]]]
        set listed [dict get $found $inst]
        dict for {name info} $declared {
            incr checked
            set matches [lsearch -all -inline -exact -index 0 $listed $name]
            if {[llength $matches] != 1 || [lindex $matches 0 1] != [lindex $info 1]} {
                lappend faults "$inst $name: declared escaped [lindex $info 1], connected '$matches'"
            }
        }
        foreach entry $listed {
            if {![dict exists $declared [lindex $entry 0]]} {
                lappend faults "$inst connects [lindex $entry 0], which $master.v does not declare"
            }
        }
    }
    list $checked $faults
} -result {41 {}}

# readers

test sparse-8 {the tool's reader joins every slot pin of top.v to the wire of its hop} -body {
    kftcheck::need top_netlist
    set masters [dict create]
    foreach master {lane col} {
        set file [file join [master_netlists] $master.v]
        dict set masters $master ports [kft::io::declared_ports [kft::io::read_netlist $file 0] $master $file 1]
    }
    set top [write_file top.v [top_text]]
    set terminals [dict get [kft::io::top_connections $top chip {} $masters [dict get $::row instances] 1] terminals]
    set net_at [dict create]
    dict for {net list} $terminals {
        foreach terminal $list {
            lassign $terminal role inst port
            dict set net_at "$inst|$port" $net
        }
    }
    set gap_bits 0
    set faults {}
    dict for {inst pins} [hop_wires [row_plan]] {
        dict for {port wire} $pins {
            if {[kftcheck::dget $net_at "$inst|$port" {}] ne $wire} {
                lappend faults "$inst $port is on '[kftcheck::dget $net_at "$inst|$port" {}]', its hop '$wire'"
            } elseif {[regexp {^x_i_ft0_(in|out)\[} $port]} {
                incr gap_bits
            }
        }
    }
    list $gap_bits $faults
} -result {6 {}}

test sparse-9 {the flow's reader maps each escaped port bit to its wire} -body {
    set reader [interp create]
    try {
        $reader eval [list source [file join $kftcheck::root flow scripts netlist.tcl]]
        set master_ports [dict create]
        foreach master {lane col} {
            set text [read_text [file join [master_netlists] $master.v]]
            dict set master_ports $master [lindex [$reader eval [list module_ports $text $master]] 0]
        }
        set scalar [lmap bit {0 1 5} {dict get $master_ports lane "x_i_ft0_in\[$bit\]"}]
        lassign [$reader eval [list module_ports [top_text] chip]] ports body
        set wires [$reader eval [list module_wires $ports $body]]
        set instances [$reader eval [list top_instances $body $wires $master_ports {lane col} 0]]
        set gap_bits 0
        set faults {}
        dict for {inst pins} [hop_wires [row_plan]] {
            dict for {port wire} $pins {
                set pin [kftcheck::dget [dict get $instances $inst pins] $port {}]
                if {[lindex $pin 1] ne $wire} {
                    lappend faults "$inst $port is on '[lindex $pin 1]', its hop '$wire'"
                } elseif {[regexp {^x_i_ft0_(in|out)\[} $port]} {
                    incr gap_bits
                }
            }
        }
        set refused [catch {$reader eval [list top_instances [joined_top $body] $wires $master_ports {lane col} 0]}]
        list $scalar $gap_bits $faults $refused
    } finally {
        interp delete $reader
    }
} -result {{{input {} {}} {input {} {}} {input {} {}}} 6 {} 1}

# Yosys

test sparse-10 {Yosys elaborates top.v on stubs of the plan's ports} -body {
    set top [write_file top.v [top_text]]
    set stubs [write_file stubs.v [stubs]]
    yosys $top [list $stubs]
} -result {0 {}}

test sparse-11 {Yosys refuses a top.v that joins the gap slot into one vector} -body {
    set old [joined_top [top_text]]
    set top [write_file joined.v $old]
    set stubs [write_file stubs.v [stubs]]
    lassign [yosys $top [list $stubs]] code output
    list [regexp {\.x_i_ft0_in\(\{} $old] $code \
        [regexp {does not have a port named 'x_i_ft0_(in|in_tie|out)'} $output]
} -result {1 1 1}

test sparse-12 {Yosys elaborates top.v on the written master netlists and refuses the joined copy} -body {
    set dir [master_netlists]
    set stubs [write_file ties.v [tie_stub]]
    set libraries [list [file join $dir lane.v] [file join $dir col.v] $stubs]
    set good [yosys [write_file top.v [top_text]] $libraries]
    lassign [yosys [write_file joined.v [joined_top [top_text]]] $libraries] code output
    list $good $code [regexp {does not have a port named 'x_i_ft0_(in|in_tie|out)'} $output]
} -result {{0 {}} 1 1}

file delete -force $work
cleanupTests
