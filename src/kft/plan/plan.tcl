# The planner

namespace eval kft::planner {}

proc kft::planner::geometry {model} {
  check_instances $model
  set geometry [build_interfaces $model]
  dict set geometry shadows [build_shadows $model]
  check_grid $model [dict get $geometry interfaces]
  return $geometry
}

# Routes of an earlier plan that still hold: same driver and sinks, every
# interface of the route still there, and every chip port entering or
# leaving at a die-facing stretch of its current host. A net is found in the
# earlier plan by its driver and sinks, not by its name, so a renamed net is
# kept. Returns the kept routes and the earlier name of every kept net.
proc kft::planner::kept_routes {model geometry nets previous} {
  set kept [dict create]
  set earlier [dict create]
  if {$previous eq ""} {
    return [list $kept $earlier]
  }
  set interfaces [dict get $geometry interfaces]
  set by_connection [dict create]
  dict for {name old} [dict get $previous nets] {
    if {[dict get $old status] eq "planned" && [dict exists $old route]} {
      dict set by_connection [connectivity $old] $name
    }
  }
  dict for {name net} $nets {
    set old_name [get $by_connection {} [connectivity $net]]
    if {$old_name eq ""} {
      continue
    }
    set route [dict get $previous nets $old_name route]
    set ok 1
    foreach edge [dict get $route edges] {
      if {![dict exists $interfaces [lindex $edge 2]]} {
        set ok 0
      }
    }
    if {$ok && ![kept_die_entry $model $interfaces $name $net $route]} {
      set ok 0
    }
    if {$ok} {
      dict set kept $name $route
      dict set earlier $name $old_name
    }
  }
  return [list $kept $earlier]
}

# Whether the die entry of an earlier route still serves the chip ports of
# a net. A net whose terminals give an error here is not kept, and routing
# reports the error.
proc kft::planner::kept_die_entry {model interfaces name net route} {
  if {[catch {net_terminals $model $name $net} terminals] || [dict get $terminals unplanned] ne ""} {
    return 0
  }
  set die_in {}
  set die_out {}
  foreach chip [dict get $terminals chip] {
    lassign $chip port host direction
    if {$direction eq "in"} {
      set die_in $host
    } else {
      lappend die_out [list $port $host]
    }
  }
  set entries [list [list $die_in [dict get $route die_in]]]
  set ports {}
  foreach out [dict get $route die_out] {
    lassign $out host id port
    lappend ports [list $port $host]
    lappend entries [list $host $id]
  }
  if {[lsort $ports] ne [lsort $die_out]} {
    return 0
  }
  foreach entry $entries {
    lassign $entry host id
    if {($host eq "") != ($id eq "")} {
      return 0
    }
    if {$id eq ""} {
      continue
    }
    if {![dict exists $interfaces $id] || [dict get $interfaces $id a inst] ne $host
        || [dict get $interfaces $id b inst] ne "die"} {
      return 0
    }
  }
  return 1
}

proc kft::plan {model {previous {}}} {
  set model [dict replace $model settings [kft::planner::settings $model]]
  set settings [dict get $model settings]
  set geometry [kft::planner::geometry $model]
  set interfaces [dict get $geometry interfaces]
  set nets [kft::planner::check_nets $model]

  # routes
  lassign [kft::planner::kept_routes $model $geometry $nets $previous] kept earlier
  set routing [kft::planner::route_nets $model $geometry $nets $kept]
  set nets [dict get $routing nets]
  set routes [dict get $routing routes]

  # Slots and classes. A contradiction that only shows in the classes
  # (two inputs or two outputs facing at some site, or no stretch that every
  # site holds) sends one of its buses back to slot assignment, with the
  # other numbering first and then with own slots for its hops there.
  set routed_nets $nets
  set earlier_bus [dict map {name old_name} $earlier {dict get $previous nets $old_name bus}]
  set forced [dict create]
  while 1 {
    set slotting [kft::planner::assign_slots $model $geometry $routed_nets $routes $earlier_bus $forced]
    set nets [dict get $slotting nets]
    set plans [dict get $slotting plans]
    lassign [kft::planner::build_classes $model $geometry $plans] classes conflicts
    if {[llength $conflicts] == 0} {
      set tied [kft::planner::add_ties $model $classes]
      lassign [kft::planner::connections $model [dict get $tied classes]] links conflicts
    }
    if {[llength $conflicts] == 0} {
      break
    }
    set forced [kft::planner::escalate $plans [dict get $slotting order] [dict get $slotting groups] \
      $forced $conflicts]
  }
  dict for {name net} $nets {
    if {[dict get $net status] ne "planned"} {
      dict unset routes $name
    }
  }

  # positions
  kft::planner::check_capacity $model $classes [dict get $routing capacity]
  set kept_ports [dict create]
  foreach name [dict keys $kept] {
    foreach hop [dict get $previous nets [dict get $earlier $name] hops] {
      foreach port [concat [dict get $hop in] [dict get $hop out]] {
        if {[dict get $hop inst] ne "" && $port ne ""} {
          dict set kept_ports "[dict get $hop master]/$port" 1
        }
      }
    }
  }
  lassign [kft::planner::previous_positions $model $geometry $classes $previous $kept_ports] classes fixed preferred
  lassign [kft::planner::place_classes $model $geometry $classes $preferred $fixed] placed spread
  set tied [kft::planner::add_ties $model $classes]
  set classes [dict get $tied classes]

  # pins and anchors
  set pins [dict create]
  foreach master [dict keys [dict get $model masters]] {
    dict set pins $master [dict create]
  }
  set class_table [dict create]
  foreach id [lsort [dict keys $classes]] {
    set class [dict get $classes $id]
    lassign [dict get $placed $id] layer x
    set members {}
    foreach e [lsort [dict keys [dict get $class members]]] {
      set member [dict get $class members $e]
      set master [dict get $member master]
      set port [dict get $member port]
      set pos [expr {[dict get $member s] * $x + [dict get $member c]}]
      dict set pins $master $port [dict create edge [dict get $member edge] layer $layer class $id pos $pos]
      lappend members [dict create master $master port $port]
    }
    set anchor [kft::planner::choose_anchor $model $geometry $class $layer $x]
    if {$anchor eq ""} {
      kft::planner::input_error tracks "class $id crosses no interface to anchor on"
    }
    dict set class_table $id [dict create layer $layer members $members \
      anchor [dict create interface [dict get $anchor interface] ref [dict get $anchor ref] \
        offset [dict get $anchor offset]] chip [dict get $anchor chip]]
  }

  # slots, hops and net records
  set slots [kft::planner::collect_slots $model $nets $plans $pins]
  set net_table [dict create]
  foreach name [lsort -dictionary [dict keys $nets]] {
    set net [dict get $nets $name]
    set entry [dict create status [dict get $net status] reason [dict get $net reason] \
      bus [dict get $net bus] bit [dict get $net bit] path {} hops {} \
      driver [dict get $net driver] sinks [dict get $net sinks] route {}]
    if {[dict get $net status] eq "planned"} {
      set hops [dict get $plans $name hops]
      dict set entry hops $hops
      dict set entry path [lmap hop $hops {expr {[dict get $hop inst] eq "" ? [continue] : [dict get $hop inst]}}]
      dict set entry route [dict get $routes $name]
    }
    dict set net_table $name $entry
  }

  # ties
  set master_ties [lmap tie [dict get $tied master_ties] {
    dict create master [dict get $tie master] port [dict get $tie port] value [dict get $tie value]
  }]
  set top_ties [kft::planner::top_ties $model $geometry $interfaces $pins [dict get $tied top_ties]]

  # stage buffers of long passes
  set buffers [dict create]
  foreach master [dict keys [dict get $model masters]] {
    dict set buffers $master [kft::planner::master_buffers $model [dict create nets $net_table] $master]
  }
  lassign [kft::planner::place_stages $model $pins $buffers [kft::planner::get $previous {} stages]] \
    stages restaged

  lassign [kft::planner::budgets $model $nets $routes $slots $plans $pins] budgets warnings
  dict for {master list} $slots {
    dict for {slot info} $list {
      set bits [dict get $info bits]
      if {[lsearch -not -regexp $bits {^-?\d+$}] < 0} {
        set bits [lsort -integer $bits]
      }
      dict set slots $master $slot [dict replace [dict remove $info pairs] bits $bits]
    }
  }
  set interface_list [lmap id [lsort [dict keys $interfaces]] {dict get $interfaces $id}]

  # A clock_buffer that changes no cell stays out of the plan, so that such
  # a plan reads as one made before the setting existed.
  if {[dict get $settings clock_buffer] in [list "" [dict get $settings buffer]]} {
    set settings [dict remove $settings clock_buffer]
  }
  foreach name {clock_stage_delay hold_reserve} {
    if {[dict get $settings $name] eq ""} {
      set settings [dict remove $settings $name]
    }
  }
  if {![dict exists $settings hold_reserve]} {
    set settings [dict remove $settings output_reserve]
  }

  set dedicated [lmap entry [dict get $slotting dedicated] {
    lassign $entry name inst
    dict create net $name inst $inst
  }]
  set plan [dict create version 1 settings $settings interfaces $interface_list \
    nets $net_table slots $slots classes $class_table pins $pins stages $stages \
    ties [dict create masters $master_ties top $top_ties] budgets $budgets \
    notes [dict create dedicated $dedicated warnings $warnings spread $spread restaged $restaged]]
  dict set plan notes warnings [concat $warnings [kft::planner::chip_port_warnings $model $plan]]
  if {$previous ne ""} {
    set planned_before [llength [lsearch -all -exact [lmap net [dict values [dict get $previous nets]] {
      dict get $net status}] planned]]
    dict set plan notes previous [dict create nets [dict create kept [dict size $kept] planned $planned_before] \
      masters [kft::planner::pin_changes $pins [kft::planner::get $previous {} pins]]]
  }
  return $plan
}

# Each master's pins against those of an earlier plan, by port: kept where
# edge, layer and position are all the same, otherwise moved, and the ports
# added and removed
proc kft::planner::pin_changes {pins earlier} {
  set changes [dict create]
  set masters [dict keys $pins]
  foreach master [dict keys $earlier] {
    if {$master ni $masters} {
      lappend masters $master
    }
  }
  foreach master $masters {
    set list [get $pins {} $master]
    set old [get $earlier {} $master]
    set kept 0
    set moved {}
    set added {}
    set removed {}
    foreach port [lsort -dictionary [dict keys $list]] {
      if {![dict exists $old $port]} {
        lappend added $port
        continue
      }
      set pin [dict get $list $port]
      set was [dict get $old $port]
      if {[dict get $pin edge] eq [dict get $was edge] && [dict get $pin layer] eq [dict get $was layer]
          && abs([dict get $pin pos] - [dict get $was pos]) < 1e-6} {
        incr kept
      } else {
        lappend moved $port
      }
    }
    foreach port [lsort -dictionary [dict keys $old]] {
      if {![dict exists $list $port]} {
        lappend removed $port
      }
    }
    dict set changes $master [dict create kept $kept moved $moved added $added removed $removed]
  }
  return $changes
}

# The next try after contradictions in the classes. For each conflict the
# bus of the latest net that causes it (or, when that is not known, of the
# latest net in the class) moves on: to the other numbering, then
# to own slots for that net's feed hops in the class. When no bus of a
# conflict can move, the planner stops with its message. GROUPS gives the
# bus of every net as slot assignment grouped them.
proc kft::planner::escalate {plans order groups forced conflicts} {
  set nets_of [dict create]
  dict for {name plan} $plans {
    foreach entry [dict get $plan elements] {
      dict lappend nets_of [lindex $entry 0] $name
    }
  }
  set rank [dict create]
  set index 0
  foreach name $order {
    dict set rank $name [incr index]
  }
  set start $forced
  foreach conflict $conflicts {
    lassign $conflict message members names
    if {[llength $names] == 0} {
      foreach e $members {
        lappend names {*}[get $nets_of {} $e]
      }
    }
    set names [lsort -unique $names]
    set names [lsort -integer -decreasing -command [list apply {{rank a b} {
      expr {[dict get $rank $a] - [dict get $rank $b]}}} $rank] $names]
    set done 0
    foreach name $names {
      set bus [dict get $groups $name]
      if {[get $start 0 $bus level] == 0} {
        dict set forced $bus level 1
        set done 1
        break
      }
      set dedicated [get $forced {} $bus dedicated]
      set before [llength $dedicated]
      foreach hop [dict get $plans $name hops] {
        set inst [dict get $hop inst]
        if {[dict get $hop kind] ne "feed" || [list $name $inst] in $dedicated} {
          continue
        }
        set master [dict get $hop master]
        foreach port [concat [list [dict get $hop in]] [dict get $hop out]] {
          if {"$master/$port" in $members} {
            lappend dedicated [list $name $inst]
            break
          }
        }
      }
      if {[llength $dedicated] > $before} {
        dict set forced $bus level 2
        dict set forced $bus dedicated $dedicated
        set done 1
        break
      }
    }
    if {!$done} {
      input_error tracks $message
    }
  }
  return $forced
}

# Every interface must hold the classes that cross it
proc kft::planner::check_capacity {model classes capacity} {
  set demand [dict create]
  dict for {id class} $classes {
    set seen {}
    foreach record [dict get $class facing] {
      set iface [lindex $record 5]
      if {$iface ne "" && $iface ni $seen} {
        lappend seen $iface
        dict incr demand $iface
      }
    }
  }
  dict for {iface count} $demand {
    if {$count > [dict get $capacity $iface]} {
      input_error tracks "interface $iface has [dict get $capacity $iface] legal pin positions but $count classes cross it"
    }
  }
}

# Positions of an earlier plan: a class whose pins all stood in one earlier
# class keeps that name and, where its anchor still resolves to a legal
# track, its position.
proc kft::planner::previous_positions {model geometry classes previous kept_ports} {
  set fixed [dict create]
  set preferred [dict create]
  if {$previous eq ""} {
    return [list $classes $fixed $preferred]
  }
  set renamed [dict create]
  set taken [dict create]
  # Pins of kept nets decide; other earlier pins only where no kept pin is
  # in the class.
  dict for {id class} $classes {
    set old {}
    set same 1
    set members [dict keys [dict get $class members]]
    set pinned [lmap e $members {expr {[dict exists $kept_ports $e] ? $e : [continue]}}]
    if {[llength $pinned] == 0} {
      set pinned $members
    }
    foreach e $pinned {
      set master [dict get $class members $e master]
      set port [dict get $class members $e port]
      if {[dict exists $previous pins $master $port class]} {
        set class_id [dict get $previous pins $master $port class]
        if {$old eq ""} {
          set old $class_id
        } elseif {$old ne $class_id} {
          set same 0
        }
      }
    }
    if {$old eq "" || !$same || [dict exists $taken $old] || ![dict exists $previous classes $old]} {
      continue
    }
    dict set taken $old $id
    set record [dict get $previous classes $old]
    set layer [dict get $record layer]
    set x {}
    if {![catch {anchor_position $model $geometry [dict get $record anchor] $layer $old} chip]} {
      set iface [dict get $record anchor interface]
      foreach entry [dict get $class facing] {
        lassign $entry key inst kind other other_edge id
        if {$id ne $iface} {
          continue
        }
        lassign [along $model $inst [lindex [split $key |] 1]] a sigma
        set footprint [dict get $class footprints $key]
        set x [expr {[dict get $footprint s] * ($sigma * ($chip - $a) - [dict get $footprint c])}]
        break
      }
    }
    if {$x eq ""} {
      foreach e $pinned {
        set member [dict get $class members $e]
        set master [dict get $member master]
        set port [dict get $member port]
        if {[dict exists $previous pins $master $port pos]} {
          set pos [dict get $previous pins $master $port pos]
          set x [expr {[dict get $member s] * ($pos - [dict get $member c])}]
          break
        }
      }
    }
    dict set renamed $id $old
    dict set fixed $old [list $layer $x]
    dict set preferred $old $x
  }

  # rename kept classes after their earlier names
  set result [dict create]
  dict for {id class} $classes {
    if {[dict exists $renamed $id]} {
      set name [dict get $renamed $id]
    } else {
      set name $id
      while {[dict exists $taken $name] && [dict get $taken $name] ne $id} {
        set name "$name+"
      }
    }
    dict set class id $name
    dict set result $name $class
  }
  return [list $result $fixed $preferred]
}

# Feedthrough slots of every master, from the hops that use them
proc kft::planner::collect_slots {model nets plans pins} {
  set settings [settings $model]
  set data_cell [pass_cell $settings 0]
  set clock_cell [pass_cell $settings 1]
  set slots [dict create]
  foreach master [dict keys [dict get $model masters]] {
    dict set slots $master [dict create]
  }
  foreach name [lsort -dictionary [dict keys $plans]] {
    foreach hop [dict get $plans $name hops] {
      set slot [dict get $hop slot]
      if {$slot eq ""} {
        continue
      }
      set inst [dict get $hop inst]
      set master [dict get $hop master]
      set kind [expr {[dict get $hop kind] eq "feed" ? "feed" : "tap"}]
      if {$kind eq "tap"} {
        set own [expr {[dict get $hop kind] eq "driver" ? [lindex [dict get $nets $name driver] 1] : [dict get $hop in]}]
        lassign [split_bit $own] bus bit
        set in $own
        set outs [lmap out [dict get $hop out] {expr {[string match "${bus}_thru_*" $out] ? $out : [continue]}}]
        set index 0
      } else {
        set in [dict get $hop in]
        set outs [dict get $hop out]
        lassign [split_bit $in] base bit
        regexp {^(.*)_ft(\d+)(_[A-Z]+)?_in$} $base -> bus index
        if {![info exists index] || [regexp {_ft_} $slot]} {
          set bus [string range $slot 0 end-[string length "_ft_$inst"]]
          set index -1
        }
      }
      if {![dict exists $slots $master $slot]} {
        dict set slots $master $slot [dict create kind $kind bus $bus index $index width 0 \
          entry [dict create port [lindex [split_bit $in] 0] edge [dict get $pins $master $in edge]] \
          exits {} buffer $data_cell users {} pairs {} bits {}]
      }
      dict with slots $master $slot {
        foreach out $outs {
          set exit [dict create port [lindex [split_bit $out] 0] edge [dict get $pins $master $out edge]]
          if {$exit ni $exits} {
            lappend exits $exit
          }
          set pair [list $in $out]
          if {$pair ni $pairs} {
            lappend pairs $pair
          }
        }
        lappend users [list $name $inst]
        if {[clock_net $model [dict get $nets $name]]} {
          set buffer $clock_cell
        }
        if {$bit ni $bits} {
          lappend bits $bit
        }
        set width [llength $bits]
      }
      unset -nocomplain index
    }
  }
  # the pair lists only serve the budgets
  return $slots
}

# Top-level tie cells in the strip between a partition and the die edge
proc kft::planner::top_ties {model geometry interfaces pins list} {
  set cell [lindex [dict get [settings $model] tie_low] 0]
  lassign [dict get $model die] dx0 dy0 dx1 dy1
  set result {}
  foreach entry [lsort -unique $list] {
    lassign $entry inst port iface class key
    set master [dict get $model instances $inst master]
    set pin [dict get $pins $master $port]
    set edge [dict get $pin edge]
    lassign [along $model $inst $edge] a sigma
    set along [expr {$a + $sigma * [dict get $pin pos]}]
    lassign [box $model $inst] x0 y0 x1 y1
    switch -- [chip_side $edge [dict get $model instances $inst orient]] {
      W { set x [expr {($dx0 + $x0) / 2}]; set y $along }
      E { set x [expr {($x1 + $dx1) / 2}]; set y $along }
      S { set x $along; set y [expr {($dy0 + $y0) / 2}] }
      N { set x $along; set y [expr {($y1 + $dy1) / 2}] }
    }
    lassign [split_bit $port] bus bit
    set name [cell_name "kft_tie_${inst}_$bus" $bit]
    lappend result [dict create inst $inst port $port cell $name x $x y $y net "${name}_out"]
  }
  return $result
}
