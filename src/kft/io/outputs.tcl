# Output files of a plan (OpenROAD)

namespace eval kft::io {}

proc kft::io::write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# A folder beside DIR for the files of one run, so that DIR only ever
# receives a complete set
proc kft::io::stage_folder {dir} {
  set parent [file dirname [file normalize $dir]]
  file mkdir $parent
  set stage [file join $parent ".[file tail $dir].[pid].[clock microseconds]"]
  file mkdir $stage
  return $stage
}

proc kft::io::commit_folder {stage dir files} {
  file mkdir $dir
  foreach name $files {
    file rename -force [file join $stage $name] [file join $dir $name]
  }
  file delete -force $stage
}

# Session job for one master of MODEL, with its change list and the pins to
# place (empty to leave pins alone). STAGES, when given, replace the stage
# buffers of the change list.
proc kft::io::master_job {config model master changes pins verilog_out def_out {stages none}} {
  set info [dict get $model masters $master]
  lassign [dict get $info origin] x0 y0
  lassign [dict get $info size] w h
  set job [dict create \
    lefs [dict get $config lef] \
    verilog [dict get $config masters $master verilog] \
    module $master \
    die [list $x0 $y0 [expr {$x0 + $w}] [expr {$y0 + $h}]] \
    changes $changes \
    pins $pins \
    pin_length [dict get $model settings pin_length] \
    verilog_out $verilog_out \
    def_out $def_out]
  if {$stages ne "none"} {
    dict set job stages $stages
  }
  return $job
}

# The master netlists with the ports, buffers and ties of their change lists
# in DIR, one session a master, written as DIR/MASTER.v. Returns master to
# {instances {...} nets {...}}, the objects that hardening keeps as written.
proc kft::write_master_netlist {model dir {masters {}}} {
  if {[llength $masters] == 0} {
    set masters [dict keys [dict get $model masters]]
  }
  set jobs [dict create]
  foreach master $masters {
    dict set jobs $master [kft::io::master_job [dict get $model config] $model $master \
      [file join $dir $master.changes.tcl] {} [file join $dir $master.v] ""]
  }
  return [kft::io::run_sessions $jobs $dir]
}

# One line a kept object, as the hardening flow reads it
proc kft::io::write_dont_touch {dir added} {
  dict for {master objects} $added {
    set lines [list "# Cells and port nets added to $master by kahoolawe-ft, kept as written"]
    foreach name [dict get $objects instances] {
      lappend lines "inst $name"
    }
    foreach name [dict get $objects nets] {
      lappend lines "net $name"
    }
    kft::io::write_text [file join $dir $master.dont_touch] "[join $lines \n]\n"
  }
}

# SECONDS, the time taken to read and plan, goes into the report.
proc kft::write_outputs {model plan dir {seconds {}}} {
  set masters [lsort [dict keys [dict get $model masters]]]
  set stage [kft::io::stage_folder $dir]
  set files {}
  if {[catch {
    foreach master $masters {
      kft::io::write_text [file join $stage $master.pins.def] [kft::pins_def $model $plan $master]
      kft::io::write_text [file join $stage $master.sdc] [kft::master_sdc $model $plan $master]
      kft::io::write_text [file join $stage $master.changes.tcl] [kft::change_list $model $plan $master]
      lappend files $master.pins.def $master.sdc $master.changes.tcl $master.v $master.dont_touch
    }
    kft::io::write_text [file join $stage top.v] [kft::top_netlist $model $plan]
    kft::io::write_text [file join $stage plan.json] [kft::plan_to_json $plan]
    kft::io::write_text [file join $stage report.txt] [kft::report $model $plan $seconds]
    lappend files top.v plan.json report.txt
    set added [kft::write_master_netlist $model $stage $masters]
    kft::io::write_dont_touch $stage $added
  } message options]} {
    file delete -force $stage
    return -options $options $message
  }
  kft::io::commit_folder $stage $dir $files
  return $added
}
