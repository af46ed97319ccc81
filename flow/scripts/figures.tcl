# Figures of one hardening, each measured in a fresh process
#
# tclsh figures.tcl HARDEN VARIANT {MASTER SRAMS ...}
#
# The router's DRC count comes from signoff's routing check, where that run
# exists (build/signoff/MASTER-VARIANT): a bare check_drc also flags false
# markers at the edges of its tiles.

package require json
lassign $argv harden variant srams
set here [file dirname [file normalize [info script]]]

proc run {args} {
    if {[catch {exec {*}$args 2>@1} output]} {
        error "[lindex $args 0] failed:\n[string range $output end-2000 end]"
    }
    set figures [dict create]
    foreach {-> name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $output] {
        dict set figures $name $value
    }
    return $figures
}

# Markers in one complete KLayout report
proc deck_markers {path} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {</report-database>} $text]} {
        error "$path is incomplete"
    }
    return [regexp -all {<item>} $text]
}

set rows {}
dict for {master ram} $srams {
    set results $harden/results/asap7/$master/base
    foreach file [list $results/6_final.odb $results/6_final.v $results/6_final.spef $harden/input/$master.sdc] {
        if {![file exists $file]} {
            error "$master has no [file tail $file]: the hardening did not finish"
        }
    }
    set figures [dict create master $master]
    set env(ODB) $results/6_final.odb
    set figures [dict merge $figures [run openroad -no_init -no_splash -exit $here/measure_area.tcl]]
    set env(NETLIST) $results/6_final.v
    set env(SPEF) $results/6_final.spef
    set env(SDC) $harden/input/$master.sdc
    set env(MASTER) $master
    set env(SRAMS) $ram
    foreach corner {slow fast} {
        set env(CORNER) $corner
        set figures [dict merge $figures [run sta -no_init -no_splash -exit $here/measure_timing.tcl]]
    }

    # The flow's KLayout deck runs in its own processes (make drc), the
    # ACTIVE.LUP.1 rules apart from the rest. Runs made before that split
    # left one report of the whole deck.
    # A report older than the master's final layout judged an earlier
    # hardening, and its figures read "stale".
    set reports [file join $harden reports asap7 $master base]
    set layout [file mtime $results/6_final.odb]
    set decks {}
    if {[file exists $reports/6_drc.lyrdb]} {
        set decks {6_drc.lyrdb}
    } elseif {[file exists $reports/6_drc_main.lyrdb] || [file exists $reports/6_drc_lup.lyrdb]} {
        set decks {6_drc_main.lyrdb 6_drc_lup.lyrdb}
    }
    dict set figures klayout_drc "not run"
    if {[llength $decks] > 0} {
        set markers 0
        set stale 0
        foreach deck $decks {
            incr markers [deck_markers $reports/$deck]
            if {[file mtime $reports/$deck] < $layout} {
                set stale 1
            }
        }
        dict set figures klayout_drc [expr {$stale ? "stale" : $markers}]
    }
    set report [file normalize $here/../../build/signoff/$master-$variant/report.json]
    if {[file exists $report] && [file mtime $report] < $layout} {
        foreach column {signoff_router_violations signoff_routing signoff_drc signoff_slack} {
            dict set figures $column stale
        }
    } elseif {[file exists $report]} {
        set file [open $report]
        set signoff [json::json2dict [read $file]]
        close $file
        set checks [dict get $signoff checks]
        foreach {check key} {routing router_violations drc drc_rules timing setup_slack_ns} {
            if {[dict exists $signoff figures $key]} {
                dict set figures signoff_$key [dict get $signoff figures $key]
            }
        }
        foreach check {routing drc slack} {
            if {[dict exists $checks $check]} {
                dict set figures signoff_$check [dict get $checks $check status]
            }
        }
        # A clean routing check reports no marker count.
        if {![dict exists $figures signoff_router_violations] && [dict exists $checks routing]
                && [dict get $checks routing status] eq "pass"} {
            dict set figures signoff_router_violations 0
        }
    }
    if {[file exists $harden/$master.seconds]} {
        set file [open $harden/$master.seconds]
        dict set figures runtime_min [format %.0f [expr {[string trim [read $file]] / 60.0}]]
        close $file
    }
    lappend rows $figures
}

set columns {master cells cell_area_um2 feedthrough_cells feedthrough_area_um2 feedthrough_area_pct
    klayout_drc signoff_router_violations signoff_routing signoff_drc signoff_slack
    slow_setup_worst_slack_ps slow_setup_failing_endpoints fast_setup_worst_slack_ps
    slow_hold_worst_slack_ps fast_hold_worst_slack_ps runtime_min}
puts [join $columns "\t"]
foreach row $rows {
    puts [join [lmap column $columns {expr {[dict exists $row $column] ? [dict get $row $column] : "not run"}}] "\t"]
}
