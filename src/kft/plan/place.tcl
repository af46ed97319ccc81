# Positions of classes, ties and anchors

namespace eval kft::planner {}

# Legal stretches of every master edge: the edge less its shadows
proc kft::planner::edge_allowed {model shadows master edge} {
  set length [edge_length $model $master $edge]
  set cuts [lmap shadow [dict get $shadows $master $edge] {lrange $shadow 1 2}]
  return [intervals_minus [list [list 0 $length]] $cuts]
}

proc kft::planner::class_layers {model class} {
  set layers {}
  set first 1
  dict for {key footprint} [dict get $class footprints] {
    lassign [split $key |] master edge
    set here [edge_layers $model $master $edge]
    if {$first} {
      set layers $here
      set first 0
    } else {
      set layers [lmap layer $layers {expr {$layer in $here ? $layer : [continue]}}]
    }
  }
  return $layers
}

# Feasible x of a class on one layer, as intervals
proc kft::planner::class_feasible {model shadows class} {
  set feasible [list [list [dict get $class lo] [dict get $class hi]]]
  dict for {key footprint} [dict get $class footprints] {
    lassign [split $key |] master edge
    set allowed [edge_allowed $model $shadows $master $edge]
    set feasible [intervals_and $feasible \
      [intervals_map $allowed [dict get $footprint s] [dict get $footprint c]]]
  }
  return $feasible
}

# Track index of every footprint at x, or an empty list when one is off
# its grid
proc kft::planner::footprint_tracks {model class layer x} {
  set result {}
  dict for {key footprint} [dict get $class footprints] {
    lassign [split $key |] master edge
    set tracks [dict get $model masters $master tracks $layer]
    set pos [expr {[dict get $footprint s] * $x + [dict get $footprint c]}]
    set offset [expr {$pos - [dict get $tracks start]}]
    set step [dict get $tracks step]
    if {$offset % $step} {
      return {}
    }
    set k [expr {$offset / $step}]
    if {$k < 0 || $k >= [dict get $tracks count]} {
      return {}
    }
    lappend result "$master|$edge|$layer" $k
  }
  return $result
}

# Kept classes are checked among themselves only, all at the pin pitch
proc kft::planner::tracks_free {occupied tracks pitch} {
  upvar 1 $occupied occupancy
  foreach {key k} $tracks {
    for {set d [expr {1 - $pitch}]} {$d < $pitch} {incr d} {
      if {[info exists occupancy($key|[expr {$k + $d}])]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free legal x to TARGET, above FLOOR when given. The walk costs
# the distance to the first free track, and each try stops at the first
# footprint that is off its grid or taken.
proc kft::planner::nearest_free {model class layer feasible target floor occupied pitch {widest 0}} {
  upvar 1 $occupied occupancy
  set widest [expr {max($widest, $pitch)}]
  if {[llength $feasible] == 0} {
    return {}
  }
  set prints {}
  dict for {key footprint} [dict get $class footprints] {
    lassign [split $key |] master edge
    set tracks [dict get $model masters $master tracks $layer]
    lappend prints [list "$master|$edge|$layer" [dict get $footprint s] [dict get $footprint c] \
      [dict get $tracks start] [dict get $tracks step] [dict get $tracks count]]
  }
  set frame [dict get $class frame]
  set master [dict get $class members $frame master]
  set tracks [dict get $model masters $master tracks $layer]
  set start [dict get $tracks start]
  set step [dict get $tracks step]
  set low [lindex $feasible 0 0]
  set high [lindex $feasible end 1]
  if {$floor ne ""} {
    set low [expr {max($low, $floor + 1)}]
  }
  if {$low > $high} {
    return {}
  }
  set k_low [expr {-((-($low - $start)) / $step)}]
  set k_high [expr {($high - $start) / $step}]
  set k_target [expr {round(double($target - $start) / $step)}]
  set k_target [expr {max($k_low, min($k_high, $k_target))}]
  set reach [expr {$widest - 1}]
  for {set d 0} {$k_target - $d >= $k_low || $k_target + $d <= $k_high} {incr d} {
    foreach k [expr {$d ? [list [expr {$k_target + $d}] [expr {$k_target - $d}]] : [list $k_target]}] {
      if {$k < $k_low || $k > $k_high} {
        continue
      }
      set x [expr {$start + $k * $step}]
      if {![intervals_contain $feasible $x]} {
        continue
      }
      set list {}
      foreach print $prints {
        lassign $print key s c first pace count
        set offset [expr {$s * $x + $c - $first}]
        if {$offset % $pace} {
          set list {}
          break
        }
        set index [expr {$offset / $pace}]
        if {$index < 0 || $index >= $count} {
          set list {}
          break
        }
        set taken 0
        for {set j [expr {$index - $reach}]} {$j <= $index + $reach} {incr j} {
          if {[info exists occupancy($key|$j)] && abs($j - $index) < max($pitch, $occupancy($key|$j))} {
            set taken 1
            break
          }
        }
        if {$taken} {
          set list {}
          break
        }
        lappend list $key $index
      }
      if {[llength $list]} {
        return [list $x $list]
      }
    }
  }
  return {}
}

# Position a class would like from the preferred points of its master
# ports: {bit X} when a port bit names one, {bus X} when only its bus does,
# or empty. Points are {x y} in the master frame, and the coordinate along
# the member's edge is taken, averaged over the members that have one.
proc kft::planner::class_hint {model class} {
  set kind bus
  set values {}
  dict for {e member} [dict get $class members] {
    set master [dict get $member master]
    set port [dict get $member port]
    set points [get $model {} masters $master preferred]
    if {[dict exists $points $port]} {
      set point [dict get $points $port]
      set level bit
    } elseif {[dict exists $points [lindex [split_bit $port] 0]]} {
      set point [dict get $points [lindex [split_bit $port] 0]]
      set level bus
    } else {
      continue
    }
    set pos [lindex $point [expr {[dict get $member edge] in {W E} ? 1 : 0}]]
    set x [expr {[dict get $member s] * ($pos - [dict get $member c])}]
    if {$level eq "bit" && $kind eq "bus"} {
      set kind bit
      set values {}
    }
    if {$level eq $kind} {
      lappend values $x
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list $kind [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]]
}

# Classes are placed group by group (one group is the same role across the
# bits of a bus), most constrained first, each group in bit order near its
# target. A target is the earlier plan's position, else the preferred point
# of the bit, else the bus's preferred point or the middle of the group's
# legal range, with the bits at the pin pitch around it. Returns the
# positions and the spread used.
proc kft::planner::place_classes {model geometry classes preferred fixed} {
  # Spread pins can leave gaps that no later class may use, so a placement
  # that runs out of tracks is tried again with one pitch less, down to
  # packed pins.
  for {set spread [dict get [settings $model] pin_spread]} {$spread > 1} {incr spread -1} {
    if {![catch {place_spread $model $geometry $classes $preferred $fixed $spread} placed options]} {
      return [list $placed $spread]
    }
    if {[dict get $options -errorcode] ne {KFT INPUT tracks}} {
      return -options $options $placed
    }
  }
  return [list [place_spread $model $geometry $classes $preferred $fixed 1] 1]
}

proc kft::planner::place_spread {model geometry classes preferred fixed spread} {
  set shadows [dict get $geometry shadows]
  set pitch [dict get [settings $model] pin_pitch]
  array set occupancy {}

  set groups [dict create]
  dict for {id class} $classes {
    set pattern {}
    dict for {e member} [dict get $class members] {
      lappend pattern "[dict get $member master]|[dict get $member edge]|[lindex [split_bit [dict get $member port]] 0]"
    }
    dict for {key footprint} [dict get $class footprints] {
      if {[dict get $footprint element] eq ""} {
        lappend pattern [join [lrange [split $key |] 0 1] |]
      }
    }
    set frame [dict get $class frame]
    set bit [lindex [split_bit [dict get $class members $frame port]] 1]
    dict lappend groups [lsort $pattern] [list [expr {$bit eq "" ? -1 : $bit}] $id]
  }

  set placed [dict create]
  # classes kept from an earlier plan hold their positions
  dict for {id position} $fixed {
    if {![dict exists $classes $id]} {
      continue
    }
    lassign $position layer x
    set class [dict get $classes $id]
    if {$x eq "" || $layer ni [class_layers $model $class]
        || ![intervals_contain [class_feasible $model $shadows $class] $x]} {
      continue
    }
    set list [footprint_tracks $model $class $layer $x]
    if {[llength $list] && [tracks_free occupancy $list $pitch]} {
      foreach {key k} $list {
        set occupancy($key|$k) $pitch
      }
      dict set placed $id [list $layer $x]
    }
  }

  # Classes on each master edge, for the spacing of the groups there
  set load [dict create]
  dict for {id class} $classes {
    set edges [lmap key [dict keys [dict get $class footprints]] {join [lrange [split $key |] 0 1] |}]
    foreach edge [lsort -unique $edges] {
      dict incr load $edge
    }
  }
  set widest [expr {$spread * $pitch}]

  set order {}
  dict for {pattern members} $groups {
    set members [lsort -integer -index 0 $members]
    set first [dict get $classes [lindex $members 0 1]]
    set feasible [class_feasible $model $shadows $first]
    set span [expr {[llength $feasible] ? [lindex $feasible end 1] - [lindex $feasible 0 0] : 0}]
    lappend order [list $span [llength $members] $pattern $members $feasible]
  }
  set order [lsort -index 2 $order]
  set order [lsort -integer -decreasing -index 1 $order]
  set order [lsort -integer -index 0 $order]

  set failed {}
  foreach entry $order {
    lassign $entry span count pattern members feasible
    set ids [lmap member $members {lindex $member 1}]
    set ids [lmap id $ids {expr {[dict exists $placed $id] ? [continue] : $id}}]
    if {[llength $ids] == 0} {
      continue
    }
    set first [dict get $classes [lindex $ids 0]]
    set layers [class_layers $model $first]
    set centre [expr {[llength $feasible] ? ([lindex $feasible 0 0] + [lindex $feasible end 1]) / 2 : 0}]
    lassign [class_hint $model $first] kind hint
    if {$kind eq "bus"} {
      set centre $hint
    }
    set frame_master [dict get $first members [dict get $first frame] master]
    set step [dict get $model masters $frame_master tracks [lindex $layers 0] step]
    set n [llength $ids]

    # Bits go further apart, up to pin_spread pitches, when the group's legal
    # range holds that many places for every class on its busiest edge, so
    # that the logic behind the pins does not crowd one stretch.
    set places 0.0
    set length [tcl::mathop::+ 0 {*}[lmap interval $feasible {expr {[lindex $interval 1] - [lindex $interval 0]}}]]
    foreach layer $layers {
      set places [expr {$places + double($length) / ($pitch * [dict get $model masters $frame_master tracks $layer step])}]
    }
    set busiest [tcl::mathfunc::max 1 {*}[lmap key [dict keys [dict get $first footprints]] {
      dict get $load [join [lrange [split $key |] 0 1] |]
    }]]
    set factor [expr {max(1, min($spread, int(floor($places / $busiest + 1e-9))))}]
    set spacing [expr {$factor * $pitch}]
    set floor ""
    set i 0
    foreach id $ids {
      set class [dict get $classes $id]
      set target [expr {$centre + round(($i - ($n - 1) / 2.0) * $factor * $pitch * $step)}]
      lassign [class_hint $model $class] kind hint
      if {[dict exists $preferred $id] && [dict get $preferred $id] ne ""} {
        set target [dict get $preferred $id]
      } elseif {$kind eq "bit"} {
        set target $hint
      }
      set result {}
      set feasible_here [class_feasible $model $shadows $class]
      foreach gap [lsort -unique -integer -decreasing [list $spacing $pitch]] {
        foreach layer [class_layers $model $class] {
          set result [nearest_free $model $class $layer $feasible_here $target $floor occupancy $gap $widest]
          if {[llength $result] == 0 && $floor ne ""} {
            set result [nearest_free $model $class $layer $feasible_here $target "" occupancy $gap $widest]
          }
          if {[llength $result]} {
            break
          }
        }
        if {[llength $result]} {
          break
        }
      }
      if {[llength $result] == 0} {
        lappend failed $id
        incr i
        continue
      }
      lassign $result x list
      foreach {key k} $list {
        set occupancy($key|$k) $gap
      }
      dict set placed $id [list $layer $x]
      set floor $x
      incr i
    }
  }
  if {[llength $failed]} {
    set id [lindex $failed 0]
    set edges [lsort -unique [lmap key [dict keys [dict get $classes $id footprints]] {join [lrange [split $key |] 0 1] " edge "}]]
    input_error tracks "class $id finds no free legal track on [join $edges {, }] ([llength $failed] classes unplaced)"
  }
  return $placed
}
