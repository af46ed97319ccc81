# Boundary constraints of every master, with what the chip SDC says about
# its clocks and chip ports

namespace eval kft::planner {
  variable sdc {}
}

# Clocks that reach a master: {NAME PERIOD PORT REACH}..., the clock that
# reaches most instances first. That clock carries the boundary budgets.
proc kft::planner::clock_ports {model plan master} {
  set result {}
  dict for {clock info} [get $model {} clocks] {
    set port [dict get $info port]
    set reach 0
    set master_port ""
    dict for {name net} [dict get $plan nets] {
      if {[dict get $net driver] ne [list {} $port]} {
        continue
      }
      foreach sink [dict get $net sinks] {
        lassign $sink inst sink_port
        if {$inst eq ""} {
          continue
        }
        incr reach
        if {[dict get $model instances $inst master] eq $master} {
          set master_port $sink_port
        }
      }
    }
    if {$master_port ne ""} {
      lappend result [list $clock [dict get $info period] $master_port $reach]
    }
  }
  return [lsort -integer -decreasing -index 3 [lsort -index 0 $result]]
}

# Chip SDC

# What the masters take over from the chip SDC: clocks, clock uncertainty
# and groups, and the delays, exceptions, drives and loads of chip ports.
# PORTS is the model's chip port table. Object queries return tagged lists
# ({ports ...} or {clocks ...}), and other commands are ignored.
proc kft::chip_constraints {text ports} {
  variable ::kft::planner::sdc
  set sdc [dict create scale 1.0 ports $ports clocks {} uncertainty {} groups {} delays {} \
    exceptions {} drives {} loads {}]
  set safe [interp create -safe]
  $safe eval {proc unknown {args} {return ""}}
  foreach command {get_ports get_clocks all_inputs all_outputs all_clocks create_clock set_units
      set_clock_uncertainty set_clock_groups set_input_delay set_output_delay set_false_path
      set_max_delay set_min_delay set_multicycle_path set_driving_cell set_load} {
    $safe alias $command kft::planner::sdc_$command
  }
  set failed [$safe eval [list catch $text ::message ::options]]
  if {$failed} {
    set message [$safe eval {set ::message}]
    set line [$safe eval {dict get $::options -errorline}]
  }
  interp delete $safe
  if {$failed} {
    kft::planner::input_error config "chip SDC line $line: $message"
  }
  return [dict remove $sdc scale ports]
}

# Constraints of the model: its own table, or the chip SDC its
# configuration names
proc kft::planner::constraints {model} {
  if {[dict exists $model constraints]} {
    return [dict get $model constraints]
  }
  set file [get $model {} config sdc]
  if {$file eq ""} {
    return {}
  }
  if {[catch {open $file} handle]} {
    input_error config "chip SDC $file cannot be read"
  }
  set text [read $handle]
  close $handle
  return [kft::chip_constraints $text [get $model {} ports]]
}

proc kft::planner::sdc_pattern {pattern} {
  return [string map {\[ \\\[ \] \\\]} $pattern]
}

proc kft::planner::sdc_get_ports {args} {
  variable sdc
  set names [lsort -dictionary [dict keys [dict get $sdc ports]]]
  set result {}
  foreach pattern [sdc_patterns $args] {
    set glob [sdc_pattern $pattern]
    foreach name $names {
      if {[string match $glob $name] || [string match $glob [lindex [split_bit $name] 0]]} {
        lappend result $name
      }
    }
  }
  return [linsert [lsort -unique $result] 0 ports]
}

proc kft::planner::sdc_get_clocks {args} {
  variable sdc
  set result {}
  foreach pattern [sdc_patterns $args] {
    foreach name [dict keys [dict get $sdc clocks]] {
      if {[string match $pattern $name]} {
        lappend result $name
      }
    }
  }
  return [linsert [lsort -unique $result] 0 clocks]
}

proc kft::planner::sdc_patterns {arguments} {
  set patterns {}
  foreach word $arguments {
    if {![string match -* $word]} {
      lappend patterns {*}$word
    }
  }
  return $patterns
}

proc kft::planner::sdc_all_clocks {} {
  variable sdc
  return [linsert [dict keys [dict get $sdc clocks]] 0 clocks]
}

proc kft::planner::sdc_all_inputs {args} {
  variable sdc
  return [linsert [lsort -dictionary [dict keys [dict filter [dict get $sdc ports] script {name info} {
    expr {[dict get $info direction] eq "input"}}]]] 0 ports]
}

proc kft::planner::sdc_all_outputs {args} {
  variable sdc
  return [linsert [lsort -dictionary [dict keys [dict filter [dict get $sdc ports] script {name info} {
    expr {[dict get $info direction] eq "output"}}]]] 0 ports]
}

# Objects of one kind in a query result or a plain list of names
proc kft::planner::sdc_objects {value kind} {
  if {[lindex $value 0] in {ports clocks}} {
    if {[lindex $value 0] ne $kind} {
      return {}
    }
    return [lrange $value 1 end]
  }
  if {$kind eq "ports"} {
    return [lrange [sdc_get_ports $value] 1 end]
  }
  return $value
}

proc kft::planner::sdc_time {value} {
  variable sdc
  if {![string is double -strict $value]} {
    error "'$value' is no time"
  }
  return [expr {$value * [dict get $sdc scale]}]
}

proc kft::planner::sdc_set_units {args} {
  variable sdc
  if {[dict exists $args -time]} {
    set unit [string tolower [dict get $args -time]]
    if {![dict exists {ps 1.0 1ps 1.0 ns 1000.0 1ns 1000.0} $unit]} {
      error "time unit $unit is not supported"
    }
    dict set sdc scale [dict get {ps 1.0 1ps 1.0 ns 1000.0 1ns 1000.0} $unit]
  }
}

proc kft::planner::sdc_create_clock {args} {
  variable sdc
  set name ""
  set period ""
  set waveform {}
  set sources {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -name { set name [lindex $args [incr i]] }
      -period { set period [sdc_time [lindex $args [incr i]]] }
      -waveform { set waveform [lmap edge [lindex $args [incr i]] {sdc_time $edge}] }
      -comment { incr i }
      -add {}
      default { lappend sources {*}[sdc_objects [lindex $args $i] ports] }
    }
  }
  if {$name eq ""} {
    set name [lindex $sources 0]
  }
  dict set sdc clocks $name [dict create period $period waveform $waveform port [lindex $sources 0]]
  return [list clocks $name]
}

proc kft::planner::sdc_set_clock_uncertainty {args} {
  variable sdc
  set corner both
  set words {}
  foreach word $args {
    switch -- $word {
      -setup { set corner setup }
      -hold { set corner hold }
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2 || [lsearch -glob $words -*] >= 0} {
    return
  }
  lassign $words value objects
  set clocks [sdc_objects $objects clocks]
  if {[llength $clocks]} {
    dict lappend sdc uncertainty [dict create corner $corner value [sdc_time $value] clocks $clocks]
  }
}

proc kft::planner::sdc_set_clock_groups {args} {
  variable sdc
  set kind asynchronous
  set groups {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -asynchronous - -logically_exclusive - -physically_exclusive {
        set kind [string range [lindex $args $i] 1 end]
      }
      -group { lappend groups [sdc_objects [lindex $args [incr i]] clocks] }
      -name { incr i }
    }
  }
  dict lappend sdc groups [dict create kind $kind groups $groups]
}

proc kft::planner::sdc_port_delay {kind arguments} {
  variable sdc
  set clock ""
  set corner both
  set flags {}
  set words {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock { set clock [lindex [sdc_objects [lindex $arguments [incr i]] clocks] 0] }
      -max - -min { set corner [string range $word 1 end] }
      -clock_fall { lappend flags -clock_fall }
      -add_delay - -rise - -fall - -network_latency_included - -source_latency_included {}
      -reference_pin { error "set_${kind}_delay -reference_pin is not supported" }
      default { lappend words $word }
    }
  }
  lassign $words value objects
  set record [dict create kind $kind clock $clock corner $corner value [sdc_time $value] flags $flags]
  foreach port [sdc_objects $objects ports] {
    dict set sdc delays $port [linsert [get $sdc {} delays $port] end $record]
  }
}

proc kft::planner::sdc_set_input_delay {args} {
  sdc_port_delay input $args
}

proc kft::planner::sdc_set_output_delay {args} {
  sdc_port_delay output $args
}

# Exceptions are kept when their -from and -to name only chip ports or
# clocks, because only those map onto a master.
proc kft::planner::sdc_exception {command arguments} {
  variable sdc
  set flags {}
  set value {}
  set from {}
  set to {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -glob -- $word {
      -from - -to {
        set objects [lindex $arguments [incr i]]
        set kind [expr {[lindex $objects 0] eq "clocks" ? "clocks" : "ports"}]
        set [string range $word 1 end] [list $kind [sdc_objects $objects $kind]]
      }
      -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        return
      }
      -* { lappend flags $word }
      default { set value $word }
    }
  }
  if {$value ne "" && $command in {set_max_delay set_min_delay}} {
    set value [sdc_time $value]
  }
  dict lappend sdc exceptions [dict create command $command flags $flags value $value from $from to $to]
}

proc kft::planner::sdc_set_false_path {args} {
  sdc_exception set_false_path $args
}

proc kft::planner::sdc_set_max_delay {args} {
  sdc_exception set_max_delay $args
}

proc kft::planner::sdc_set_min_delay {args} {
  sdc_exception set_min_delay $args
}

proc kft::planner::sdc_set_multicycle_path {args} {
  sdc_exception set_multicycle_path $args
}

proc kft::planner::sdc_set_driving_cell {args} {
  variable sdc
  set options [lrange $args 0 end-1]
  foreach port [sdc_objects [lindex $args end] ports] {
    dict set sdc drives $port $options
  }
}

proc kft::planner::sdc_set_load {args} {
  variable sdc
  set options [lrange $args 0 end-1]
  foreach port [sdc_objects [lindex $args end] ports] {
    dict set sdc loads $port $options
  }
}

# Master ports that a chip port reaches: chip port to {INST PORT HOPS COST}...,
# HOPS being the partitions between the die and the master port and COST
# the sum of their hop costs {max M min N}.
proc kft::planner::chip_port_reach {model plan} {
  set pins [dict get $plan pins]
  set result [dict create]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] ne "planned"} {
      continue
    }
    set route [dict get $net route]
    set tree [root_tree [dict get $route root] [dict get $route edges]]
    set parent [dict get $tree parent]
    set costs [net_hop_costs $model $pins [dict get $net hops]]
    set level [dict create]
    foreach node [dict get $tree order] {
      set up [lindex [dict get $parent $node] 0]
      dict set level $node [expr {$up eq "" ? 0 : [dict get $level $up] + 1}]
    }
    lassign [dict get $net driver] inst port
    if {$inst eq ""} {
      foreach sink [dict get $net sinks] {
        set sink_inst [lindex $sink 0]
        if {$sink_inst ne ""} {
          dict lappend result $port [list {*}$sink [dict get $level $sink_inst] \
            [path_cost $parent $costs $sink_inst ""]]
        }
      }
      continue
    }
    foreach out [dict get $route die_out] {
      lassign $out host id chip_port
      set cost [path_cost $parent $costs $host $inst]
      if {$host ne $inst} {
        set exit [dict get $costs $host "die:$chip_port"]
        foreach corner {max min} {
          dict set cost $corner [expr {[dict get $cost $corner] + [dict get $exit $corner]}]
        }
      }
      dict lappend result $chip_port [list $inst $port [dict get $level $host] $cost]
    }
  }
  return $result
}

# Clock arrival offsets of every instance for every routed model clock
proc kft::planner::plan_clock_arrivals {model plan} {
  set nets [dict create]
  set routes [dict create]
  set hops [dict create]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] eq "planned"} {
      dict set nets $name $net
      dict set routes $name [dict get $net route]
      dict set hops $name [dict get $net hops]
    }
  }
  set result [dict create]
  foreach clock [dict keys [get $model {} clocks]] {
    set found [clock_arrivals $model $nets $routes $hops [dict get $plan pins] $clock]
    if {[llength $found]} {
      dict set result $clock [lindex $found 1]
    }
  }
  return $result
}

# Chip-port delays that leave a master less than nothing of the period, at
# its tightest site
proc kft::planner::chip_port_warnings {model plan} {
  set constraints [constraints $model]
  set arrivals [plan_clock_arrivals $model $plan]
  set warnings {}
  foreach master [lsort [dict keys [dict get $model masters]]] {
    set clocks [clock_ports $model $plan $master]
    set present [lmap clock $clocks {lindex $clock 0}]
    set chip [chip_port_lines $model $plan $master $constraints [lindex $clocks 0 0] $present $arrivals]
    dict for {key value} [dict get $chip delays] {
      lassign $key port kind clock flags corner
      set period [get $constraints [get $model {} clocks $clock period] clocks $clock period]
      if {$corner eq "max" && $period ne "" && $value > $period} {
        lappend warnings "$master $port: the chip SDC's $kind delay on $clock leaves [format %g [expr {$period - $value}]] ps inside the master"
      }
    }
  }
  return $warnings
}

proc kft::planner::sdc_ports {ports} {
  if {[llength $ports] == 1} {
    return "\[get_ports [list [lindex $ports 0]]\]"
  }
  return "\[get_ports [list $ports]\]"
}

# Delays and exceptions of the chip ports that reach one master, moved to
# its ports. A port HOPS partitions from the die sees the chip's external
# delay plus the hops, less the clock's own hops to the site, the maximum
# at the slow corner and the minimum at the fast one. Returns {lines L clocks C inputs I}, I
# giving the input delays {clock C max M min N} by port.
proc kft::planner::chip_port_lines {model plan master constraints main_clock present arrivals} {
  set reach [chip_port_reach $model $plan]
  set clock_ports [lmap {name info} [get $model {} clocks] {dict get $info port}]

  # chip port to this master's ports, with their hops and costs
  set mapped [dict create]
  dict for {chip_port list} $reach {
    foreach entry $list {
      lassign $entry inst port hops cost
      if {[dict get $model instances $inst master] eq $master} {
        dict lappend mapped $chip_port [list $inst $port $hops $cost]
      }
    }
  }

  # external delays, tightest over sites
  set delays [dict create]
  set used_clocks {}
  foreach chip_port [lsort -dictionary [dict keys $mapped]] {
    if {$chip_port in $clock_ports} {
      continue
    }
    foreach record [get $constraints {} delays $chip_port] {
      set kind [dict get $record kind]
      set clock [dict get $record clock]
      lappend used_clocks $clock
      set corners [expr {[dict get $record corner] eq "both" ? {max min} : [dict get $record corner]}]
      foreach entry [dict get $mapped $chip_port] {
        lassign $entry inst port hops cost
        set shift [dict create]
        foreach corner {max min} {
          set arrival [get $arrivals 0 $clock $inst $corner]
          set data [dict get $cost $corner]
          dict set shift $corner [expr {$kind eq "input" ? $data - $arrival : $data + $arrival}]
        }
        set late [dict get $shift max]
        set early [dict get $shift min]
        foreach corner $corners {
          set value [expr {[dict get $record value] + ($corner eq "max" ? $late : $early)}]
          set key [list $port $kind $clock [dict get $record flags] $corner]
          if {[dict exists $delays $key]} {
            set old [dict get $delays $key]
            set value [expr {$corner eq "max" ? max($old, $value) : min($old, $value)}]
          }
          dict set delays $key $value
        }
      }
    }
  }
  set lines {}
  set timed [dict create]
  set inputs [dict create]
  foreach key [lsort -dictionary [dict keys $delays]] {
    lassign $key port kind clock flags corner
    set value [format %g [dict get $delays $key]]
    set add [expr {[dict exists $timed $port $corner] ? " -add_delay" : ""}]
    dict set timed $port $corner 1
    if {$kind eq "input" && $add eq ""} {
      dict set inputs $port clock $clock
      dict set inputs $port $corner $value
    }
    lappend lines "set_${kind}_delay -clock $clock[join [linsert $flags 0 {}] { }] -$corner $value$add [sdc_ports [list $port]]"
  }

  # exceptions on ports of this master
  set bound [dict create]
  foreach exception [get $constraints {} exceptions] {
    set words [list [dict get $exception command] {*}[dict get $exception flags]]
    set ignore [expr {"-ignore_clock_latency" in [dict get $exception flags]}]
    set keep 1
    set shifts [dict create]
    foreach side {from to} {
      lassign [dict get $exception $side] kind objects
      if {$kind eq ""} {
        continue
      }
      if {$kind eq "clocks"} {
        foreach name $objects {
          if {$name ni $present} {
            set keep 0
          }
        }
        lappend words -$side "\[get_clocks [list $objects]\]"
        continue
      }
      set ports {}
      foreach chip_port $objects {
        foreach entry [get $mapped {} $chip_port] {
          lassign $entry inst port hops cost
          lappend ports $port
          foreach corner {max min} {
            dict lappend shifts $side/$corner {*}[exception_shifts $side $ignore [dict exists $timed $port] \
              [dict get $cost $corner] [port_clocks $delays $port $corner $main_clock] $arrivals $inst $corner]
          }
          if {$chip_port ni $clock_ports && ![dict exists $timed $port]} {
            dict set bound $port 1
          }
        }
      }
      set ports [lsort -unique $ports]
      if {[llength $ports] == 0} {
        set keep 0
        break
      }
      lappend words -$side [sdc_ports $ports]
    }
    if {!$keep || ([dict get $exception from] eq "" && [dict get $exception to] eq "")} {
      continue
    }
    # Each end at its tightest site and clock: the largest shift for a
    # maximum, the smallest for a minimum
    set value [dict get $exception value]
    set command [dict get $exception command]
    if {$command in {set_max_delay set_min_delay}} {
      set corner [expr {$command eq "set_max_delay" ? "max" : "min"}]
      set total 0
      foreach side {from to} {
        set list [get $shifts {} $side/$corner]
        if {[llength $list]} {
          set total [expr {$total + ($corner eq "max" ? [tcl::mathfunc::max {*}$list] : [tcl::mathfunc::min {*}$list])}]
        }
      }
      set value [format %g [expr {$value - $total}]]
    }
    if {$value ne ""} {
      set words [linsert $words 1 $value]
    }
    set named {}
    foreach side {from to} {
      lassign [dict get $exception $side] kind objects
      if {$kind ne ""} {
        lappend named "$side [string trimright $kind s] [join $objects {, }]"
      }
    }
    lappend lines "# exception of the chip SDC [join $named], moved to this master" [join $words " "]
  }

  # A port bound only by exceptions gets a zero delay on the main clock, so
  # its paths have a start clock and the exceptions apply to them.
  set ideal {}
  foreach port [lsort -dictionary [dict keys $bound]] {
    if {[dict exists $timed $port] || $main_clock eq ""} {
      continue
    }
    set kind [get $model output masters $master ports $port direction]
    lappend ideal "set_${kind}_delay -clock $main_clock 0 [sdc_ports [list $port]]"
    if {$kind eq "input"} {
      dict set inputs $port [dict create clock $main_clock max 0 min 0]
    }
  }

  # drives and loads of the ports at the die edge
  set edge_lines {}
  foreach chip_port [lsort -dictionary [dict keys $mapped]] {
    foreach entry [dict get $mapped $chip_port] {
      lassign $entry inst port hops
      if {$hops} {
        continue
      }
      if {[dict exists $constraints drives $chip_port]} {
        lappend edge_lines "set_driving_cell [dict get $constraints drives $chip_port] [sdc_ports [list $port]]"
      }
      if {[dict exists $constraints loads $chip_port]} {
        lappend edge_lines "set_load [dict get $constraints loads $chip_port] [sdc_ports [list $port]]"
      }
    }
  }
  lappend lines {*}[lsort -unique $edge_lines]
  return [dict create lines $lines ideal $ideal clocks [lsort -unique $used_clocks] inputs $inputs \
    delays $delays]
}

# Clocks of the delays moved onto one port at one corner, or the main
# clock for a port that only exceptions bind
proc kft::planner::port_clocks {delays port corner main_clock} {
  set clocks {}
  foreach key [dict keys $delays] {
    if {[lindex $key 0] eq $port && [lindex $key 4] eq $corner} {
      lappend clocks [lindex $key 2]
    }
  }
  if {![llength $clocks] && $main_clock ne ""} {
    lappend clocks $main_clock
  }
  return [lsort -unique $clocks]
}

# What a chip exception's value loses on a master port, at one corner, for
# each clock that launches or captures there. A moved delay already holds the
# hops and the site's clock offset A, so with -ignore_clock_latency a path
# from the port loses A and one to the port gains it, and with clock latency
# counted nothing changes. A port that only exceptions bind starts or ends
# at zero, so it loses the hops D, less A or plus A when latency counts.
proc kft::planner::exception_shifts {side ignore moved hops clocks arrivals inst corner} {
  set result {}
  foreach clock $clocks {
    set offset [get $arrivals 0 $clock $inst $corner]
    if {$moved} {
      set value [expr {$ignore ? ($side eq "from" ? $offset : -$offset) : 0}]
    } else {
      set value [expr {$ignore ? $hops : ($side eq "from" ? $hops - $offset : $hops + $offset)}]
    }
    lappend result $value
  }
  return $result
}

# Uncertainty of one clock at setup or hold in the chip SDC
proc kft::planner::clock_uncertainty {constraints clock check} {
  set value 0
  foreach record [get $constraints {} uncertainty] {
    if {$clock in [dict get $record clocks] && [dict get $record corner] in [list both $check]} {
      set value [dict get $record value]
    }
  }
  return $value
}

proc kft::master_sdc {model plan master} {
  set clocks [kft::planner::clock_ports $model $plan $master]
  set constraints [kft::planner::constraints $model]
  set arrivals [kft::planner::plan_clock_arrivals $model $plan]
  set main_clock [lindex $clocks 0 0]
  set clock_ports [lmap clock $clocks {lindex $clock 2}]
  set present [lmap clock $clocks {lindex $clock 0}]
  set chip [kft::planner::chip_port_lines $model $plan $master $constraints $main_clock $present $arrivals]
  set chip_clocks [dict get $chip clocks]

  # clocks, with virtual ones for chip-port delays on clocks that stay away
  set text "# $master boundary constraints from kahoolawe-ft, times in ps\n"
  if {[llength $clocks] || [llength $chip_clocks]} {
    append text "\n# clocks\n"
  }
  foreach clock $clocks {
    lassign $clock name period port
    set waveform [kft::planner::get $constraints {} clocks $name waveform]
    set option [expr {[llength $waveform] ? " -waveform [list $waveform]" : ""}]
    append text "create_clock -name $name -period $period$option \[get_ports [list $port]\]\n"
  }
  foreach name $chip_clocks {
    if {$name in $present} {
      continue
    }
    set period [kft::planner::get $constraints [kft::planner::get $model {} clocks $name period] clocks $name period]
    if {$period eq ""} {
      kft::planner::input_error config "chip SDC times a port of $master on clock $name, which it does not create"
    }
    append text "create_clock -name $name -period $period\n"
    lappend present $name
  }
  foreach record [kft::planner::get $constraints {} uncertainty] {
    set names [lmap name [dict get $record clocks] {expr {$name in $present ? $name : [continue]}}]
    if {[llength $names]} {
      set corner [dict get $record corner]
      set option [expr {$corner eq "both" ? "" : " -$corner"}]
      append text "set_clock_uncertainty$option [format %g [dict get $record value]] \[get_clocks [list $names]\]\n"
    }
  }
  foreach record [kft::planner::get $constraints {} groups] {
    set groups {}
    foreach group [dict get $record groups] {
      set names [lmap name $group {expr {$name in $present ? $name : [continue]}}]
      if {[llength $names]} {
        lappend groups "-group \[get_clocks [list $names]\]"
      }
    }
    if {[llength $groups] > 1} {
      append text "set_clock_groups -[dict get $record kind] [join $groups " "]\n"
    }
  }

  # Block environment
  #
  # Derates, driving cells and loads are the team's, not the plan's, so they come
  # verbatim from the block_environment file and hold for every master alike.
  set environment [kft::planner::get $model {} settings block_environment]
  if {$environment ne ""} {
    set handle [open $environment]
    append text "\n# environment, from [file tail $environment]\n[string trim [read $handle]]\n"
    close $handle
  }

  # boundary budgets
  set budgets [kft::planner::get $plan {} budgets $master]
  set input_delay [dict get $chip inputs]
  if {$main_clock ne "" && [dict size $budgets]} {
    set period [lindex $clocks 0 1]
    append text "\n# ports, at every site\n"
    foreach port [lsort -dictionary [dict keys $budgets]] {
      if {$port eq "feed"} {
        continue
      }
      set max [dict get $budgets $port max]
      set min [dict get $budgets $port min]
      set kind output
      if {[dict exists $model masters $master ports $port]
          && [dict get $model masters $master ports $port direction] eq "input"} {
        set kind input
        dict set input_delay $port [dict create clock $main_clock max [expr {$period - $max}] min [expr {-$min}]]
      }
      set ports "\[get_ports [list $port]\]"
      append text "set_${kind}_delay -clock $main_clock -max [format %g [expr {$period - $max}]] $ports\n"
      append text "set_${kind}_delay -clock $main_clock -min [format %g [expr {-$min}]] $ports\n"
    }
  }

  # Feedthroughs and taps. A tap that starts at a port with its own input
  # delay is held by output delays on its exit, counted like that input's.
  set limits {}
  set marks [dict get $chip ideal]
  set tap_lines {}
  set chip_lines [dict get $chip lines]
  dict for {pair limit} [kft::planner::get $budgets {} feed] {
    lassign $pair from to
    set max [format %g [dict get $limit max]]
    set min [format %g [dict get $limit min]]
    set from_ports "\[get_ports [list $from]\]"
    set to_ports "\[get_ports [list $to]\]"
    set own [kft::planner::get $input_delay {} $from]
    if {$main_clock ne "" && $from ni $clock_ports && [dict exists $own min]} {
      set clock [dict get $own clock]
      set period [kft::planner::get $constraints [kft::planner::get $model {} clocks $clock period] \
        clocks $clock period]
      set setup [kft::planner::clock_uncertainty $constraints $clock setup]
      set hold [kft::planner::clock_uncertainty $constraints $clock hold]
      set lines [list \
        "set_output_delay -clock $clock -max [format %g [expr {$period - [dict get $own max] - $max - $setup}]] $to_ports" \
        "set_output_delay -clock $clock -min [format %g [expr {$hold - [dict get $own min] - $min}]] $to_ports"]
      if {[dict exists $chip inputs $from]} {
        lappend chip_lines {*}$lines
      } else {
        lappend tap_lines {*}$lines
      }
      continue
    }
    if {$main_clock ne ""} {
      if {![dict exists $model masters $master ports $from]} {
        lappend marks "set_input_delay -clock $main_clock 0 $from_ports"
      }
      lappend marks "set_output_delay -clock $main_clock 0 $to_ports"
    }
    lappend limits "set_max_delay $max -ignore_clock_latency -from $from_ports -to $to_ports"
    lappend limits "set_min_delay $min -ignore_clock_latency -from $from_ports -to $to_ports"
  }
  if {[llength $tap_lines]} {
    append text "\n# taps from own inputs\n[join $tap_lines \n]\n"
  }

  # tie outputs are constants
  if {$main_clock ne ""} {
    foreach tie [dict get $plan ties masters] {
      if {[dict get $tie master] eq $master} {
        lappend marks "set_output_delay -clock $main_clock 0 \[get_ports [list [dict get $tie port]]\]"
      }
    }
  }

  set text [kft::planner::referenced_delays $model $text $clocks]

  # The chip SDC times its ports against the clock at the die, and the
  # hops and clock arrival of the site are already in these delays, so they
  # stay off the master's mean clock arrival.
  if {[llength $chip_lines]} {
    append text "\n# chip ports, on the clock itself\n[join $chip_lines \n]\n"
  }
  if {[llength $marks] || [llength $limits]} {
    append text "\n# feedthroughs, clock taps and ties, on the ideal clock\n"
    append text "# These zero delays only make the ports count as constrained, and the\n"
    append text "# limits below override them. They stay off the mean clock arrival,\n"
    append text "# because -ignore_clock_latency keeps a reference pin's arrival.\n"
    append text [join [concat [lsort -unique $marks] $limits] \n]\n
  }
  return $text
}

# Port delays against the master's own clock arrival
#
# With a clock_reference file, the budget delays on a clock that enters the
# master count from [at_mean_arrival CLOCK], which that file defines. Before
# the tree is built this is the plain clock; after it, the delays follow the
# tree, so a minimum budget does not turn into a hold miss of the whole
# insertion delay at every registered input.
proc kft::planner::referenced_delays {model text clocks} {
  set reference [kft::planner::get $model {} settings clock_reference]
  if {$reference eq "" || ![llength $clocks]} {
    return $text
  }
  set header "source [list $reference]\n"
  set map {}
  foreach clock $clocks {
    set name [lindex $clock 0]
    append header "set kft_clock($name) \[at_mean_arrival [list $name]\]\n"
    lappend map "_delay -clock $name " "_delay {*}\$kft_clock($name) "
  }
  set lines {}
  set first -1
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      set line [string map $map $line]
      if {$first < 0 && [string first "kft_clock(" $line] >= 0} {
        set first [llength $lines]
        while {$first > 0 && [string match "#*" [lindex $lines $first-1]]} {
          incr first -1
        }
      }
    }
    lappend lines $line
  }
  if {$first < 0} {
    set first [llength $lines]
  }
  return [join [linsert $lines $first {*}[split [string trimright $header \n] \n]] \n]
}

proc kft::write_sdc {model plan master file} {
  kft::planner::write_file $file [kft::master_sdc $model $plan $master]
}
