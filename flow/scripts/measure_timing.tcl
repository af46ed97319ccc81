# Register-to-register slack of a hardened master at one corner (run by sta)

source [file join [file dirname [info script]] corner_libs.tcl]
foreach lib [corner_libs $::env(CORNER) $::env(SRAMS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(MASTER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set from [all_registers -clock_pins]
set to [all_registers -data_pins]
foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        error "no register-to-register path at the $::env(CORNER) corner"
    }
    set slack [get_property [lindex $ends 0] slack]
    set count [llength [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 100000 -slack_max 0]]
    puts [format "FIGURE %s_%s_wns_ps %.1f" $::env(CORNER) $name [expr {min(0.0, $slack)}]]
    puts [format "FIGURE %s_%s_worst_slack_ps %.1f" $::env(CORNER) $name $slack]
    puts [format "FIGURE %s_%s_failing_endpoints %d" $::env(CORNER) $name $count]
}
report_checks -from $from -to $to -path_delay max -digits 1
