# Register-to-register slack of the placed lane at the slow corner

source [file join [file dirname [info script]] corner_libs.tcl]
foreach lib [corner_libs slow fakeram7_256x32] {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 1]
set slack [get_property [lindex $ends 0] slack]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
    -fields {slew cap fanout} -digits 1
puts [format "trial period %.0f ps, register-to-register slack %.1f ps, limit %.1f ps" \
    $period $slack [expr {$period - $slack}]]
