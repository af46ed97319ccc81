# Named connections of the top netlist against the ports of their masters

package require tcltest 2.5
package require json
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
set here [file dirname [file normalize [info script]]]
source [file join $here checks.test]

set root [file dirname [file dirname $here]]
set tool [file join $root bin kahoolawe-ft]
set tiny [file join $root tests cases tiny]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] kft_port_names_[pid]]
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

proc run {args} {
    set status [catch {exec $::tool {*}$args 2>@1} output options]
    set code 0
    if {$status} {
        lassign [dict get $options -errorcode] kind - value
        set code [expr {$kind eq "CHILDSTATUS" ? $value : -1}]
    }
    list $code $output
}

# A port as written in a message or a terminal, without its escape
proc plain {name} {
    string trim [string map {\\ ""} $name]
}

# Whether MESSAGE names each of TOKENS
proc naming {message tokens} {
    lmap token $tokens {kftcheck::names_token $message $token}
}

# a small chip through the readers

# The lane declares one slot group as escaped scalars with a gap (bits 0
# and 3), beside a plain scalar and a vector.
set masters_text {module lane (\x_i_ft0_in[0] , \x_i_ft0_in[3] , s_i, v_i, y_o);
  input \x_i_ft0_in[0] ;
  input \x_i_ft0_in[3] ;
  input s_i;
  input [1:0] v_i;
  output y_o;
endmodule

module col (a_o, b_o, c_o, d_o, y_i);
  output a_o;
  output b_o;
  output c_o;
  output [1:0] d_o;
  input y_i;
endmodule
}

set top_template {module chip (y);
  output y;
  wire a, b, c;
  wire [1:0] d;
  lane u_lane (LANE);
  col u_col (COL);
endmodule
}

set lane_good {.\x_i_ft0_in[0] (a), .\x_i_ft0_in[3] (b), .s_i(c), .v_i(d), .y_o(y)}
set col_good {.a_o(a), .b_o(b), .c_o(c), .d_o(d), .y_i(y)}

# Terminals of the chip whose instances connect LANE and COL, read as the
# planner reads a configuration
proc read_chip {lane col} {
    kftcheck::need io::top_connections
    set file [write_text [file join $::work masters.v] $::masters_text]
    set modules [kft::io::read_netlist $file 0]
    set masters [dict create]
    foreach master {lane col} {
        dict set masters $master ports [kft::io::declared_ports $modules $master $file 1]
    }
    set top [write_text [file join $::work chip.v] \
        [string map [list LANE $lane COL $col] $::top_template]]
    set instances [dict create u_lane [dict create master lane] u_col [dict create master col]]
    kft::io::top_connections $top chip {} $masters $instances 0
}

# The error of reading the chip, whether its message names INST, PORT and
# MASTER, and the message
proc refusal {lane col inst port master} {
    lassign [kftcheck::errorcode_of {read_chip $lane $col}] code message
    list [lrange $code 0 2] {*}[naming $message [list $inst $port $master]] $message
}

# Lane pins of every net: net to {{ROLE PORT}...}
proc lane_pins {terminals} {
    set result [dict create]
    foreach net [lsort -dictionary [dict keys $terminals]] {
        foreach terminal [dict get $terminals $net] {
            lassign $terminal role inst port
            if {$inst eq "u_lane"} {
                dict lappend result $net [list $role [plain $port]]
            }
        }
    }
    return $result
}

test port-names-1 {a vector on a slot group that the master declares only as escaped scalars is refused} -body {
    refusal {.x_i_ft0_in({a, b}), .s_i(c), .v_i(d), .y_o(y)} $::col_good u_lane x_i_ft0_in lane
} -match glob -result {{KFT INPUT port} 1 1 1 *}

test port-names-2 {escaped scalars connected one by one are read, each on its own net} -body {
    lane_pins [dict get [read_chip {.\x_i_ft0_in[3] (b), .y_o(y), .\x_i_ft0_in[0] (a), .s_i(c), .v_i(d)} \
        $::col_good] terminals]
} -result {a {{output {x_i_ft0_in[0]}}} b {{output {x_i_ft0_in[3]}}} c {{output s_i}} {d[0]} {{output {v_i[0]}}} {d[1]} {{output {v_i[1]}}} y {{input y_o}}}

test port-names-3 {a port that the master lacks is refused} -body {
    refusal "$::lane_good, .q_i(c)" $::col_good u_lane q_i lane
} -match glob -result {{KFT INPUT port} 1 1 1 *}

test port-names-4 {a vector wider than the declared port is refused} -body {
    refusal {.\x_i_ft0_in[0] (a), .\x_i_ft0_in[3] (b), .s_i(c), .v_i({c, d}), .y_o(y)} $::col_good u_lane v_i lane
} -match glob -result {{KFT INPUT *} 1 1 1 *}

test port-names-5 {a vector on a scalar port is refused} -body {
    refusal {.\x_i_ft0_in[0] (a), .\x_i_ft0_in[3] (b), .s_i(d), .v_i(d), .y_o(y)} $::col_good u_lane s_i lane
} -match glob -result {{KFT INPUT *} 1 1 1 *}

test port-names-6 {a vector on an escaped scalar port is refused} -body {
    refusal {.\x_i_ft0_in[0] ({a, b}), .\x_i_ft0_in[3] (b), .s_i(c), .v_i(d), .y_o(y)} $::col_good \
        u_lane {x_i_ft0_in[0]} lane
} -match glob -result {{KFT INPUT *} 1 1 1 *}

test port-names-7 {escaped names spelled like the bits of a vector port are refused} -body {
    refusal $::lane_good {.a_o(a), .b_o(b), .c_o(c), .\d_o[0] (d[0]), .\d_o[1] (d[1]), .y_i(y)} \
        u_col {d_o[0]} col
} -match glob -result {{KFT INPUT port} 1 1 1 *}

# the tiny chip through the command line

# Copy of the tiny chip in work/NAME. With ESCAPED, ctl declares done_i as
# four escaped scalars, and TOP is the u_ctl connection of done_i.
proc tiny_copy {name escaped top} {
    set dir [file join $::work $name]
    file mkdir $dir
    foreach path [glob -directory $::tiny *.v *.def *.sdc tiny.cfg] {
        file copy $path $dir
    }
    if {$escaped} {
        set names [lmap bit {0 1 2 3} {format {\done_i[%d] } $bit}]
        set map [list { done_i);} " [join $names {, }]);" \
            "  input \[3:0\] done_i;\n" [join [lmap name $names {format "  input %s;\n" $name}] ""]]
        foreach bit {0 1 2 3} name $names {
            lappend map ".D(done_i\[$bit\])" ".D($name)"
        }
        set text [read_text $dir/ctl.v]
        set changed [string map $map $text]
        if {[regexp -all {\\done_i\[\d\] } $changed] != 12 || [regexp {(^|[^\\])done_i\[|\] done_i;} $changed]} {
            error "ctl.v of $name was not rewritten with escaped done_i ports"
        }
        write_text $dir/ctl.v $changed
    }
    set vector {.done_i({done_t3, done_t2, done_t1, done_t0})}
    set text [read_text $dir/top.v]
    if {[string first $vector $text] < 0} {
        error "top.v of the tiny chip has no $vector"
    }
    write_text $dir/top.v [string map [list $vector $top] $text]
    return $dir/tiny.cfg
}

set done_vector {.done_i({done_t3, done_t2, done_t1, done_t0})}
set done_scalars {.\done_i[0] (done_t0), .\done_i[1] (done_t1), .\done_i[2] (done_t2), .\done_i[3] (done_t3)}

# The plan folder of a tiny copy, planned once
proc tiny_plan {name escaped top} {
    kftcheck::cached tiny_$name {
        set config [tiny_copy $name $escaped $top]
        set out [file join $::work $name plan]
        lassign [run plan $config -out $out] code output
        if {$code != 0} {
            error "plan of $name exits $code: $output"
        }
        set out
    }
}

# Exit status of a refused command, whether its error line names INST,
# PORT and MASTER, and its output
proc refused {code output inst port master} {
    set line ""
    regexp -line {^kahoolawe-ft: error: .*$} $output line
    list $code {*}[naming $line [list $inst $port $master]] $output
}

# A copy of the plan folder of the plain tiny chip, its top.v changed by MAP
proc altered_plan {name map} {
    set dir [tiny_plan plain 0 $::done_vector]
    set copy [file join $::work $name]
    file copy $dir $copy
    set text [read_text $copy/top.v]
    set changed [string map $map $text]
    if {$changed eq $text} {
        error "top.v of $name is unchanged"
    }
    write_text $copy/top.v $changed
    return $copy
}

# Yosys on a plan's top.v and its master netlists, ties as blackboxes
proc yosys_plan {dir} {
    if {[auto_execok yosys] eq ""} {
        error "yosys is not installed"
    }
    set ties [write_text [file join $dir ties.v] \
        "module TIELOx1_ASAP7_75t_R (L);\n  output L;\nendmodule\nmodule TIEHIx1_ASAP7_75t_R (H);\n  output H;\nendmodule\n"]
    set libraries [lmap master {ctl hub tile} {file join $dir $master.v}]
    set script "read_verilog [file join $dir top.v]; read_verilog -lib [join $libraries { }] $ties; hierarchy -check -top tiny"
    set code [catch {exec yosys -q -p $script 2>@1} output]
    list $code [string trim $output]
}

test port-names-8 {plan stops with exit 2 on a vector over ctl's escaped done_i ports and writes nothing} -body {
    set config [tiny_copy escaped_vector 1 $::done_vector]
    set out [file join $::work escaped_vector plan]
    lassign [run plan $config -out $out] code output
    list {*}[lrange [refused $code $output u_ctl done_i ctl] 0 3] [file exists $out] $output
} -match glob -result {2 1 1 1 0 *}

test port-names-9 {audit stops with exit 2 on the same configuration} -body {
    set config [tiny_copy escaped_vector_audit 1 $::done_vector]
    refused {*}[run audit $config] u_ctl done_i ctl
} -match glob -result {2 1 1 1 *}

test port-names-10 {plan reads ctl's escaped done_i ports connected one by one, each bit on its own net} -body {
    set plan [json::json2dict [read_text [file join [tiny_plan escaped 1 $::done_scalars] plan.json]]]
    lmap net {done_t0 done_t1 done_t2 done_t3} {
        lmap sink [dict get $plan nets $net sinks] {list [lindex $sink 0] [plain [lindex $sink 1]]}
    }
} -result {{{u_ctl {done_i[0]}}} {{u_ctl {done_i[1]}}} {{u_ctl {done_i[2]}}} {{u_ctl {done_i[3]}}}}

test port-names-11 {audit passes the plan of the chip whose ctl has escaped done_i ports} -body {
    set dir [tiny_plan escaped 1 $::done_scalars]
    lassign [run audit [file join $::work escaped tiny.cfg] -masters $dir] code output
    list $code [regexp -line {^kahoolawe-ft: 0 differences from the configuration's netlist over 36 nets$} $output] $output
} -match glob -result {0 1 *}

test port-names-12 {Yosys elaborates the top.v of both plans on their own master netlists} -body {
    list [yosys_plan [tiny_plan plain 0 $::done_vector]] [yosys_plan [tiny_plan escaped 1 $::done_scalars]]
} -result {{0 {}} {0 {}}}

test port-names-13 {audit stops with exit 2 on a vector over ctl's scalar rdy_i in the audited top.v} -body {
    set dir [altered_plan rdy_vector {.rdy_i(rdy__u_ctl) {.rdy_i({rdy__u_ctl, rdy__u_ctl})}}]
    refused {*}[run audit [file join $::work plain tiny.cfg] -masters $dir] u_ctl rdy_i ctl
} -match glob -result {2 1 1 1 *}

test port-names-14 {audit stops with exit 2 on a port that ctl lacks in the audited top.v} -body {
    set dir [altered_plan spare_port {.rdy_i(rdy__u_ctl) {.rdy_i(rdy__u_ctl), .spare_i(rdy__u_ctl)}}]
    refused {*}[run audit [file join $::work plain tiny.cfg] -masters $dir] u_ctl spare_i ctl
} -match glob -result {2 1 1 1 *}

test port-names-15 {audit stops with exit 2 on a vector wider than an added feed port} -body {
    set dir [altered_plan wide_feed {
        {.ld_i_ft0_in({ld_t0__u_t1[1], ld_t0__u_t1[0]})}
        {.ld_i_ft0_in({ld_t0__u_t1[1], ld_t0__u_t1[1], ld_t0__u_t1[0]})}
    }]
    refused {*}[run audit [file join $::work plain tiny.cfg] -masters $dir] u_t1 ld_i_ft0_in tile
} -match glob -result {2 1 1 1 *}

# port declarations of a master

# Ports of MASTER as the planner reads them from TEXT
proc master_ports {text master} {
    kftcheck::need io::declared_ports
    set file [write_text [file join $::work $master.v] $text]
    kft::io::declared_ports [kft::io::read_netlist $file 0] $master $file 1
}

# The error of reading MASTER from TEXT, whether its message names each of
# TOKENS, and the message
proc master_refusal {text master tokens} {
    lassign [kftcheck::errorcode_of {master_ports $text $master}] code message
    list [lrange $code 0 2] {*}[naming $message $tokens] $message
}

# Whether MESSAGE names the vector BASE apart from its escaped bit ESCAPED
proc names_both {message escaped base} {
    list [kftcheck::names_token $message $escaped] \
        [kftcheck::names_token [string map [list $escaped ""] $message] $base]
}

# The error line of a command's output
proc error_line {output} {
    set line ""
    regexp -line {^kahoolawe-ft: error: .*$} $output line
    return $line
}

# Copy of the tiny chip in work/NAME, with MASTER's netlist changed by MAP
proc tiny_master_copy {name master map} {
    set config [tiny_copy $name 0 $::done_vector]
    set path [file join [file dirname $config] $master.v]
    set text [read_text $path]
    set changed [string map $map $text]
    if {$changed eq $text} {
        error "$master.v of $name is unchanged"
    }
    write_text $path $changed
    return $config
}

set hub_ascending {{input [2:0] cmd_i,} {input [0:2] cmd_i,}}
set tile_mixed {
    {(clk, op_i, ld_i, st_o, done_o);} {(clk, op_i, ld_i, st_o, \st_o[2] , done_o);}
    {  output [1:0] st_o;} "  output \[1:0\] st_o;\n  output \\st_o\[2\] ;"
}

test port-names-16 {a port with an ascending range is refused, naming the master, the port and the range} -body {
    master_refusal {module hub (clk, cmd_i, rdy_o);
  input clk;
  input [0:2] cmd_i;
  output rdy_o;
endmodule
} hub {hub cmd_i {[0:2]}}
} -match glob -result {{KFT INPUT port} 1 1 1 *}

test port-names-17 {an escaped port named as a bit outside a vector port of the same base is refused, naming both} -body {
    set result [master_refusal {module tile (clk, st_o, \st_o[2] );
  input clk;
  output [1:0] st_o;
  output \st_o[2] ;
endmodule
} tile tile]
    lassign $result code named message
    list $code $named {*}[names_both $message {st_o[2]} st_o] $message
} -match glob -result {{KFT INPUT port} 1 1 1 *}

test port-names-18 {an escaped port declared ahead of a vector port that holds the same bit is refused, naming both} -body {
    set result [master_refusal {module tile (clk, \st_o[1] , st_o);
  input clk;
  output \st_o[1] ;
  output [1:0] st_o;
endmodule
} tile tile]
    lassign $result code named message
    list $code $named {*}[names_both $message {st_o[1]} st_o] $message
} -match glob -result {{KFT INPUT port} 1 1 1 *}

test port-names-19 {descending and single-bit ranges and escaped slots of another base are read bit by bit} -body {
    set ports [master_ports {module tile (clk, st_o, \st_o_ft0_in[0] , \st_o_ft0_in[3] , k_i, z_i);
  input clk;
  output [1:0] st_o;
  input \st_o_ft0_in[0] ;
  input \st_o_ft0_in[3] ;
  input [2:2] k_i;
  input [0:0] z_i;
endmodule
} tile]
    lmap bit [lsort -dictionary [dict keys $ports]] {
        list $bit [dict get $ports $bit direction] [dict get $ports $bit port]
    }
} -result {{clk input clk} {{k_i[2]} input k_i} {{st_o[0]} output st_o} {{st_o[1]} output st_o} {{st_o_ft0_in[0]} input {st_o_ft0_in[0]}} {{st_o_ft0_in[3]} input {st_o_ft0_in[3]}} {{z_i[0]} input z_i}}

test port-names-20 {plan stops with exit 2 on hub's ascending cmd_i and writes nothing} -body {
    set config [tiny_master_copy hub_ascending hub $::hub_ascending]
    set out [file join $::work hub_ascending plan]
    lassign [run plan $config -out $out] code output
    list $code {*}[naming [error_line $output] {hub cmd_i {[0:2]}}] [file exists $out] $output
} -match glob -result {2 1 1 1 0 *}

test port-names-21 {audit stops with exit 2 on hub's ascending cmd_i} -body {
    set config [tiny_master_copy hub_ascending_audit hub $::hub_ascending]
    lassign [run audit $config] code output
    list $code {*}[naming [error_line $output] {hub cmd_i {[0:2]}}] $output
} -match glob -result {2 1 1 1 *}

test port-names-22 {plan stops with exit 2 on tile's escaped st_o[2] beside its vector st_o and writes nothing} -body {
    set config [tiny_master_copy tile_mixed tile $::tile_mixed]
    set out [file join $::work tile_mixed plan]
    lassign [run plan $config -out $out] code output
    set line [error_line $output]
    list $code [kftcheck::names_token $line tile] {*}[names_both $line {st_o[2]} st_o] [file exists $out] $output
} -match glob -result {2 1 1 1 0 *}

file delete -force $work
cleanupTests
