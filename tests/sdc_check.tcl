# The chip SDC as OpenSTA holds it, against the specification's table
# SDC_CHECK="FLOOR_DIR SPEC SDC OUT" sta -no_init -exit sdc_check.tcl

lassign $::env(SDC_CHECK) floor spec sdc out
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $platform/asap7sc7p5t_*_SS_nldm_*.lib* $platform/fakeram7_*.lib] {
  read_liberty $lib
}
set handle [open $floor/chip.v]
regexp {module\s+(\w+)} [read $handle] -> top
close $handle
foreach netlist [glob $floor/*.v] {
  read_verilog $netlist
}
link_design $top

puts "CHECK read_sdc"
read_sdc $sdc
puts "CHECK check_setup"
check_setup -verbose
puts "CHECK crossings"
foreach {from to} {clk mclk mclk clk} {
  report_checks -from [get_clocks $from] -to [get_clocks $to] -format end
}
write_sdc -no_timestamp $out
puts "CHECK done"
