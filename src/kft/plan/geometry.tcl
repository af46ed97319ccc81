# Interfaces, shadows and tracks

namespace eval kft::planner {}

proc kft::planner::check_instances {model} {
  lassign [dict get $model die] dx0 dy0 dx1 dy1
  set names [lsort -dictionary [dict keys [dict get $model instances]]]
  foreach name $names {
    set info [dict get $model instances $name]
    if {![dict exists $model masters [dict get $info master]]} {
      input_error config "instance $name is of [dict get $info master], which is no master"
    }
    set orient [dict get $info orient]
    if {$orient ni {N FN FS S}} {
      input_error orientation "instance $name is turned ($orient), only N, FN, FS and S are supported"
    }
    lassign [box $model $name] x0 y0 x1 y1
    if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} {
      input_error overlap "instance $name ($x0 $y0 $x1 $y1) leaves the die ($dx0 $dy0 $dx1 $dy1)"
    }
  }
  # Sweep in x so only boxes that share an x range are compared
  set order [lsort -integer -index 1 [lmap name $names {list $name [lindex [box $model $name] 0]}]]
  set active {}
  foreach entry $order {
    set name [lindex $entry 0]
    lassign [box $model $name] x0 y0 x1 y1
    set still {}
    foreach other $active {
      lassign [box $model $other] u0 v0 u1 v1
      if {$u1 <= $x0} {
        continue
      }
      lappend still $other
      if {$v0 < $y1 && $y0 < $v1} {
        lassign [lsort -dictionary [list $name $other]] first second
        input_error overlap "instances $first and $second overlap"
      }
    }
    set active [linsert $still end $name]
  }
}

# Every stretch of every instance edge: an abutment with another instance,
# a stretch facing the die, or a void between partitions.
proc kft::planner::build_interfaces {model} {
  variable edges
  lassign [dict get $model die] dx0 dy0 dx1 dy1
  set names [lsort -dictionary [dict keys [dict get $model instances]]]
  set boxes [dict create]
  foreach name $names {
    dict set boxes $name [box $model $name]
  }

  set interfaces [dict create]
  set stretches [dict create]
  foreach name $names {
    set orient [dict get $model instances $name orient]
    lassign [dict get $boxes $name] x0 y0 x1 y1
    foreach edge $edges {
      set side [chip_side $edge $orient]
      switch -- $side {
        W { set at $x0; set lo $y0; set hi $y1 }
        E { set at $x1; set lo $y0; set hi $y1 }
        S { set at $y0; set lo $x0; set hi $x1 }
        N { set at $y1; set lo $x0; set hi $x1 }
      }
      set axis [expr {$side in {W E} ? "x" : "y"}]
      set touching {}
      set shading {}
      foreach other $names {
        if {$other eq $name} {
          continue
        }
        lassign [dict get $boxes $other] u0 v0 u1 v1
        switch -- $side {
          W { set face $u1; set near [expr {$u1 <= $x0}]; set olo $v0; set ohi $v1 }
          E { set face $u0; set near [expr {$u0 >= $x1}]; set olo $v0; set ohi $v1 }
          S { set face $v1; set near [expr {$v1 <= $y0}]; set olo $u0; set ohi $u1 }
          N { set face $v0; set near [expr {$v0 >= $y1}]; set olo $u0; set ohi $u1 }
        }
        set clo [expr {max($lo, $olo)}]
        set chi [expr {min($hi, $ohi)}]
        if {$clo >= $chi || !$near} {
          continue
        }
        if {$face == $at} {
          lappend touching [list $clo $chi $other]
        } else {
          lappend shading [list $clo $chi]
        }
      }

      set list {}
      foreach touch [lsort -integer -index 0 $touching] {
        lassign $touch clo chi other
        set other_orient [dict get $model instances $other orient]
        set other_edge ""
        foreach candidate $edges {
          if {[chip_side $candidate $other_orient] eq [opposite $side]} {
            set other_edge $candidate
          }
        }
        if {$side in {W S}} {
          set id "$other.$other_edge-$name.$edge"
          set a [dict create inst $other edge $other_edge]
          set b [dict create inst $name edge $edge]
        } else {
          set id "$name.$edge-$other.$other_edge"
          set a [dict create inst $name edge $edge]
          set b [dict create inst $other edge $other_edge]
        }
        dict set interfaces $id [dict create id $id a $a b $b axis $axis at $at lo $clo hi $chi]
        lappend list [dict create lo $clo hi $chi kind iface id $id other $other other_edge $other_edge]
      }

      # What no instance touches faces the die unless another instance
      # stands between the edge and the die boundary.
      set free [intervals_minus [list [list $lo [expr {$hi - 1}]]] \
        [lmap t $touching {list [lindex $t 0] [expr {[lindex $t 1] - 1}]}]]
      set shade [lmap s $shading {list [lindex $s 0] [expr {[lindex $s 1] - 1}]}]
      set open [intervals_minus $free $shade]
      set voids [intervals_and $free [lsort -integer -index 0 $shade]]
      set count 0
      foreach run $open {
        lassign $run rlo rhi
        incr rhi
        set id "$name.$edge-die"
        if {$count} {
          append id ".$count"
        }
        incr count
        dict set interfaces $id [dict create id $id a [dict create inst $name edge $edge] \
          b [dict create inst die] axis $axis at $at lo $rlo hi $rhi]
        lappend list [dict create lo $rlo hi $rhi kind die id $id other {} other_edge {}]
      }
      foreach run $voids {
        lassign $run rlo rhi
        lappend list [dict create lo $rlo hi [expr {$rhi + 1}] kind void id {} other {} other_edge {}]
      }
      dict set stretches $name $edge [lsort -integer -command {apply {{a b} {
        expr {[dict get $a lo] - [dict get $b lo]}}}} $list]
    }
  }
  return [dict create interfaces $interfaces stretches $stretches]
}

# Shadows of macros and blockages on each master edge, in master coordinates
proc kft::planner::build_shadows {model} {
  variable edges
  set depth [um $model [dict get [settings $model] shadow_depth]]
  set result [dict create]
  dict for {master info} [dict get $model masters] {
    lassign [dict get $info size] w h
    foreach edge $edges {
      dict set result $master $edge {}
    }
    foreach obstacle [get $info {} obstacles] {
      lassign [dict get $obstacle rect] x0 y0 x1 y1
      lassign [get $obstacle {0 0 0 0} halo] hl hb hr ht
      set x0 [expr {$x0 - $hl}]
      set y0 [expr {$y0 - $hb}]
      set x1 [expr {$x1 + $hr}]
      set y1 [expr {$y1 + $ht}]
      set name [dict get $obstacle name]
      foreach {edge distance lo hi} [list W $x0 $y0 $y1 E [expr {$w - $x1}] $y0 $y1 \
                                         S $y0 $x0 $x1 N [expr {$h - $y1}] $x0 $x1] {
        if {$distance < $depth} {
          dict set result $master $edge [linsert [dict get $result $master $edge] end [list $name $lo $hi]]
        }
      }
    }
  }
  return $result
}

# Usable pin layers of a master edge: the edge's layers that the master has
# tracks for in the right direction
proc kft::planner::edge_layers {model master edge} {
  set layers {}
  set want [expr {$edge in {W E} ? "H" : "V"}]
  foreach layer [dict get [settings $model] pin_layers $edge] {
    if {[dict exists $model masters $master tracks $layer]
        && [dict get $model masters $master tracks $layer direction] eq $want
        && [dict get $model masters $master tracks $layer count] > 0} {
      lappend layers $layer
    }
  }
  return $layers
}

# Track grid of one layer at one site: chip coordinate of track k is
# base + sigma * step * k, for k in 0..count-1
proc kft::planner::site_tracks {model instance edge layer} {
  set master [dict get $model instances $instance master]
  set tracks [dict get $model masters $master tracks $layer]
  lassign [along $model $instance $edge] a sigma
  set start [dict get $tracks start]
  set step [dict get $tracks step]
  return [list [expr {$a + $sigma * $start}] [expr {$sigma * $step}] [dict get $tracks count]]
}

proc kft::planner::check_grid {model interfaces} {
  dict for {id interface} $interfaces {
    if {[dict get $interface b inst] eq "die"} {
      continue
    }
    set ia [dict get $interface a inst]
    set ea [dict get $interface a edge]
    set ib [dict get $interface b inst]
    set eb [dict get $interface b edge]
    set ma [dict get $model instances $ia master]
    set mb [dict get $model instances $ib master]
    set layers_b [edge_layers $model $mb $eb]
    foreach layer [edge_layers $model $ma $ea] {
      if {$layer ni $layers_b} {
        continue
      }
      lassign [site_tracks $model $ia $ea $layer] base_a step_a count_a
      lassign [site_tracks $model $ib $eb $layer] base_b step_b count_b
      set step [expr {abs($step_a)}]
      if {$step != abs($step_b) || ($base_a - $base_b) % $step != 0} {
        input_error grid "interface $id: $layer tracks of $ia ($ma) and $ib ($mb) do not coincide"
      }
      set lo [dict get $interface lo]
      set hi [dict get $interface hi]
      set common [intervals_and [track_span $base_a $step_a $count_a] [track_span $base_b $step_b $count_b]]
      set common [intervals_and $common [list [list $lo $hi]]]
      if {[llength $common] == 0} {
        input_error grid "interface $id: no $layer track of $ia ($ma) meets one of $ib ($mb)"
      }
    }
  }
}

proc kft::planner::track_span {base step count} {
  set last [expr {$base + $step * ($count - 1)}]
  return [list [list [expr {min($base, $last)}] [expr {max($base, $last)}]]]
}

# Number of pins an interface can take: legal tracks on both sides, at the
# pin pitch, summed over the layers both sides can use
proc kft::planner::interface_capacity {model interface shadows} {
  set settings [settings $model]
  set margin [um $model [dict get $settings edge_margin]]
  set pitch [dict get $settings pin_pitch]
  set lo [expr {[dict get $interface lo] + $margin}]
  set hi [expr {[dict get $interface hi] - $margin}]
  if {$lo > $hi} {
    return 0
  }
  set sides [list [dict get $interface a]]
  if {[dict get $interface b inst] ne "die"} {
    lappend sides [dict get $interface b]
  }
  set layers {}
  set allowed [list [list $lo $hi]]
  set first 1
  foreach side $sides {
    set inst [dict get $side inst]
    set edge [dict get $side edge]
    set master [dict get $model instances $inst master]
    set side_layers [edge_layers $model $master $edge]
    set layers [expr {$first ? $side_layers : [lmap l $layers {expr {$l in $side_layers ? $l : [continue]}}]}]
    set first 0
    lassign [along $model $inst $edge] a sigma
    set cuts {}
    foreach shadow [dict get $shadows $master $edge] {
      lassign $shadow name s0 s1
      set c0 [expr {$a + $sigma * $s0}]
      set c1 [expr {$a + $sigma * $s1}]
      lappend cuts [list [expr {min($c0, $c1)}] [expr {max($c0, $c1)}]]
    }
    set allowed [intervals_minus $allowed $cuts]
  }
  set inst [dict get $interface a inst]
  set edge [dict get $interface a edge]
  set total 0
  foreach layer $layers {
    lassign [site_tracks $model $inst $edge $layer] base signed count
    set step [expr {abs($signed)}]
    foreach run [intervals_and $allowed [track_span $base $signed $count]] {
      lassign $run r0 r1
      set first_k [expr {-((-($r0 - $base)) / $step)}]
      set last_k [expr {($r1 - $base) / $step}]
      set n [expr {$last_k - $first_k + 1}]
      if {$n > 0} {
        incr total [expr {($n + $pitch - 1) / $pitch}]
      }
    }
  }
  return $total
}
