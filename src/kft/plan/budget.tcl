# Boundary budgets

namespace eval kft::planner {}

# Pin position in the master frame, in database units
proc kft::planner::frame_point {model pins master port} {
  lassign [dict get $model masters $master size] w h
  set pin [dict get $pins $master $port]
  set pos [dict get $pin pos]
  switch -- [dict get $pin edge] {
    W { return [list 0 $pos] }
    E { return [list $w $pos] }
    S { return [list $pos 0] }
    N { return [list $pos $h] }
  }
}

# Manhattan distance between two pins of a master, in um
proc kft::planner::pair_length {model pins master from to} {
  lassign [frame_point $model $pins $master $from] x1 y1
  lassign [frame_point $model $pins $master $to] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([dict get $model dbu])}]
}

# Cost of a pair of length L at both corners, to 0.1 ps, one fixed delay a
# stage. KIND clock takes the clock hop settings. Only one stage of a clock
# pass drives the next partition's clock root, so where clock_stage_delay
# is set, every other stage costs that instead.
proc kft::planner::pair_cost {settings length {kind data}} {
  set prefix [expr {$kind eq "clock" ? "clock_" : ""}]
  set stages [stage_count $settings $length]
  set staged [expr {$kind eq "clock" && [get $settings {} clock_stage_delay] ne ""}]
  set result [dict create]
  foreach corner {max min} {
    set delay [dict get $settings ${prefix}hop_delay $corner]
    if {$staged} {
      set delay [expr {$delay + ($stages - 1) * [dict get $settings clock_stage_delay $corner]}]
    } else {
      set delay [expr {$stages * $delay}]
    }
    set value [expr {$delay + [dict get $settings ${prefix}hop_wire $corner] * $length}]
    dict set result $corner [expr {round($value * 10) / 10.0}]
  }
  return $result
}

# Costs of the exits of one feed or tap hop, by the instance or chip port
# each leads to. On a data path a tap also pays tap_delay. A clock hop takes
# the clock pair cost at both corners and no tap_delay.
proc kft::planner::exit_costs {model pins hop kind} {
  set settings [settings $model]
  set master [dict get $hop master]
  set result [dict create]
  foreach out [dict get $hop out] target [dict get $hop to] {
    set length [pair_length $model $pins $master [dict get $hop in] $out]
    if {$kind eq "clock"} {
      dict set result $target [pair_cost $settings $length clock]
      continue
    }
    set cost [pair_cost $settings $length]
    if {[dict get $hop kind] eq "tap"} {
      foreach corner {max min} {
        set value [expr {[dict get $cost $corner] + [dict get $settings tap_delay $corner]}]
        dict set cost $corner [expr {round($value * 10) / 10.0}]
      }
    }
    dict set result $target $cost
  }
  return $result
}

# Exit costs of the feed and tap hops of one net, by instance
proc kft::planner::net_hop_costs {model pins hops {kind data}} {
  set result [dict create]
  foreach hop $hops {
    if {[dict get $hop kind] ni {feed tap}} {
      continue
    }
    if {![dict exists $hop to] || [llength [dict get $hop to]] != [llength [dict get $hop out]]} {
      input_error config "the hop at [dict get $hop inst] does not say where each output leads; plan again"
    }
    dict set result [dict get $hop inst] [exit_costs $model $pins $hop $kind]
  }
  return $result
}

# Sum of the hop costs strictly between an instance and the root of a tree
# walked through PARENT, up to STOP, each hop at the exit the walk came by
proc kft::planner::path_cost {parent costs inst stop} {
  set total {max 0 min 0}
  set came $inst
  set walk [lindex [dict get $parent $inst] 0]
  while {$walk ne "" && $walk ne $stop} {
    if {[dict exists $costs $walk]} {
      set cost [dict get $costs $walk $came]
      foreach corner {max min} {
        dict set total $corner [expr {[dict get $total $corner] + [dict get $cost $corner]}]
      }
    }
    set came $walk
    set walk [lindex [dict get $parent $walk] 0]
  }
  return $total
}

# Clock hops from the clock's entry to every instance it reaches
proc kft::planner::clock_depths {model nets routes clock} {
  set port [dict get $model clocks $clock port]
  dict for {name net} $nets {
    if {[dict get $net driver] eq [list {} $port] && [dict exists $routes $name]} {
      set route [dict get $routes $name]
      set tree [root_tree [dict get $route root] [dict get $route edges]]
      set depth [dict create [dict get $route root] 0]
      foreach node [dict get $tree order] {
        foreach child [dict get $tree children $node] {
          dict set depth [lindex $child 0] [expr {[dict get $depth $node] + 1}]
        }
      }
      return [list $name $depth]
    }
  }
  return {}
}

# Clock arrival offsets {max A min B} of every instance that a clock
# reaches: the costs of the clock hops between the clock's entry and it.
# HOPS gives each net's hop list.
proc kft::planner::clock_arrivals {model nets routes hops pins clock} {
  set found [clock_depths $model $nets $routes $clock]
  if {![llength $found]} {
    return {}
  }
  set name [lindex $found 0]
  set route [dict get $routes $name]
  set tree [root_tree [dict get $route root] [dict get $route edges]]
  set costs [net_hop_costs $model $pins [dict get $hops $name] clock]
  set result [dict create]
  foreach inst [dict keys [lindex $found 1]] {
    dict set result $inst [path_cost [dict get $tree parent] $costs $inst ""]
  }
  return [list $name $result]
}

# A crossing path from a register in the driver to one in the sink is cut
# into the driver's part, one part per hop and the sink's part. Setup is
# budgeted at the slow corner and hold at the fast one.
proc kft::planner::budgets {model nets routes slots plans pins} {
  set settings [settings $model]
  set margin [dict get $settings clock_margin]
  set hops [dict map {name plan} $plans {dict get $plan hops}]

  set arrivals [dict create]
  set clock_nets {}
  foreach clock [lsort [dict keys [get $model {} clocks]]] {
    set found [clock_arrivals $model $nets $routes $hops $pins $clock]
    if {[llength $found]} {
      dict set arrivals $clock [lindex $found 1]
      lappend clock_nets [lindex $found 0]
    }
  }

  # With hold_reserve, half of the slow cost of the sink's hold repair (its
  # ask and the reserve at the fast corner, times corner_ratio) moves from
  # the driver's half to the sink's, as far as the driver keeps
  # output_reserve
  set ratio [dict get $settings corner_ratio]
  set reserve [get $settings {} hold_reserve]
  set output_reserve [get $settings 0 output_reserve]

  set result [dict create]
  set sources [dict create]
  set warnings {}
  dict for {name net} $nets {
    if {[dict get $net status] ne "planned" || $name in $clock_nets || ![dict exists $routes $name]} {
      continue
    }
    lassign [dict get $net driver] driver port
    if {$driver eq ""} {
      continue
    }
    set sinks [lmap s [dict get $net sinks] {expr {[lindex $s 0] eq "" ? [continue] : $s}}]
    if {[llength $sinks] != [llength [dict get $net sinks]]} {
      continue
    }
    set clock ""
    dict for {candidate arrival} $arrivals {
      set reaches [dict exists $arrival $driver]
      foreach sink $sinks {
        set reaches [expr {$reaches && [dict exists $arrival [lindex $sink 0]]}]
      }
      if {$reaches} {
        set clock $candidate
        break
      }
    }
    if {$clock eq ""} {
      continue
    }
    set arrival [dict get $arrivals $clock]
    set period [dict get $model clocks $clock period]
    set route [dict get $routes $name]
    set tree [root_tree [dict get $route root] [dict get $route edges]]
    set costs [net_hop_costs $model $pins [dict get $hops $name]]
    set driver_master [dict get $model instances $driver master]
    set outs [dict create]
    foreach hop [dict get $hops $name] {
      if {[dict get $hop kind] eq "driver" && [dict get $hop inst] ne ""} {
        dict set outs [dict get $hop inst] [lsort -unique [concat [list $port] [dict get $hop out]]]
      }
    }
    foreach sink $sinks {
      lassign $sink inst sink_port
      set data [path_cost [dict get $tree parent] $costs $inst $driver]
      set launch [dict get $arrival $driver]
      set capture [dict get $arrival $inst]
      set late [expr {[dict get $data max] + [dict get $launch max] - [dict get $capture max]}]
      set early [expr {[dict get $capture min] - [dict get $launch min] - [dict get $data min]}]
      set available [expr {$period * (1.0 - $margin) - $late}]
      set half [expr {int(floor($available / 2.0 + 1e-9))}]
      set hold [expr {round(max(0, $early) * 10) / 10.0}]
      if {$half < 0} {
        lappend warnings "$name: $available ps left for the ends of $driver to $inst"
      }
      set sink_share $half
      set driver_share $half
      if {$reserve ne "" && $half > $output_reserve} {
        set repair [expr {int(ceil($ratio * ($hold + $reserve) / 2.0 - 1e-9))}]
        set moved [expr {min($repair, $half - $output_reserve)}]
        set sink_share [expr {$half + $moved}]
        set driver_share [expr {$half - $moved}]
      }
      set sink_master [dict get $model instances $inst master]
      foreach out [dict get $outs $driver] {
        tighten result sources $driver_master $out $driver_share 0 "$name at $driver"
      }
      tighten result sources $sink_master $sink_port $sink_share $hold "$name at $inst"
    }
  }

  # Hold repair at the fast corner costs about corner_ratio times as much
  # at the slow one, where the same port must still meet its maximum, which
  # may come from another site.
  foreach master [lsort [dict keys $result]] {
    foreach port [lsort -dictionary [dict keys [dict get $result $master]]] {
      set budget [dict get $result $master $port]
      set fast_hold [dict get $budget min]
      if {$reserve ne "" && [get $model {} masters $master ports $port direction] eq "input"} {
        set fast_hold [expr {$fast_hold + $reserve}]
      }
      set slow_hold [expr {$fast_hold * $ratio}]
      if {$fast_hold > 0 && $slow_hold > [dict get $budget max]} {
        set from [dict get $sources $master $port]
        lappend warnings "$master $port: holds $fast_hold ps at the fast corner\
          ([dict get $from min]), about [format %g $slow_hold] ps slow, over its maximum of\
          [dict get $budget max] ps ([dict get $from max])"
      }
    }
  }

  # Slot and tap limits. Timed alone, a master sees the stage before the
  # input as well, and a tap's input also drives the master's own logic.
  dict for {master list} $slots {
    dict for {slot info} $list {
      # A clock tap's maximum follows the clock cost it was planned with
      set clock_tap 0
      foreach user [dict get $info users] {
        if {[lindex $user 0] in $clock_nets && [dict get $info kind] eq "tap"} {
          set clock_tap 1
        }
      }
      foreach pair [dict get $info pairs] {
        lassign $pair from to
        if {[dict exists $model masters $master ports $from direction]
            && [dict get $model masters $master ports $from direction] eq "output"} {
          continue
        }
        set length [pair_length $model $pins $master $from $to]
        set limit [pair_cost $settings $length]
        if {$clock_tap} {
          dict set limit max [dict get [pair_cost $settings $length clock] max]
        }
        foreach corner {max min} {
          set extra [dict get $settings hop_delay $corner]
          if {[dict get $info kind] eq "tap"} {
            set extra [expr {$extra + [dict get $settings tap_delay $corner]}]
          }
          dict set limit $corner [expr {round(([dict get $limit $corner] + $extra) * 10) / 10.0}]
        }
        dict set result $master feed $pair $limit
      }
    }
  }
  return [list $result $warnings]
}

# A port keeps the smallest maximum and the largest minimum over its paths,
# and SOURCES the path that set each
proc kft::planner::tighten {result_var sources_var master port max min path} {
  upvar 1 $result_var result $sources_var sources
  if {![dict exists $result $master $port]} {
    dict set result $master $port [dict create max $max min $min]
    dict set sources $master $port [dict create max $path min $path]
    return
  }
  if {$max < [dict get $result $master $port max]} {
    dict set result $master $port max $max
    dict set sources $master $port max $path
  }
  if {$min > [dict get $result $master $port min]} {
    dict set result $master $port min $min
    dict set sources $master $port min $path
  }
}
