# Boundary budgets

namespace eval kft::planner {}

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

# A crossing path from a register in the driver to one in the sink is cut
# into the driver's part, one part per hop and the sink's part. Each site's
# clock is late by its own clock hops, at the same corner as the data hops.
proc kft::planner::budgets {model nets routes slots plans} {
  set settings [settings $model]
  set margin [dict get $settings clock_margin]
  set hop_max [dict get $settings hop_delay max]
  set hop_min [dict get $settings hop_delay min]

  set trees [dict create]
  set clock_nets {}
  foreach clock [lsort [dict keys [get $model {} clocks]]] {
    set found [clock_depths $model $nets $routes $clock]
    if {[llength $found]} {
      dict set trees $clock [lindex $found 1]
      lappend clock_nets [lindex $found 0]
    }
  }

  set result [dict create]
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
    dict for {candidate depth} $trees {
      set reaches [dict exists $depth $driver]
      foreach sink $sinks {
        set reaches [expr {$reaches && [dict exists $depth [lindex $sink 0]]}]
      }
      if {$reaches} {
        set clock $candidate
        break
      }
    }
    if {$clock eq ""} {
      continue
    }
    set depth [dict get $trees $clock]
    set period [dict get $model clocks $clock period]
    set route [dict get $routes $name]
    set tree [root_tree [dict get $route root] [dict get $route edges]]
    set level [dict create $driver 0]
    foreach node [dict get $tree order] {
      foreach child [dict get $tree children $node] {
        dict set level [lindex $child 0] [expr {[dict get $level $node] + 1}]
      }
    }
    set driver_master [dict get $model instances $driver master]
    set outs [dict create]
    foreach hop [dict get $plans $name hops] {
      if {[dict get $hop kind] eq "driver" && [dict get $hop inst] ne ""} {
        dict set outs [dict get $hop inst] [lsort -unique [concat [list $port] [dict get $hop out]]]
      }
    }
    foreach sink $sinks {
      lassign $sink inst sink_port
      set hops [expr {[dict get $level $inst] - 1}]
      set launch [dict get $depth $driver]
      set capture [dict get $depth $inst]
      set late [expr {max(($hops + $launch - $capture) * $hop_max, ($hops + $launch - $capture) * $hop_min)}]
      set available [expr {$period * (1.0 - $margin) - $late}]
      set half [expr {int(floor($available / 2.0))}]
      set early [expr {max(0, ($capture - $launch - $hops) * $hop_max, ($capture - $launch - $hops) * $hop_min)}]
      if {$half < 0} {
        lappend warnings "$name: $available ps left for the ends of $driver to $inst"
      }
      set sink_master [dict get $model instances $inst master]
      foreach out [dict get $outs $driver] {
        set result [tighten $result $driver_master $out $half 0]
      }
      set result [tighten $result $sink_master $sink_port $half $early]
    }
  }

  # feedthroughs and taps are held to the hop delay
  dict for {master list} $slots {
    dict for {slot info} $list {
      foreach pair [dict get $info pairs] {
        if {[dict exists $model masters $master ports [lindex $pair 0] direction]
            && [dict get $model masters $master ports [lindex $pair 0] direction] eq "output"} {
          continue
        }
        dict set result $master feed $pair [dict create max $hop_max min $hop_min]
      }
    }
  }
  return [list $result $warnings]
}

proc kft::planner::tighten {result master port max min} {
  if {[dict exists $result $master $port]} {
    set old [dict get $result $master $port]
    set max [expr {min($max, [dict get $old max])}]
    set min [expr {max($min, [dict get $old min])}]
  }
  dict set result $master $port [dict create max $max min $min]
  return $result
}
