# Stage buffers of long passes

namespace eval kft::planner {}

# Name of stage K behind the buffer CELL that drives port TO
proc kft::planner::stage_name {cell to k} {
  set bit [lindex [split_bit $to] 1]
  if {$bit eq ""} {
    return "${cell}_s$k"
  }
  return [cell_name "[string range $cell 0 end-[string length _$bit]]_s$k" $bit]
}

# Size of stage cell CELL in database units. Without the cell in the
# model a stage takes one site of the row it lands in.
proc kft::planner::stage_size {model cell} {
  if {[dict exists $model cells $cell]} {
    return [list [dict get $model cells $cell width] [dict get $model cells $cell height]]
  }
  return {}
}

# Rows of a master that can hold a stage cell of SIZE, with the sites where
# it fits clear of every macro, halo and placement blockage:
# {y h orient x0 step w free} with free as closed intervals of site indices.
proc kft::planner::stage_rows {model master size} {
  set info [dict get $model masters $master]
  set boxes {}
  foreach obstacle [get $info {} obstacles] {
    if {[dict get $obstacle kind] ni {macro blockage} || [dict exists $obstacle layer]} {
      continue
    }
    lassign [dict get $obstacle rect] x0 y0 x1 y1
    lassign [dict get $obstacle halo] left bottom right top
    lappend boxes [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
  }

  set rows {}
  foreach row [get $info {} rows] {
    lassign [dict get $row origin] x0 y
    lassign [dict get $row site] site_w site_h
    set step [get $row $site_w step]
    if {[llength $size]} {
      lassign $size w h
      if {$h != $site_h} {
        continue
      }
    } else {
      set w $site_w
    }
    set last [expr {[dict get $row count] - ($w + $step - 1) / $step}]
    if {$last < 0} {
      continue
    }
    set cuts {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 >= $y + $site_h || $by1 <= $y} {
        continue
      }
      lappend cuts [list [expr {int(floor(double($bx0 - $w - $x0) / $step)) + 1}] \
        [expr {int(ceil(double($bx1 - $x0) / $step)) - 1}]]
    }
    set free [intervals_minus [list [list 0 $last]] $cuts]
    lappend rows [list $y $site_h [dict get $row orient] $x0 $step $w $free]
  }
  return [lsort -integer -index 0 $rows]
}

# Target points of the stages of a pass from point A, which leaves edge
# EDGE at right angles, to point B, turning once
proc kft::planner::stage_targets {a edge b count} {
  lassign $a x0 y0
  lassign $b x1 y1
  set total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set across [expr {$edge in {W E}}]
  set first [expr {$across ? abs($x1 - $x0) : abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set targets {}
  for {set k 1} {$k < $count} {incr k} {
    set d [expr {round(double($k) * $total / $count)}]
    set rest [expr {max(0, $d - $first)}]
    set d [expr {min($d, $first)}]
    if {$across} {
      lappend targets [list [expr {$x0 + $sx * $d}] [expr {$y0 + $sy * $rest}]]
    } else {
      lappend targets [list [expr {$x0 + $sx * $rest}] [expr {$y0 + $sy * $d}]]
    }
  }
  return $targets
}

# Free site intervals of one row once the taken stage boxes are cut out
proc kft::planner::stage_free {row taken} {
  lassign $row y h orient x0 step w free
  set cuts {}
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$by0 >= $y + $h || $by1 <= $y} {
      continue
    }
    lappend cuts [list [expr {int(floor(double($bx0 - $w - $x0) / $step)) + 1}] \
      [expr {int(ceil(double($bx1 - $x0) / $step)) - 1}]]
  }
  if {[llength $cuts] == 0} {
    return $free
  }
  return [intervals_minus $free $cuts]
}

# The free site nearest TARGET, by the Manhattan distance of the buffer's
# lower-left corner, as {x y orient w h}, or empty. Rows are searched
# outward from the target.
proc kft::planner::nearest_stage_site {rows taken target} {
  lassign $target tx ty
  set count [llength $rows]
  set low 0
  set high $count
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $rows $middle 0] < $ty} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set below [expr {$low - 1}]
  set above $low
  set best {}
  set best_distance {}
  while {$below >= 0 || $above < $count} {
    set down [expr {$below >= 0 ? $ty - [lindex $rows $below 0] : Inf}]
    set up [expr {$above < $count ? [lindex $rows $above 0] - $ty : Inf}]
    if {$up <= $down} {
      set index $above
      incr above
      set dy $up
    } else {
      set index $below
      incr below -1
      set dy $down
    }
    if {$best_distance ne "" && $dy > $best_distance} {
      break
    }
    lassign [lindex $rows $index] y h orient x0 step w
    set ideal [expr {double($tx - $x0) / $step}]
    foreach interval [stage_free [lindex $rows $index] [get $taken {} $y]] {
      lassign $interval lo hi
      set i [expr {min($hi, max($lo, round($ideal)))}]
      set x [expr {$x0 + $i * $step}]
      set distance [expr {abs($x - $tx) + $dy}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y $orient $w $h]
      }
    }
  }
  return $best
}

# {orient w h} of the site at lower-left corner X Y when the buffer fits
# there, or empty
proc kft::planner::stage_site_free {rows taken x y} {
  foreach row $rows {
    lassign $row row_y h orient x0 step w
    if {$row_y != $y || ($x - $x0) % $step} {
      continue
    }
    if {[intervals_contain [stage_free $row [get $taken {} $y]] [expr {($x - $x0) / $step}]]} {
      return [list $orient $w $h]
    }
  }
  return ""
}

# Marks the box of a placed stage in every row band {y h} it covers
proc kft::planner::take_stage {takenVar bands x y w h} {
  upvar 1 $takenVar taken
  foreach band $bands {
    lassign $band row_y row_h
    if {$row_y < $y + $h && $row_y + $row_h > $y} {
      dict lappend taken $row_y [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
    }
  }
}

# Stage buffers of every pass, and the passes placed again. A pass keeps its
# earlier stages only when it needs as many and every site is still free.
proc kft::planner::place_stages {model pins buffers previous} {
  set settings [settings $model]
  set record_cell [expr {[dict get $settings clock_buffer] ni [list "" [dict get $settings buffer]]}]
  set stages [dict create]
  set restaged {}
  foreach master [lsort [dict keys $buffers]] {
    dict set stages $master [dict create]

    # passes that need stages
    set passes {}
    foreach entry [dict get $buffers $master] {
      lassign $entry kind cell from to buffer
      if {![dict exists $pins $master $from] || ![dict exists $pins $master $to]} {
        continue
      }
      set length [pair_length $model $pins $master $from $to]
      set count [stage_count $settings $length]
      if {$count > 1} {
        lappend passes [list $cell $from $to $length $count $buffer]
      } elseif {[llength [get $previous {} $master $cell cells]]} {
        lappend restaged [dict create master $master buffer $cell]
      }
    }
    if {[llength $passes] == 0} {
      continue
    }

    # A master built by hand without rows takes each stage at its target.
    if {![dict exists $model masters $master rows]} {
      foreach pass $passes {
        lassign $pass cell from to length count buffer
        set a [frame_point $model $pins $master $from]
        lassign $a px py
        set cells {}
        set k 0
        foreach target [stage_targets $a [dict get $pins $master $from edge] [frame_point $model $pins $master $to] $count] {
          lassign $target x y
          lappend cells [dict create name [stage_name $cell $to [incr k]] \
            offset [list [expr {$x - $px}] [expr {$y - $py}]] orient N]
        }
        dict set stages $master $cell [pass_record $from $to $length $buffer $record_cell $cells]
      }
      continue
    }

    # rows for the cell of each pass
    set rows [dict create]
    foreach pass $passes {
      lassign $pass cell from to length count buffer
      if {![dict exists $rows $buffer]} {
        dict set rows $buffer [stage_rows $model $master [stage_size $model $buffer]]
      }
      if {[llength [dict get $rows $buffer]] == 0} {
        input_error stages "master $master has no row that holds stage buffer [stage_name $cell $to 1]\
          of the [format %.1f $length] um pass from $from to $to"
      }
    }
    set bands [lsort -unique [lmap row [dict get $model masters $master rows] {
      list [lindex [dict get $row origin] 1] [lindex [dict get $row site] 1]
    }]]
    set taken [dict create]
    set placed [dict create]

    # earlier stages kept where every site is free
    set fresh {}
    foreach pass $passes {
      lassign $pass cell from to length count buffer
      set old [get $previous {} $master $cell cells]
      set kept {}
      if {[llength $old] == $count - 1} {
        lassign [frame_point $model $pins $master $from] px py
        set trial $taken
        foreach stage $old {
          lassign [dict get $stage offset] dx dy
          set x [expr {$px + $dx}]
          set y [expr {$py + $dy}]
          set site [stage_site_free [dict get $rows $buffer] $trial $x $y]
          if {$site eq ""} {
            set kept {}
            break
          }
          lassign $site orient w h
          take_stage trial $bands $x $y $w $h
          lappend kept [dict create name [stage_name $cell $to [expr {[llength $kept] + 1}]] \
            offset [list $dx $dy] orient $orient]
        }
      }
      if {[llength $kept]} {
        set taken $trial
        dict set placed $cell $kept
      } else {
        if {[llength $old]} {
          lappend restaged [dict create master $master buffer $cell]
        }
        lappend fresh $pass
      }
    }

    # the others from their targets
    foreach pass $fresh {
      lassign $pass cell from to length count buffer
      set a [frame_point $model $pins $master $from]
      set b [frame_point $model $pins $master $to]
      lassign $a px py
      set cells {}
      set k 0
      foreach target [stage_targets $a [dict get $pins $master $from edge] $b $count] {
        incr k
        set name [stage_name $cell $to $k]
        set site [nearest_stage_site [dict get $rows $buffer] $taken $target]
        if {$site eq ""} {
          input_error stages "master $master has no free site for stage buffer $name\
            of the [format %.1f $length] um pass from $from to $to"
        }
        lassign $site x y orient w h
        take_stage taken $bands $x $y $w $h
        lappend cells [dict create name $name offset [list [expr {$x - $px}] [expr {$y - $py}]] orient $orient]
      }
      dict set placed $cell $cells
    }

    foreach pass $passes {
      lassign $pass cell from to length count buffer
      dict set stages $master $cell [pass_record $from $to $length $buffer $record_cell [dict get $placed $cell]]
    }
  }
  return [list $stages $restaged]
}

# The plan's record of a pass. Its cell is recorded only in a plan whose
# clock_buffer names another cell than buffer, so that other plans keep
# their earlier form.
proc kft::planner::pass_record {from to length buffer record_cell cells} {
  set record [dict create from $from to $to length [expr {round($length * 1000) / 1000.0}]]
  if {$record_cell} {
    dict set record buffer $buffer
  }
  dict set record cells $cells
  return $record
}

# Stage buffers of one master in the order they are built, as
# {NAME AFTER TO X Y ORIENT CELL} with X Y the lower-left corner in the
# master frame. A pass without a recorded cell has the buffer setting's.
proc kft::planner::master_stages {model plan master} {
  set result {}
  set default [dict get [settings $model] buffer]
  set list [get $plan {} stages $master]
  foreach cell [lsort -dictionary [dict keys $list]] {
    set pass [dict get $list $cell]
    set buffer [get $pass $default buffer]
    lassign [frame_point $model [dict get $plan pins] $master [dict get $pass from]] px py
    set after $cell
    foreach stage [dict get $pass cells] {
      lassign [dict get $stage offset] dx dy
      lappend result [list [dict get $stage name] $after [dict get $pass to] \
        [expr {$px + $dx}] [expr {$py + $dy}] [dict get $stage orient] $buffer]
      set after [dict get $stage name]
    }
  }
  return $result
}
