# Command line of kahoolawe-ft

namespace eval kft::io {
  variable usage {usage:
  kahoolawe-ft plan CONFIG -out DIR [-previous PLAN]
  kahoolawe-ft replay CONFIG -changes DIR -out DIR
  kahoolawe-ft audit CONFIG [-masters DIR]}
}

proc kft::io::plan_command {config_file arguments} {
  set options [kft::io::options plan $arguments {-out -previous} {-out}]
  set start [clock milliseconds]
  set config [kft::read_config $config_file]
  set model [kft::read_model $config]
  set previous {}
  if {[dict exists $options -previous]} {
    set previous [kft::plan_from_json [kft::io::read_file [dict get $options -previous] "previous plan"]]
  }
  set read [clock milliseconds]
  set plan [kft::plan $model {*}[expr {$previous eq "" ? "" : [list $previous]}]]
  set planned [clock milliseconds]
  kft::write_outputs $model $plan [dict get $options -out] [expr {($planned - $start) / 1000.0}]
  set done [clock milliseconds]

  set unplanned 0
  dict for {net info} [dict get $plan nets] {
    if {[dict get $info status] ne "planned"} {
      incr unplanned
    }
  }
  puts [format "kahoolawe-ft: %d nets, %d unplanned, outputs in %s" \
    [dict size [dict get $plan nets]] $unplanned [dict get $options -out]]
  puts [format "kahoolawe-ft: runtime %.1f s (read %.1f s, plan %.1f s, write %.1f s)" \
    [expr {($done - $start) / 1000.0}] [expr {($read - $start) / 1000.0}] \
    [expr {($planned - $read) / 1000.0}] [expr {($done - $planned) / 1000.0}]]
  return 0
}

proc kft::io::replay_command {config_file arguments} {
  set start [clock milliseconds]
  kft::replay $config_file {*}$arguments
  puts [format "kahoolawe-ft: replayed into %s, runtime %.1f s" [dict get $arguments -out] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  return 0
}

proc kft::io::audit_command {config_file arguments} {
  set result [kft::audit $config_file {*}$arguments]
  foreach problem [dict get $result problems] {
    lassign $problem net reason
    puts "NET  $net  $reason"
  }
  foreach entry [dict get $result hidden] {
    lassign $entry port reason
    puts "CHIP  $port  $reason"
  }
  foreach difference [dict get $result differences] {
    lassign $difference kind name reason
    puts "$kind  $name  $reason"
  }
  foreach entry [dict get $result misplaced] {
    lassign $entry master name reason
    puts "STAGE  $master/$name  $reason"
  }
  foreach entry [dict get $result mistyped] {
    lassign $entry master name reason
    puts "CELL  $master/$name  $reason"
  }
  set count [llength [dict get $result problems]]
  set hidden [llength [dict get $result hidden]]
  set changed [llength [dict get $result differences]]
  set misplaced [llength [dict get $result misplaced]]
  set mistyped [llength [dict get $result mistyped]]
  puts "kahoolawe-ft: $count of [dict get $result nets] inter-partition nets not joined by touching pins"
  puts "kahoolawe-ft: $hidden of [dict get $result ports] chip ports not on a die-facing pin of their host"
  puts "kahoolawe-ft: $changed differences from the configuration's netlist over [dict get $result original] nets"
  if {[dict get $result stages]} {
    puts "kahoolawe-ft: $misplaced of [dict get $result stages] stage buffers missing, moved or not fixed"
  }
  if {[dict get $result buffers]} {
    puts "kahoolawe-ft: $mistyped of [dict get $result buffers] feedthrough and tap buffers of another cell"
  }
  return [expr {$count > 0 || $hidden > 0 || $changed > 0 || $misplaced > 0 || $mistyped > 0}]
}

# Exit status 0 on success, 1 when audit lists a net or port, 2 on bad input and 3
# on an internal error
proc kft::main {arguments} {
  variable ::kft::io::usage
  set command [lindex $arguments 0]
  set config [lindex $arguments 1]
  if {$command ni {plan replay audit} || $config eq "" || [string match -* $config]} {
    puts stderr $usage
    return 2
  }
  set status [catch {kft::io::${command}_command $config [lrange $arguments 2 end]} result options]
  if {$status == 0} {
    return $result
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "KFT"} {
    puts stderr "kahoolawe-ft: error: $result"
    return 2
  }
  puts stderr "kahoolawe-ft: internal error: [dict get $options -errorinfo]"
  return 3
}
