# Tie-offs, pins and anchors of placed classes

namespace eval kft::planner {}

proc kft::planner::footprint_direction {class key} {
  set e [dict get $class footprints $key element]
  if {$e eq ""} {
    return none
  }
  return [dict get $class members $e direction]
}

# Every unused input is driven: by a tie output added to the facing master,
# or by a top-level tie cell where it faces the die or a void.
proc kft::planner::add_ties {model classes} {
  set taken [dict create]
  dict for {master info} [dict get $model masters] {
    foreach port [dict keys [dict get $info ports]] {
      dict set taken $master [lindex [split_bit $port] 0] 1
    }
  }
  # slot ports already claim their names
  dict for {id class} $classes {
    dict for {e member} [dict get $class members] {
      dict set taken [dict get $member master] [lindex [split_bit [dict get $member port]] 0] 1
    }
  }

  set master_ties {}
  set top_ties {}
  set tie_edges [dict create]
  foreach id [lsort [dict keys $classes]] {
    set class [dict get $classes $id]
    set needs [dict create]
    foreach record [dict get $class facing] {
      lassign $record key inst kind other other_edge iface key2
      if {$kind eq "port" || [footprint_direction $class $key] ne "input"} {
        continue
      }
      set e [dict get $class footprints $key element]
      set port [dict get $class members $e port]
      if {$kind in {die void}} {
        lappend top_ties [list $inst $port $iface $id $key]
        continue
      }
      if {[footprint_direction $class $key2] eq "none"} {
        if {![dict exists $needs $key2] || [string compare $port [dict get $needs $key2]] < 0} {
          dict set needs $key2 $port
        }
      }
    }
    foreach key2 [lsort [dict keys $needs]] {
      set port [dict get $needs $key2]
      lassign [split $key2 |] master edge
      lassign [split_bit $port] bus bit
      set base "${bus}_tie"
      if {[dict exists $taken $master $base] && [get $tie_edges {} $master $base] ne $edge} {
        set base "${bus}_tie_$edge"
      }
      dict set taken $master $base 1
      dict set tie_edges $master $base $edge
      set name [bit_name $base $bit]
      set e "$master/$name"
      set footprint [dict get $class footprints $key2]
      dict set class members $e [dict create master $master port $name edge $edge direction output \
        s [dict get $footprint s] c [dict get $footprint c]]
      dict set class footprints $key2 element $e
      lappend master_ties [dict create master $master port $name value 0 input $port edge $edge class $id]
    }
    dict set classes $id $class
  }
  return [dict create classes $classes master_ties $master_ties top_ties $top_ties]
}


# Pins face each other in pairs: an output meets an input, an input meets
# a tie, and no two outputs or two inputs meet.
proc kft::planner::connections {model classes} {
  set links [dict create]
  set problems {}
  dict for {id class} $classes {
    foreach record [dict get $class facing] {
      lassign $record key inst kind other other_edge iface key2
      if {$kind ne "iface"} {
        continue
      }
      set d1 [footprint_direction $class $key]
      set d2 [footprint_direction $class $key2]
      if {$d1 eq $d2 && $d1 ne "none"} {
        lappend problems [list "class $id: two ${d1}s meet between $inst and $other" \
          [dict keys [dict get $class members]]]
        continue
      }
      if {$d1 eq "output" && $d2 eq "input"} {
        set p1 [dict get $class members [dict get $class footprints $key element] port]
        set p2 [dict get $class members [dict get $class footprints $key2 element] port]
        dict set links "$other|$p2" [list $inst $p1 $other $p2 $iface $id]
      }
    }
  }
  return [list $links $problems]
}

# Anchor of a class: the reference nearest to it on an interface it
# crosses (an end of the interface or of a shadow there), with the class on
# the far side of it, and the offset in tracks of its layer.
proc kft::planner::choose_anchor {model geometry class layer x} {
  set interfaces [dict get $geometry interfaces]
  set shadows [dict get $geometry shadows]
  set best {}
  foreach record [lsort -index 5 [dict get $class facing]] {
    lassign $record key inst kind other other_edge iface
    if {$kind ni {iface die port} || [dict get $class footprints $key element] eq ""} {
      continue
    }
    set interface [dict get $interfaces $iface]
    set inst_a [dict get $interface a inst]
    set edge_a [dict get $interface a edge]
    lassign [split $key |] master edge
    set footprint [dict get $class footprints $key]
    set pos [expr {[dict get $footprint s] * $x + [dict get $footprint c]}]
    lassign [along $model $inst $edge] a sigma
    set chip [expr {$a + $sigma * $pos}]
    foreach {ref at direction} [anchor_references $model $geometry $interface] {
      if {($direction > 0 && $chip < $at) || ($direction < 0 && $chip > $at)} {
        continue
      }
      set distance [expr {abs($chip - $at)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $iface $ref $at $direction $chip]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best distance iface ref at direction chip
  set interface [dict get $interfaces $iface]
  lassign [site_tracks $model [dict get $interface a inst] [dict get $interface a edge] $layer] base step
  set step [expr {abs($step)}]
  set first [first_track $base $step $at $direction]
  set offset [expr {$direction * ($chip - $first) / $step}]
  return [dict create interface $iface ref $ref offset $offset chip $chip]
}

# References on an interface: {REF COORDINATE DIRECTION...}, DIRECTION
# being the side on which positions count away from it
proc kft::planner::anchor_references {model geometry interface} {
  set lo [dict get $interface lo]
  set hi [dict get $interface hi]
  set result [list lo $lo 1 hi $hi -1]
  set sides [list [dict get $interface a]]
  if {[dict get $interface b inst] ne "die"} {
    lappend sides [dict get $interface b]
  }
  set names {}
  foreach side $sides {
    set inst [dict get $side inst]
    set edge [dict get $side edge]
    set master [dict get $model instances $inst master]
    lassign [along $model $inst $edge] a sigma
    foreach shadow [dict get $geometry shadows $master $edge] {
      lassign $shadow name s0 s1
      if {$name in $names} {
        continue
      }
      lappend names $name
      set c0 [expr {$a + $sigma * $s0}]
      set c1 [expr {$a + $sigma * $s1}]
      set low [expr {min($c0, $c1)}]
      set high [expr {max($c0, $c1)}]
      if {$high < $lo || $low > $hi} {
        continue
      }
      lappend result shadow:$name:lo $low -1 shadow:$name:hi $high 1
    }
  }
  return $result
}

proc kft::planner::first_track {base step at direction} {
  if {$direction > 0} {
    return [expr {$base + $step * (-((-($at - $base)) / $step))}]
  }
  return [expr {$base + $step * (($at - $base) / $step)}]
}

# Chip coordinate of an anchor in the current geometry
proc kft::planner::anchor_position {model geometry anchor layer class_id} {
  set interfaces [dict get $geometry interfaces]
  set iface [dict get $anchor interface]
  if {![dict exists $interfaces $iface]} {
    replay_error partner "class $class_id: its anchor interface $iface no longer exists"
  }
  set interface [dict get $interfaces $iface]
  set ref [dict get $anchor ref]
  set found 0
  foreach {name at direction} [anchor_references $model $geometry $interface] {
    if {$name eq $ref} {
      set found 1
      break
    }
  }
  if {!$found} {
    replay_error partner "class $class_id: its anchor $ref is no longer on interface $iface"
  }
  set inst [dict get $interface a inst]
  set edge [dict get $interface a edge]
  set master [dict get $model instances $inst master]
  if {![dict exists $model masters $master tracks $layer]} {
    replay_error partner "class $class_id: $master has no $layer tracks"
  }
  lassign [site_tracks $model $inst $edge $layer] base step
  set step [expr {abs($step)}]
  set first [first_track $base $step $at $direction]
  return [expr {$first + $direction * [dict get $anchor offset] * $step}]
}
