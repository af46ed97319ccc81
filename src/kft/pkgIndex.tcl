# kft package: planner files (plain Tcl), then the OpenROAD readers and writers
package ifneeded kft 0.1 [list apply {{dir} {
  foreach file {
    plan/common.tcl plan/geometry.tcl plan/route.tcl plan/slots.tcl
    plan/classes.tcl plan/place.tcl plan/ties.tcl plan/budget.tcl plan/stages.tcl
    plan/plan.tcl plan/json.tcl plan/resolve.tcl plan/writers.tcl plan/sdc.tcl
    io/config.tcl io/verilog.tcl io/model.tcl io/changes.tcl io/session.tcl
    io/outputs.tcl io/replay.tcl io/audit.tcl io/cli.tcl
  } {
    source [file join $dir $file]
  }
  package provide kft 0.1
}} $dir]
