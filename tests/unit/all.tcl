# Runs every unit test file in its own tclsh and sums the results

set here [file dirname [file normalize [info script]]]
set tclsh [info nameofexecutable]
set limit 1200

set passed 0
set failed 0
set broken {}

foreach file [lsort [glob -directory $here *.test]] {
    set name [file tail $file]
    set started [clock milliseconds]

    # A file that dies, hangs or prints no summary counts as one failure,
    # because its tests did not all run.
    set code [catch {exec timeout $limit $tclsh $file {*}$argv 2>@1} output options]
    puts $output
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    if {![regexp -line {^\S+:\s+Total\s+(\d+)\s+Passed\s+(\d+)\s+Skipped\s+(\d+)\s+Failed\s+(\d+)\s*$} \
            $output -> total filepassed skipped filefailed]} {
        incr failed
        lappend broken "$name: no summary (exit [lindex [dict get $options -errorcode] end])"
        continue
    }

    # A skipped test did not run, so it is not a pass.
    incr passed $filepassed
    incr failed [expr {$filefailed + $skipped}]
    if {$skipped} {
        lappend broken "$name: $skipped skipped"
    }
    if {$code && $filefailed == 0 && $skipped == 0} {
        incr failed
        lappend broken "$name: exit status [lindex [dict get $options -errorcode] end]"
    }
    puts [format "%-20s %4d passed %4d failed %6.1f s" $name $filepassed [expr {$filefailed + $skipped}] $seconds]
}

foreach line $broken {
    puts $line
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
