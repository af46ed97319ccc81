# Pins of unchanged nets that moved between two hardenings, from their final DEFs
#
#   tclsh pin_moves.tcl -old-plan plan.json -new-plan plan.json -old DIR -new DIR -out FILE
#       [-masters "lane lsu seq"] [-layout hardened|plan]
#
# DIR holds each master's final DEF at DIR/results/asap7/MASTER/base/6_final.def,
# or with -layout plan, the plan's pins DEF at DIR/MASTER.pins.def.

package require json

proc judge_fail {message} {
    puts stderr "ERROR: $message"
    exit 2
}

proc read_text {path} {
    if {[catch {open $path r} channel]} {
        judge_fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# Pin name -> {layer x1 y1 x2 y2} in the master's frame, from the PINS section
proc def_pins {path} {
    set text [read_text $path]
    set start [string first "\nPINS " $text]
    set stop [string first "\nEND PINS" $text]
    if {$start < 0 || $stop < 0} {
        judge_fail "$path has no PINS section"
    }
    set pins [dict create]
    foreach record [split [string range $text $start $stop] ";"] {
        if {![regexp {^\s*-\s+(\S+)\s} $record -> name]} {
            continue
        }
        if {[regexp {\+ USE (POWER|GROUND)} $record]} {
            continue
        }
        set name [string map {\\ {}} $name]
        set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record]
        if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $record -> x y orient]} {
            judge_fail "$path: pin $name is not placed"
        }
        if {[llength $shapes] != 6} {
            judge_fail "$path: pin $name has [expr {[llength $shapes] / 6}] shapes, one expected"
        }
        if {$orient ne "N"} {
            judge_fail "$path: pin $name has orientation $orient, only N is read"
        }
        lassign $shapes -> layer x1 y1 x2 y2
        dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    if {[dict size $pins] == 0} {
        judge_fail "$path: no signal pins read"
    }
    return $pins
}

# Connectivity of a planned net: its driver and sorted sinks
proc identity {net} {
    return [list [dict get $net driver] [lsort [dict get $net sinks]]]
}

proc hop_ports {hop} {
    return [lmap port [concat [list [dict get $hop in]] [dict get $hop out]] {
        expr {$port eq "" ? [continue] : $port}
    }]
}

set options [dict create -masters {lane lsu seq} -layout hardened]
foreach {flag value} $argv {
    dict set options $flag $value
}
foreach flag {-old-plan -new-plan -old -new -out} {
    if {![dict exists $options $flag]} {
        judge_fail "pin_moves.tcl needs $flag"
    }
}

if {[catch {
    set old_plan [json::json2dict [read_text [dict get $options -old-plan]]]
    set new_plan [json::json2dict [read_text [dict get $options -new-plan]]]
} message]} {
    judge_fail "cannot parse a plan: $message"
}

switch [dict get $options -layout] {
    hardened {set def_path {results asap7 %s base 6_final.def}}
    plan {set def_path {%s.pins.def}}
    default {judge_fail "-layout is hardened or plan, not [dict get $options -layout]"}
}
foreach side {old new} {
    foreach master [dict get $options -masters] {
        dict set pins $side $master \
            [def_pins [file join [dict get $options -$side] {*}[format $def_path $master]]]
    }
}

# nets by connectivity
set new_by_identity [dict create]
dict for {name net} [dict get $new_plan nets] {
    if {[dict get $net status] eq "planned"} {
        dict set new_by_identity [identity $net] $name
    }
}

set lines {}
set checked [dict create]
set moved [dict create]
set unchanged 0
set renamed 0
dict for {name net} [dict get $old_plan nets] {
    if {[dict get $net status] ne "planned" || ![dict exists $new_by_identity [identity $net]]} {
        continue
    }
    incr unchanged
    set new_name [dict get $new_by_identity [identity $net]]
    if {$new_name ne $name} {
        incr renamed
    }

    # every pin the net used before, against every pin it uses now at the same instance
    set now [dict create]
    foreach hop [dict get $new_plan nets $new_name hops] {
        foreach port [hop_ports $hop] {
            if {[dict get $hop inst] eq ""} {
                continue
            }
            set master [dict get $hop master]
            if {![dict exists $pins new $master $port]} {
                judge_fail "$master has no pin $port in the new hardening (net $new_name)"
            }
            dict lappend now [dict get $hop inst] [dict get $pins new $master $port]
        }
    }
    foreach hop [dict get $net hops] {
        set inst [dict get $hop inst]
        if {$inst eq ""} {
            continue
        }
        set master [dict get $hop master]
        foreach port [hop_ports $hop] {
            if {![dict exists $pins old $master $port]} {
                judge_fail "$master has no pin $port in the old hardening (net $name)"
            }
            set shape [dict get $pins old $master $port]
            dict set checked "$master $port" 1
            set here [expr {[dict exists $now $inst] ? [dict get $now $inst] : {}}]
            if {$shape ni $here} {
                set current [expr {[dict exists $pins new $master $port] ? [dict get $pins new $master $port] : "gone"}]
                dict lappend moved "$master $port" "$name at $inst: $shape -> $current"
            }
        }
    }
}

if {$unchanged == 0} {
    judge_fail "no net of the old plan is unchanged in the new one"
}

set added [dict create]
foreach master [dict get $options -masters] {
    set count 0
    foreach port [dict keys [dict get $pins new $master]] {
        if {![dict exists $pins old $master $port]} {
            incr count
        }
    }
    dict set added $master $count
}

foreach key [lsort -dictionary [dict keys $moved]] {
    foreach entry [dict get $moved $key] {
        lappend lines "moved $key: $entry"
    }
}
lappend lines "unchanged nets $unchanged, of them renamed $renamed"
lappend lines "pins of unchanged nets checked [dict size $checked]"
lappend lines "pins added [join [lmap {master count} $added {list $master $count}] {, }]"
set verdict [expr {[dict size $moved] == 0 ? "PASS" : "FAIL"}]
lappend lines "PIN MOVES $verdict: [dict size $moved] of [dict size $checked] pins of unchanged nets moved"

set channel [open [dict get $options -out] w]
puts $channel [join $lines \n]
close $channel
puts [lindex $lines end]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
