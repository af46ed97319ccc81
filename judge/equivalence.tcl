#!/usr/bin/env tclsh
# Sequential equivalence of the chip of final netlists against the chip synthesized from RTL

proc judge_fail {message} {
    puts stderr "ERROR: $message"
    exit 2
}

set options [dict create -timeout 3600 -platform $::env(FLOW_HOME)/platforms/asap7]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {-top -impl -ref -work -out} {
    if {![dict exists $options $name]} {
        judge_fail "missing $name"
    }
}
set top [dict get $options -top]
set work [file normalize [dict get $options -work]]
set timeout [dict get $options -timeout]
set lib_dir [dict get $options -platform]/lib/NLDM
file mkdir $work
set start [clock seconds]

# Cell functions of every threshold flavor; the SRAMs stay black boxes
set cells {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]]
        if {![llength $found]} {
            judge_fail "no $group $vt Liberty file in $lib_dir"
        }
        lappend cells [lindex $found 0]
    }
}

proc flatten_script {side files} {
    global top work cells lib_dir
    set macros {}
    foreach file $files {
        if {![file isfile $file]} {
            judge_fail "$side netlist $file does not exist"
        }
        set handle [open $file]
        foreach macro [regexp -all -inline {fakeram7_\w+} [read $handle]] {
            dict set macros $macro 1
        }
        close $handle
    }
    set lines {}
    foreach library $cells {
        lappend lines "read_liberty -ignore_miss_func $library"
    }
    foreach macro [dict keys $macros] {
        if {![file isfile $lib_dir/$macro.lib]} {
            judge_fail "no Liberty for $macro"
        }
        lappend lines "read_liberty -lib $lib_dir/$macro.lib"
    }
    foreach file $files {
        lappend lines "read_verilog $file"
    }
    lappend lines \
        "hierarchy -check -top $top" \
        "delete t:TAPCELL_* t:FILLER* t:DECAP*" \
        "flatten" \
        "select -assert-none t:* t:fakeram7_* %d t:\$_* %d t:\$* %d" \
        "expose -evert t:fakeram7_*" \
        "proc" \
        "async2sync" \
        "dffunmap" \
        "techmap" \
        "opt -fast" \
        "setundef -undriven -zero" \
        "setundef -zero -init" \
        "aigmap" \
        "opt_clean" \
        "stat" \
        "write_aiger -symbols $work/$side.aig"
    set script $work/$side.ys
    set handle [open $script w]
    puts $handle [join $lines \n]
    close $handle
    return $script
}

proc run {log args} {
    global timeout
    if {[catch {exec timeout $timeout {*}$args > $log 2>@1} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code == 124} {
            return timeout
        }
        return "failed: [string range $message end-300 end]"
    }
    return ok
}

foreach side {ref impl} {
    set script [flatten_script $side [dict get $options -$side]]
    set status [run $work/$side.yosys.log yosys -q -l $work/$side.yosys.full.log -s $script]
    if {$status ne "ok"} {
        judge_fail "Yosys on the $side chip: $status (see $work/$side.yosys.full.log)"
    }
}

# Inductive sequential equivalence, inputs and outputs matched by name. A proof
# that fails is followed by bounded model checking from the all-zero state, which
# turns a shallow difference into a counterexample.
set proof_time [expr {max(60, $timeout * 2 / 3)}]
set status [run $work/dsec.log yosys-abc -c "dsec -v -T $proof_time $work/ref.aig $work/impl.aig"]
set handle [open $work/dsec.log]
set text [read $handle]
close $handle
if {[regexp {Networks are equivalent} $text]} {
    set verdict EQUIVALENT
} elseif {[regexp {Networks are NOT EQUIVALENT[^\n]*} $text line]} {
    set verdict "NOT EQUIVALENT ($line)"
} elseif {$status eq "timeout" || [regexp {Networks are UNDECIDED} $text]} {
    set search [expr {max(60, $timeout - $proof_time - 60)}]
    run $work/bmc.log yosys-abc -c "miter $work/ref.aig $work/impl.aig; zero; strash; bmc3 -F 100 -T $search"
    set handle [open $work/bmc.log]
    set search_text [read $handle]
    close $handle
    if {[regexp {Output \d+ of miter "[^"]*" was asserted in frame (\d+)} $search_text -> frame]} {
        set verdict "NOT EQUIVALENT (the outputs differ in cycle $frame from reset)"
    } elseif {[regexp {No output asserted in (\d+) frames} $search_text -> frames]} {
        set verdict "UNDECIDED (no proof, and no difference within $frames cycles)"
    } else {
        set verdict "UNDECIDED (no proof; see $work/bmc.log)"
    }
    append text "\n[string trim [join [lrange [split [string trim $search_text] \n] end-1 end] \n]]"
} else {
    judge_fail "dsec gave no verdict ($status); see $work/dsec.log"
}

# Size of each side, as ABC read it
set sizes {}
foreach side {ref impl} {
    if {![catch {exec yosys-abc -c "read $work/$side.aig; print_stats" 2>@1} stats]
            && [regexp {i/o\s*=\s*(\d+)/\s*(\d+)\s+lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)} $stats -> in out latches ands]} {
        lappend sizes [format "%-10s %6d inputs %6d outputs %7d registers %9d AND gates" $side $in $out $latches $ands]
    }
}
set lines [list \
    "# sequential equivalence of $top: final netlists against the RTL's synthesis, by dsec" \
    "reference  [dict get $options -ref]" \
    "final      [dict get $options -impl]" \
    "" \
    {*}$sizes \
    "" \
    [string trim [join [lrange [split [string trim $text] \n] end-3 end] \n]] \
    "" \
    "runtime [expr {[clock seconds] - $start}] s" \
    "EQUIVALENCE [expr {$verdict eq {EQUIVALENT} ? {PASS} : "FAIL $verdict"}]"]
set handle [open [dict get $options -out] w]
puts $handle [join $lines \n]
close $handle
puts [lindex $lines end]
exit [expr {$verdict eq "EQUIVALENT" ? 0 : 1}]
