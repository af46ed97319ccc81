# Shared helpers of the planner

namespace eval kft {}
namespace eval kft::planner {
  variable defaults {
    pin_layers {W {M4 M6} E {M4 M6} S {M5 M7} N {M5 M7}}
    pin_pitch 2
    pin_spread 3
    pin_length 0.2
    shadow_depth 2.0
    edge_margin 1.0
    buffer BUFx2_ASAP7_75t_R
    clock_buffer {}
    tie_high {TIEHIx1_ASAP7_75t_R H}
    tie_low {TIELOx1_ASAP7_75t_R L}
    hop_delay {max 30 min 6}
    hop_wire {max 0.75 min 0.1}
    tap_delay {max 60 min 0}
    stage_length 64
    clock_hop_delay {max 103 min 36}
    clock_hop_wire {max 0.37 min 0.28}
    clock_stage_delay {}
    corner_ratio 2.0
    hold_reserve {}
    output_reserve 250
    clock_margin 0.10
    clock_reference {}
    block_environment {}
  }
  variable edges {W E S N}
}

proc kft::planner::input_error {kind message} {
  return -code error -errorcode [list KFT INPUT $kind] $message
}

proc kft::planner::replay_error {kind message} {
  return -code error -errorcode [list KFT REPLAY $kind] $message
}

proc kft::planner::get {dictionary default args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return $default
}

proc kft::planner::settings {model} {
  variable defaults
  return [dict merge $defaults [get $model {} settings]]
}

# Cell of the feedthrough buffers of a pass. A clock net's passes take
# clock_buffer where it is set.
proc kft::planner::pass_cell {settings clock} {
  if {$clock && [get $settings {} clock_buffer] ne ""} {
    return [dict get $settings clock_buffer]
  }
  return [dict get $settings buffer]
}

# Whether NET is driven by the chip port of a model clock
proc kft::planner::clock_net {model net} {
  lassign [dict get $net driver] inst port
  if {$inst ne ""} {
    return 0
  }
  dict for {clock info} [get $model {} clocks] {
    if {[dict get $info port] eq $port} {
      return 1
    }
  }
  return 0
}

# Stages of a pass of LENGTH um
proc kft::planner::stage_count {settings length} {
  return [expr {max(1, int(ceil(double($length) / [dict get $settings stage_length] - 1e-9)))}]
}

# Port names

proc kft::planner::split_bit {name} {
  if {[regexp {^(.*)\[(-?\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name {}]
}

proc kft::planner::bit_name {base bit} {
  if {$bit eq ""} {
    return $base
  }
  return "$base\[$bit\]"
}

proc kft::planner::cell_name {base bit} {
  if {$bit eq ""} {
    return $base
  }
  return "${base}_$bit"
}

# Orientations

proc kft::planner::chip_side {edge orient} {
  set flip_x [expr {$orient in {FN S}}]
  set flip_y [expr {$orient in {FS S}}]
  switch -- $edge {
    W { return [expr {$flip_x ? "E" : "W"}] }
    E { return [expr {$flip_x ? "W" : "E"}] }
    S { return [expr {$flip_y ? "N" : "S"}] }
    N { return [expr {$flip_y ? "S" : "N"}] }
  }
  error "bad edge $edge"
}

proc kft::planner::opposite {side} {
  return [dict get {W E E W S N N S} $side]
}

# Chip coordinate along a master edge at one site is A + sigma * pos.
proc kft::planner::along {model instance edge} {
  set info [dict get $model instances $instance]
  lassign [dict get $info origin] x y
  lassign [dict get $model masters [dict get $info master] size] w h
  set orient [dict get $info orient]
  if {$edge in {W E}} {
    if {$orient in {FS S}} {
      return [list [expr {$y + $h}] -1]
    }
    return [list $y 1]
  }
  if {$orient in {FN S}} {
    return [list [expr {$x + $w}] -1]
  }
  return [list $x 1]
}

proc kft::planner::box {model instance} {
  set info [dict get $model instances $instance]
  lassign [dict get $info origin] x y
  lassign [dict get $model masters [dict get $info master] size] w h
  return [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}

proc kft::planner::edge_length {model master edge} {
  lassign [dict get $model masters $master size] w h
  return [expr {$edge in {W E} ? $h : $w}]
}

proc kft::planner::um {model value} {
  return [expr {round($value * [dict get $model dbu])}]
}

# Sorted lists of disjoint closed intervals

proc kft::planner::intervals_and {a b} {
  set result {}
  set i 0
  set j 0
  while {$i < [llength $a] && $j < [llength $b]} {
    lassign [lindex $a $i] a0 a1
    lassign [lindex $b $j] b0 b1
    set lo [expr {max($a0, $b0)}]
    set hi [expr {min($a1, $b1)}]
    if {$lo <= $hi} {
      lappend result [list $lo $hi]
    }
    if {$a1 < $b1} {
      incr i
    } else {
      incr j
    }
  }
  return $result
}

proc kft::planner::intervals_minus {a cuts} {
  set cuts [lsort -integer -index 0 $cuts]
  set result {}
  foreach interval $a {
    lassign $interval lo hi
    foreach cut $cuts {
      lassign $cut c0 c1
      if {$c1 < $lo || $c0 > $hi} {
        continue
      }
      if {$c0 > $lo} {
        lappend result [list $lo [expr {$c0 - 1}]]
      }
      set lo [expr {$c1 + 1}]
      if {$lo > $hi} {
        break
      }
    }
    if {$lo <= $hi} {
      lappend result [list $lo $hi]
    }
  }
  return $result
}

# Maps intervals of pos to x where pos = s * x + c
proc kft::planner::intervals_map {a s c} {
  set result {}
  foreach interval $a {
    lassign $interval lo hi
    if {$s > 0} {
      lappend result [list [expr {$lo - $c}] [expr {$hi - $c}]]
    } else {
      lappend result [list [expr {$c - $hi}] [expr {$c - $lo}]]
    }
  }
  return [lsort -integer -index 0 $result]
}

proc kft::planner::intervals_contain {a value} {
  foreach interval $a {
    lassign $interval lo hi
    if {$value < $lo} {
      return 0
    }
    if {$value <= $hi} {
      return 1
    }
  }
  return 0
}
