# Pins in chip coordinates, and classes resolved again from their anchors

namespace eval kft::planner {}

proc kft::planner::pin_point {model inst pin} {
  set edge [dict get $pin edge]
  lassign [along $model $inst $edge] a sigma
  set along [expr {$a + $sigma * [dict get $pin pos]}]
  lassign [box $model $inst] x0 y0 x1 y1
  switch -- [chip_side $edge [dict get $model instances $inst orient]] {
    W { return [list $x0 $along] }
    E { return [list $x1 $along] }
    S { return [list $along $y0] }
    N { return [list $along $y1] }
  }
}

proc kft::chip_pins {model plan} {
  set result [dict create]
  foreach inst [lsort -dictionary [dict keys [dict get $model instances]]] {
    set master [dict get $model instances $inst master]
    dict set result $inst [dict create]
    if {![dict exists $plan pins $master]} {
      continue
    }
    dict for {port pin} [dict get $plan pins $master] {
      lassign [kft::planner::pin_point $model $inst $pin] x y
      dict set result $inst $port [dict create layer [dict get $pin layer] x $x y $y]
    }
  }
  return $result
}

proc kft::planner::stretch_at {geometry inst edge chip} {
  foreach stretch [dict get $geometry stretches $inst $edge] {
    if {$chip >= [dict get $stretch lo] && $chip <= [dict get $stretch hi]} {
      return $stretch
    }
  }
  return {}
}

proc kft::planner::in_shadow {geometry master edge pos} {
  foreach shadow [dict get $geometry shadows $master $edge] {
    lassign $shadow name lo hi
    if {$pos >= $lo && $pos <= $hi} {
      return $name
    }
  }
  return ""
}

proc kft::resolve {model plan} {
  set model [dict replace $model settings [kft::planner::settings $model]]
  set geometry [kft::planner::geometry $model]
  set sites [kft::planner::sites $model]

  # members of every class by master edge
  set by_class [dict create]
  dict for {master list} [dict get $plan pins] {
    dict for {port pin} $list {
      dict lappend by_class [dict get $pin class] [list $master [dict get $pin edge] $port [dict get $pin pos]]
    }
  }

  set pins [dict get $plan pins]
  set classes [dict get $plan classes]
  foreach id [lsort [dict keys $classes]] {
    set record [dict get $classes $id]
    set layer [dict get $record layer]
    set members [kft::planner::get $by_class {} $id]
    set chip [kft::planner::anchor_position $model $geometry [dict get $record anchor] $layer $id]
    set interface [dict get $geometry interfaces [dict get $record anchor interface]]

    # Positions spread from the anchor to the pins that face known ones.
    # Where several pins of the class share a master edge, the one nearest
    # its planned position takes the derived one.
    set known [dict create]
    set derived [dict create]
    foreach side {a b} {
      set inst [dict get $interface $side inst]
      if {$inst eq "die"} {
        continue
      }
      set edge [dict get $interface $side edge]
      lassign [kft::planner::along $model $inst $edge] a sigma
      dict lappend derived "[dict get $model instances $inst master]|$edge" [expr {$sigma * ($chip - $a)}]
    }
    while 1 {
      set added 0
      foreach member $members {
        lassign $member master edge port old
        if {[dict exists $known $master|$port] || ![dict exists $derived "$master|$edge"]} {
          continue
        }
        set best {}
        foreach pos [dict get $derived "$master|$edge"] {
          if {$best eq "" || abs($pos - $old) < abs($best - $old)} {
            set best $pos
          }
        }
        dict set known $master|$port $best
        incr added
        foreach inst [dict get $sites $master] {
          lassign [kft::planner::along $model $inst $edge] a sigma
          set point [expr {$a + $sigma * $best}]
          set stretch [kft::planner::stretch_at $geometry $inst $edge $point]
          if {$stretch eq "" || [dict get $stretch kind] ne "iface"} {
            continue
          }
          set other [dict get $stretch other]
          set other_edge [dict get $stretch other_edge]
          lassign [kft::planner::along $model $other $other_edge] a2 sigma2
          dict lappend derived "[dict get $model instances $other master]|$other_edge" [expr {$sigma2 * ($point - $a2)}]
        }
      }
      if {!$added} {
        break
      }
    }

    foreach member $members {
      lassign $member master edge port old
      if {![dict exists $known $master|$port]} {
        kft::planner::replay_error partner "class $id: $port of $master no longer meets its partner"
      }
      set pos [dict get $known $master|$port]
      set length [kft::planner::edge_length $model $master $edge]
      if {$pos < 0 || $pos > $length} {
        kft::planner::replay_error partner "class $id: $port of $master falls off its edge $edge"
      }
      set shadow [kft::planner::in_shadow $geometry $master $edge $pos]
      if {$shadow ne ""} {
        kft::planner::replay_error shadow "class $id: $port of $master lies in the shadow of $shadow"
      }
      set tracks [dict get $model masters $master tracks $layer]
      if {($pos - [dict get $tracks start]) % [dict get $tracks step]} {
        kft::planner::replay_error partner "class $id: $port of $master is off the $layer tracks"
      }
      # the facing side must be clear at every site too
      foreach inst [dict get $sites $master] {
        lassign [kft::planner::along $model $inst $edge] a sigma
        set point [expr {$a + $sigma * $pos}]
        set stretch [kft::planner::stretch_at $geometry $inst $edge $point]
        if {$stretch eq "" || [dict get $stretch kind] ne "iface"} {
          continue
        }
        set other [dict get $stretch other]
        set other_edge [dict get $stretch other_edge]
        set other_master [dict get $model instances $other master]
        lassign [kft::planner::along $model $other $other_edge] a2 sigma2
        set shadow [kft::planner::in_shadow $geometry $other_master $other_edge [expr {$sigma2 * ($point - $a2)}]]
        if {$shadow ne ""} {
          kft::planner::replay_error shadow "class $id: $port of $master at $inst faces the shadow of $shadow in $other"
        }
      }
      dict set pins $master $port pos $pos
    }
    dict set classes $id chip $chip
  }

  # every crossing of a planned net still meets on its own interface
  set resolved [dict replace $plan pins $pins classes $classes \
    interfaces [lmap id [lsort [dict keys [dict get $geometry interfaces]]] {dict get $geometry interfaces $id}]]
  set points [kft::chip_pins $model $resolved]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] ne "planned"} {
      continue
    }
    set outs [dict create]
    foreach hop [dict get $net hops] {
      dict set outs [dict get $hop inst] [dict get $hop out]
    }
    foreach hop [dict get $net hops] {
      set inst [dict get $hop inst]
      set from [dict get $hop from]
      if {$inst eq "" || $from eq "" || [dict get $hop in] eq ""} {
        continue
      }
      set master [dict get $hop master]
      set pin [dict get $pins $master [dict get $hop in]]
      set point [dict get $points $inst [dict get $hop in]]
      set met 0
      if {$from eq "die"} {
        lassign [kft::planner::along $model $inst [dict get $pin edge]] a sigma
        set stretch [kft::planner::stretch_at $geometry $inst [dict get $pin edge] \
          [expr {$a + $sigma * [dict get $pin pos]}]]
        set met [expr {$stretch ne "" && [dict get $stretch kind] eq "die"}]
      } else {
        foreach out [dict get $outs $from] {
          if {[dict get $points $from $out] eq $point} {
            set met 1
          }
        }
      }
      if {!$met} {
        kft::planner::replay_error partner "class [dict get $pin class]: net $name no longer meets its partner where it enters $inst from $from"
      }
    }
  }
  return $resolved
}
