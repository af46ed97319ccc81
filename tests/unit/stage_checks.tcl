# Rows, stage buffers and their checks, shared by the stage and clock route tests

namespace eval stagecheck {
    variable row_height 270
    variable site_width 54
    variable buffer BUFx2_ASAP7_75t_R
    variable buffer_size {270 270}
}

# ASAP7 rows over BOX of a master (the whole master by default), from its
# lower edge up, alternately N and FS, and the buffer's size in the model's
# cells, as the floorplan and LEF readers give them.
proc stagecheck::add_rows {modelVar master {box {}}} {
    variable row_height
    variable site_width
    variable buffer
    variable buffer_size
    upvar 1 $modelVar model
    lassign [dict get $model masters $master size] w h
    if {$box eq ""} {
        set box [list 0 0 $w $h]
    }
    lassign $box x0 y0 x1 y1
    set rows {}
    set k 0
    for {set y $y0} {$y + $row_height <= $y1} {incr y $row_height} {
        lappend rows [dict create origin [list $x0 $y] orient [expr {$k % 2 ? "FS" : "N"}] \
            site [list $site_width $row_height] step $site_width count [expr {($x1 - $x0) / $site_width}]]
        incr k
    }
    dict set model masters $master rows $rows
    dict set model cells $buffer [dict create width [lindex $buffer_size 0] height [lindex $buffer_size 1]]
}

proc stagecheck::add_all_rows {modelVar} {
    upvar 1 $modelVar model
    foreach master [dict keys [dict get $model masters]] {
        add_rows model $master
    }
}

# The kft_stage lines of a change list, each as a dictionary of name, line
# index and options (-after, -to, -at, -orient and any others)
proc stagecheck::stage_lines {text} {
    set result {}
    set index 0
    foreach line [split $text \n] {
        if {[string match "kft_stage *" $line]} {
            lappend result [dict create name [lindex $line 1] line $index {*}[lrange $line 2 end]]
        }
        incr index
    }
    return $result
}

# Line index of the command that creates cell NAME, or -1
proc stagecheck::cell_line {text name} {
    set index 0
    foreach line [split $text \n] {
        if {[lindex [split $line] 0] in {kft_buffer kft_tap kft_stage} && [lindex $line 1] eq $name} {
            return $index
        }
        incr index
    }
    return -1
}

# The stages of a change list as {NAME {-after A -to T -at {X Y} -orient O}},
# sorted by name, with the options in that order
proc stagecheck::stage_table {text} {
    set result {}
    foreach stage [stage_lines $text] {
        set entry {}
        foreach option {-after -to -at -orient} {
            lappend entry $option [kftcheck::dget $stage $option {}]
        }
        lappend result [list [dict get $stage name] $entry]
    }
    lsort -dictionary -index 0 $result
}

# Every kft_stage line names the buffer cell, if it names one at all, and
# comes after the line that creates the cell it follows
proc stagecheck::check_stage_lines {text {cell BUFx2_ASAP7_75t_R}} {
    set faults {}
    foreach stage [stage_lines $text] {
        set name [dict get $stage name]
        if {[dict exists $stage -cell] && [dict get $stage -cell] ne $cell} {
            lappend faults "$name: cell [dict get $stage -cell]"
        }
        set after [cell_line $text [kftcheck::dget $stage -after {}]]
        if {$after < 0 || $after >= [dict get $stage line]} {
            lappend faults "$name: comes before [kftcheck::dget $stage -after {}]"
        }
    }
    return $faults
}

# The COMPONENTS of a pins DEF as {NAME CELL STATUS X Y ORIENT}, and the
# count that the section states
proc stagecheck::components {text} {
    set stated -1
    regexp {(?n)^COMPONENTS\s+(\d+)\s*;} $text -> stated
    set result {}
    foreach {all name cell status x y orient} [regexp -all -inline -line \
            {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} $text] {
        lappend result [list $name $cell $status $x $y $orient]
    }
    list $stated [lsort -dictionary -index 0 $result]
}

# Each stage of a change list lies on a site of a row of its master, with
# the row's orientation, whole inside the row, outside every obstacle
# grown by its halo, and apart from every other stage of the master
proc stagecheck::check_stage_sites {model master text} {
    variable buffer_size
    lassign $buffer_size bw bh
    set rows [kftcheck::dget [dict get $model masters $master] rows {}]
    set faults {}
    set boxes {}
    foreach stage [stage_lines $text] {
        set name [dict get $stage name]
        lassign [kftcheck::dget $stage -at {}] x y
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
            lappend faults "$name: no place"
            continue
        }
        set row_found 0
        foreach row $rows {
            lassign [dict get $row origin] rx ry
            set end [expr {$rx + [dict get $row count] * [dict get $row step]}]
            if {$y == $ry && $x >= $rx && $x + $bw <= $end && ($x - $rx) % [dict get $row step] == 0} {
                set row_found 1
                if {[kftcheck::dget $stage -orient {}] ne [dict get $row orient]} {
                    lappend faults "$name: orientation [kftcheck::dget $stage -orient {}] on a [dict get $row orient] row"
                }
            }
        }
        if {!$row_found} {
            lappend faults "$name: ($x, $y) is no site of a row"
        }
        foreach obstacle [dict get $model masters $master obstacles] {
            lassign [dict get $obstacle rect] x0 y0 x1 y1
            lassign [dict get $obstacle halo] l b r t
            if {$x < $x1 + $r && $x + $bw > $x0 - $l && $y < $y1 + $t && $y + $bh > $y0 - $b} {
                lappend faults "$name: overlaps [dict get $obstacle name]"
            }
        }
        foreach {other box} $boxes {
            lassign $box ox oy
            if {abs($x - $ox) < $bw && abs($y - $oy) < $bh} {
                lappend faults "$name: overlaps $other"
            }
        }
        lappend boxes $name [list $x $y]
    }
    return $faults
}
