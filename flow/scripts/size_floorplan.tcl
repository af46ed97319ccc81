# Partition sizes, origins and macro places from the synthesized netlists
#
# tclsh size_floorplan.tcl RULES SYNTH_RESULTS OUT
# RULES is the arrangement's sizing input (for example first.in.tcl), SYNTH_RESULTS
# the ORFS results folder of the synthesis run (results/asap7), OUT the parameter file.

lassign $argv rules_file synth_dir out_file
source $rules_file

proc up {value step} {
    set count [expr {ceil($value / $step - 1e-9)}]
    return [expr {round($count) * $step}]
}

proc fmt {value} {
    return [format %.3f $value]
}

# Standard-cell area and macros of each master
proc read_master {synth_dir master} {
    set file [open $synth_dir/$master/base/1_2_yosys.v]
    set text [read $file]
    close $file
    set macros {}
    foreach {-> cell name} [regexp -all -inline -line {^\s*(fakeram\w+)\s+(\S+)\s*\(} $text] {
        lappend macros [list [string trimleft $name \\] $cell]
    }

    set file [open [file dirname [file dirname $synth_dir]]/reports/asap7/$master/base/synth_stat.txt]
    set stat [read $file]
    close $file
    if {![regexp {Chip area for module '\\?\S+': ([0-9.]+)} $stat -> total]} {
        error "no chip area in the synthesis report of $master"
    }
    set macro_area 0.0
    foreach {-> count area cell} [regexp -all -inline -line {^\s+(\d+)\s+([0-9.]+)\s+(fakeram\w+)\s*$} $stat] {
        set macro_area [expr {$macro_area + $area}]
    }
    return [list area [expr {$total - $macro_area}] macros [lsort -index 0 $macros]]
}

# Size and the first signal pin of a macro, from its LEF
proc macro_view {cell} {
    set file [open $::env(FLOW_HOME)/platforms/asap7/lef/$cell.lef]
    set text [read $file]
    close $file
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
    regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $text -> x1 y1 x2 y2
    return [list width $width height $height pin [list $x1 $y1 $x2 $y2]]
}

# Widest or tallest macro of a list
proc macro_span {macros field} {
    set span 0.0
    foreach macro $macros {
        set span [expr {max($span, [dict get [macro_view [lindex $macro 1]] $field])}]
    }
    return $span
}

lassign $grid grid_x grid_y
lassign $margin margin_x margin_y
lassign $halo halo_x halo_y

set need {}
set info {}
foreach master {lane lsu seq} {
    set data [read_master $synth_dir $master]
    set blocked 0.0
    foreach macro [dict get $data macros] {
        set view [macro_view [lindex $macro 1]]
        set blocked [expr {$blocked + ([dict get $view width] + 2 * $halo_x) * ([dict get $view height] + 2 * $halo_y)}]
    }
    dict set info $master $data
    dict set info $master blocked $blocked
    dict set need $master [expr {[dict get $data area] / $utilization + $blocked}]
}

if {[info exists columns]} {
    # Lanes set their own height, lsu spans the lane columns between the two
    # rows, and seq stands at the east end over the whole height.
    set lane_h [up [expr {[dict get $need lane] / ($lane_width - 2 * $margin_x) + 2 * $margin_y}] $grid_y]
    set lane_w [up [expr {[dict get $need lane] / ($lane_h - 2 * $margin_y) + 2 * $margin_x}] $grid_x]
    set lsu_w [expr {[llength $columns] * $lane_w}]
    lassign $middle_grid step offset
    set lsu_h [expr {max([dict get $need lsu] / ($lsu_w - 2 * $margin_x) + 2 * $margin_y, \
        [macro_span [dict get $info lsu macros] height] + 2 * $halo_y + 2 * $edge_clear)}]
    set lsu_h [expr {[up [expr {$lsu_h - $offset}] $step] + $offset}]
    set height [expr {2 * $lane_h + $lsu_h}]
    set seq_w [up [expr {max([dict get $need seq] / ($height - 2 * $margin_y) + 2 * $margin_x, \
        [macro_span [dict get $info seq macros] width] + 2 * $halo_x + 2 * $margin_x)}] $grid_x]
    set size [dict create lane [list $lane_w $lane_h] seq [list $seq_w $height] lsu [list $lsu_w $lsu_h]]
} else {
    # Lanes set the height, and the column holds seq above lsu in the same height.
    set height [up [expr {[dict get $need lane] / ($lane_width - 2 * $margin_x) + 2 * $margin_y}] $grid_y]
    if {[info exists min_height] && $height < $min_height} {
        set height [up $min_height $grid_y]
    }
    set lane_w [up [expr {[dict get $need lane] / ($height - 2 * $margin_y) + 2 * $margin_x}] $grid_x]
    set column_w [up [expr {([dict get $need seq] + [dict get $need lsu]) / ($height - 4 * $margin_y) + 2 * $margin_x}] $grid_x]
    while 1 {
        set seq_h [up [expr {[dict get $need seq] / ($column_w - 2 * $margin_x) + 2 * $margin_y}] $grid_y]
        set lsu_h [expr {$height - $seq_h}]
        if {[dict get $need lsu] <= ($column_w - 2 * $margin_x) * ($lsu_h - 2 * $margin_y)} {
            break
        }
        set column_w [expr {$column_w + $grid_x}]
    }
    set size [dict create lane [list $lane_w $height] seq [list $column_w $seq_h] lsu [list $column_w $lsu_h]]
}

# Macros in rows against a die-facing end, in pairs whose pin edges face a shared
# channel. Each origin puts the macro's first pin on an M4 and an M5 track.
proc place_row {macros width height end side level} {
    global margin_x margin_y halo_x halo_y
    set views {}
    set used 0.0
    set tallest 0.0
    foreach macro $macros {
        set view [macro_view [lindex $macro 1]]
        lappend views $view
        set used [expr {$used + [dict get $view width]}]
        set tallest [expr {max($tallest, [dict get $view height])}]
    }
    set count [llength $macros]
    set pairs [expr {$count / 2}]
    set free [expr {$width - 2 * $side - $used}]
    if {$count == 1} {
        set channel 0.0
        set x [expr {($width - $used) / 2}]
    } else {
        set channel [expr {($free - ($pairs - 1 + $count % 2) * 2 * $halo_x) / $pairs}]
        set x $side
    }
    if {$channel < 0 || $x < $margin_x + $halo_x} {
        error "macros [lmap macro $macros {lindex $macro 0}] do not fit in a row across $width um"
    }
    set placed {}
    foreach macro $macros view $views index [lsearch -all $macros *] {
        set w [dict get $view width]
        set h [dict get $view height]
        lassign [dict get $view pin] px1 py1 px2 py2
        set pin_x [expr {($px1 + $px2) / 2}]
        set pin_y [expr {($py1 + $py2) / 2}]
        set orient [expr {$count > 1 && $index % 2 == 0 ? "MY" : "R0"}]
        if {$end eq "S"} {
            set y [expr {ceil(($margin_y + $halo_y + $level + $pin_y - 0.012) / 0.048) * 0.048 + 0.012 - $pin_y}]
        } else {
            set y [expr {floor(($height - $margin_y - $halo_y - $level - $h + $pin_y - 0.012) / 0.048) * 0.048 + 0.012 - $pin_y}]
        }
        set mirrored_pin [expr {$orient eq "MY" ? $w - $pin_x : $pin_x}]
        set x [expr {ceil(($x + $mirrored_pin - 0.012) / 0.048) * 0.048 + 0.012 - $mirrored_pin}]
        lappend placed [dict create name [lindex $macro 0] cell [lindex $macro 1] \
            x [fmt $x] y [fmt $y] orient $orient]
        if {$orient eq "MY"} {
            set x [expr {$x + $w + $channel}]
        } else {
            set x [expr {$x + $w + 2 * $halo_x}]
        }
    }
    set last [lindex $placed end]
    set right [expr {[dict get $last x] + [dict get [lindex $views end] width]}]
    if {$right > $width - $margin_x - $halo_x + 1e-6} {
        error "macros run past the right edge ($right of $width um)"
    }
    return [list $placed [expr {$tallest + 2 * $halo_y + 0.048}]]
}

# Macros spread along the middle of a master, one in each equal share of its
# width and centred in height, clear of the edges that carry pins
proc place_middle {macros width height} {
    global halo_y edge_clear
    set share [expr {$width / [llength $macros]}]
    set placed {}
    foreach macro $macros index [lsearch -all $macros *] {
        set view [macro_view [lindex $macro 1]]
        set w [dict get $view width]
        set h [dict get $view height]
        lassign [dict get $view pin] px1 py1 px2 py2
        set pin_x [expr {($px1 + $px2) / 2}]
        set pin_y [expr {($py1 + $py2) / 2}]
        set x [expr {($index + 0.5) * $share - $w / 2}]
        set x [expr {round(($x + $pin_x - 0.012) / 0.048) * 0.048 + 0.012 - $pin_x}]
        set y [expr {($height - $h) / 2}]
        set y [expr {round(($y + $pin_y - 0.012) / 0.048) * 0.048 + 0.012 - $pin_y}]
        if {$y - $halo_y < $edge_clear - 1e-6 || $height - $y - $h - $halo_y < $edge_clear - 1e-6} {
            error "[lindex $macro 0] comes nearer than $edge_clear um to the S or N edge of a [format %.3f $height] um high master"
        }
        lappend placed [dict create name [lindex $macro 0] cell [lindex $macro 1] \
            x [fmt $x] y [fmt $y] orient R0]
    }
    return $placed
}

proc place_macros {macros width height rule} {
    if {[dict get $rule end] eq "middle"} {
        return [place_middle $macros $width $height]
    }
    set placed {}
    set level 0.0
    set per_row [expr {[dict exists $rule per_row] ? [dict get $rule per_row] : [llength $macros]}]
    for {set first 0} {$first < [llength $macros]} {incr first $per_row} {
        set row [lrange $macros $first [expr {$first + $per_row - 1}]]
        lassign [place_row $row $width $height [dict get $rule end] [dict get $rule side] $level] row_placed row_height
        lappend placed {*}$row_placed
        set level [expr {$level + $row_height}]
    }
    if {$level > $height - 2 * $::margin_y} {
        error "macro rows take [format %.2f $level] um of a [format %.2f $height] um high master"
    }
    return $placed
}

set masters {}
foreach master {lane lsu seq} {
    lassign [dict get $size $master] width height_m
    set placed [place_macros [dict get $info $master macros] $width $height_m [dict get $macro_rows $master]]
    set core [expr {($width - 2 * $margin_x) * ($height_m - 2 * $margin_y)}]
    set usable [expr {$core - [dict get $info $master blocked]}]
    dict set masters $master [dict create \
        size [list [fmt $width] [fmt $height_m]] margin [list [fmt $margin_x] [fmt $margin_y]] \
        halo [list [fmt $halo_x] [fmt $halo_y]] cell_area [fmt [dict get $info $master area]] \
        utilization [format %.3f [expr {[dict get $info $master area] / $usable}]] macros $placed]

    # A macro that leaves a core strap no room on either side cuts the rows
    # beside it to the core edge, and those within the grid's macro halo
    # below it, since their rails would reach no strap. The halo takes the
    # narrower side, because the macro placer wants macro and halos inside
    # the core, and the wider side is then left less than a site.
    if {[info exists strap_clear]} {
        lassign $strap_clear reach grid_halo
        foreach macro $placed {
            set w [dict get [macro_view [dict get $macro cell]] width]
            set left [expr {[dict get $macro x] - $margin_x - $halo_x}]
            set right [expr {$width - $margin_x - [dict get $macro x] - $w - $halo_x}]
            if {$left < $reach && $right < $reach} {
                dict set masters $master rows_halo [list [fmt [expr {min($left, $right) + $halo_x}]] [fmt $grid_halo]]
            }
        }
    }
}

if {[info exists columns]} {
    # Columns of an upper lane (FS) over lsu over a lower lane (N), west to
    # east after the tie strip, then seq
    set instances {}
    set x $tie_strip
    dict set instances $middle [dict create master lsu origin [list [fmt $x] [fmt $lane_h]] orient N]
    foreach column $columns {
        lassign $column upper lower
        dict set instances $upper [dict create master lane origin [list [fmt $x] [fmt [expr {$lane_h + $lsu_h}]]] orient FS]
        dict set instances $lower [dict create master lane origin [list [fmt $x] 0.000] orient N]
        set x [expr {$x + $lane_w}]
    }
    dict set instances $end [dict create master seq origin [list [fmt $x] 0.000] orient N]
    set die_w [expr {$x + $seq_w}]
    set tie_strips {}
    if {$tie_strip > 0} {
        set tie_strips [list [list 0.000 0.000 [fmt $tie_strip] [fmt $height]]]
    }
} else {
    # Instance origins along the row, with a tie strip at each die-facing end
    set instances {}
    set x $tie_strip
    foreach site $row {
        if {$site eq "column"} {
            set y $height
            foreach inst $column {
                set master [dict get $masters_of $inst]
                set h [lindex [dict get $size $master] 1]
                set y [expr {$y - $h}]
                dict set instances $inst [dict create master $master origin [list [fmt $x] [fmt $y]] orient N]
            }
            set x [expr {$x + $column_w}]
        } else {
            dict set instances $site [dict create master lane origin [list [fmt $x] 0.000] orient [dict get $orient $site]]
            set x [expr {$x + $lane_w}]
        }
    }
    set die_w [expr {$x + $tie_strip}]
    set tie_strips [list [list 0.000 0.000 [fmt $tie_strip] [fmt $height]] \
        [list [fmt [expr {$die_w - $tie_strip}]] 0.000 [fmt $die_w] [fmt $height]]]
}

set out [open $out_file w]
puts $out "# Generated by flow/scripts/size_floorplan.tcl from [file tail $rules_file] and the synthesized netlists"
puts $out "set grid {$grid}"
puts $out "set die {0.000 0.000 [fmt $die_w] [fmt $height]}"
puts $out "set tie_strips {$tie_strips}"
puts $out "set hosts {$hosts}"
puts $out "set masters {"
dict for {master entry} $masters {
    puts $out "    $master {"
    dict for {key value} $entry {
        if {$key eq "macros"} {
            puts $out "        macros {"
            foreach macro $value {
                puts $out "            {$macro}"
            }
            puts $out "        }"
        } else {
            puts $out "        $key {$value}"
        }
    }
    puts $out "    }"
}
puts $out "}"
puts $out "set instances {"
dict for {inst entry} $instances {
    puts $out "    $inst {$entry}"
}
puts $out "}"
if {[info exists tool_options]} {
    puts $out "set tool_options {$tool_options}"
}
close $out
