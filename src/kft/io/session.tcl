# One OpenROAD session per master database

namespace eval kft::io {
  variable source_dir [file dirname [file normalize [info script]]]
  variable session_limit 4
}

proc kft::io::openroad {} {
  if {[info exists ::env(KFT_OPENROAD)]} {
    return $::env(KFT_OPENROAD)
  }
  return openroad
}

# Runs every job of JOBS (name to job dictionary) in its own OpenROAD
# process, a few at a time. Returns name to the session's result. The first
# failure is raised with its error code.
proc kft::io::run_sessions {jobs parent} {
  variable source_dir
  variable session_limit
  set dir [file join $parent .kft_sessions]
  file delete -force $dir
  file mkdir $dir
  set driver [file join $dir session.tcl]
  set handle [open $driver w]
  foreach file {config.tcl verilog.tcl model.tcl changes.tcl session.tcl} {
    puts $handle [list source [file join $source_dir $file]]
  }
  puts $handle {exit [kft::io::session_main $env(KFT_JOB)]}
  close $handle

  set names [dict keys $jobs]
  set running [dict create]
  set results [dict create]
  set failures {}
  while {[llength $names] || [dict size $running]} {
    while {[llength $names] && [dict size $running] < $session_limit} {
      set names [lassign $names name]
      set job_file [file join $dir $name.job]
      set handle [open $job_file w]
      puts $handle [dict get $jobs $name]
      close $handle
      set ::env(KFT_JOB) $job_file
      dict set running $name [open |[list [kft::io::openroad] -no_init -no_splash -exit $driver 2>@1] r]
    }
    set name [lindex [dict keys $running] 0]
    set pipe [dict get $running $name]
    dict unset running $name
    set output [read $pipe]
    set failed [catch {close $pipe}]
    set handle [open [file join $dir $name.log] w]
    puts -nonewline $handle $output
    close $handle
    set result [kft::io::session_result [file join $dir $name.log] [file join $dir $name.job.result]]
    if {$failed || [dict get $result status] ne "ok"} {
      lappend failures $name $result
    } else {
      dict set results $name [dict get $result value]
    }
  }

  file delete -force $dir
  if {[llength $failures]} {
    lassign $failures name result
    if {[dict get $result status] eq "error"} {
      return -code error -errorcode [dict get $result code] "master $name: [dict get $result message]"
    }
    error "master $name: OpenROAD session failed, its log ends:\n[dict get $result message]"
  }
  return $results
}

proc kft::io::session_result {log result_file} {
  if {[file exists $result_file]} {
    set handle [open $result_file]
    set result [read $handle]
    close $handle
    if {[catch {dict size $result}] == 0 && [dict exists $result status]} {
      return $result
    }
  }
  set tail ""
  if {[file exists $log]} {
    set handle [open $log]
    set tail [join [lrange [split [string trim [read $handle]] \n] end-9 end] \n]
    close $handle
  }
  return [dict create status crashed message $tail]
}

# Session side: applies a change list to a fresh database of one master.
# The job holds lefs, verilog, module, die (DEF frame), changes, pins
# (port to {edge E layer L pos P}), pin_length, verilog_out and def_out,
# and optionally stages ({NAME AFTER TO X Y ORIENT CELL}...), which replace
# the change list's own.
proc kft::io::session_main {job_file} {
  set handle [open $job_file]
  set job [read $handle]
  close $handle
  set status [catch {kft::io::edit_master $job} value options]
  if {$status} {
    set result [dict create status error code [dict get $options -errorcode] message $value]
    if {[lindex [dict get $options -errorcode] 0] ne "KFT"} {
      dict set result message "$value\n[dict get $options -errorinfo]"
    }
  } else {
    set result [dict create status ok value $value]
  }
  set handle [open $job_file.result w]
  puts $handle $result
  close $handle
  return $status
}

proc kft::io::edit_master {job} {
  foreach lef [dict get $job lefs] {
    ::read_lef $lef
  }
  ::read_verilog [dict get $job verilog]
  ::link_design [dict get $job module]
  set block [ord::get_db_block]
  $block setDieArea [odb::new_Rect {*}[dict get $job die]]

  set changes [kft::io::read_changes [dict get $job changes]]
  if {[dict get $changes master] ne [dict get $job module]} {
    kft::io::input_error config "[dict get $job changes] is for master [dict get $changes master], not [dict get $job module]"
  }
  if {[dict exists $job stages]} {
    set changes [kft::io::with_stages $changes [dict get $job stages]]
  }
  set added [kft::io::apply_netlist $block $changes]
  if {[dict size [dict get $job pins]]} {
    kft::io::place_pins $block [dict get $job pins] [dict get $job pin_length]
  }

  ::write_verilog [dict get $job verilog_out]
  kft::io::fix_verilog [dict get $job verilog_out] [dict get $added nets]
  if {[dict get $job def_out] ne ""} {
    kft::io::write_pins_def $block [dict get $job def_out]
  }
  return $added
}
