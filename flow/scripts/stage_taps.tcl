# Stage buffers fixed, and tap cells moved off them

source [file join [file dirname [info script]] def_pins.tcl]
set block [ord::get_db_block]

# stage buffers of the plan, with their cells
set planned {}
if {[info exists ::env(BLOCK_PINS)] && [file exists $::env(BLOCK_PINS)]} {
    foreach component [def_components $::env(BLOCK_PINS)] {
        lappend planned [lindex $component 0] [lindex $component 1]
    }
} elseif {[info exists ::env(BLOCK_CHANGES)] && [file exists $::env(BLOCK_CHANGES)]} {
    set file [open $::env(BLOCK_CHANGES)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "kft_stage"} {
            lappend planned [lindex $line 1] [dict get [lrange $line 2 end] -cell]
        }
    }
    close $file
}
set stages {}
foreach {name cell} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 942 "stage buffer $name is not in the netlist"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 943 "stage buffer $name was not placed by the footprint hook"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        utl::error FLW 948 "stage buffer $name is a [[$inst getMaster] getName], not the planned $cell"
    }
    $inst setPlacementStatus FIRM
    lappend stages $inst
}

# taps and end cells on a stage
# tapcell does not look at placed standard cells, so a tap can land on a
# stage. The stage stays where the plan costed it and the tap moves.
set taps {}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    lappend placed $inst
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        foreach stage $stages {
            set a [$inst getBBox]
            set b [$stage getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend taps [list $inst $stage]
                break
            }
        }
    }
}

set moved 0
foreach entry $taps {
    lassign $entry tap stage
    set box [$tap getBBox]
    set row ""
    foreach candidate [$block getRows] {
        set row_box [$candidate getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        utl::error FLW 944 "tap cell [$tap getName] on stage buffer [$stage getName] lies in no row"
    }

    # sites of the row that every placed cell leaves free for the tap
    lassign [$row getOrigin] origin_x origin_y
    set step [$row getSpacing]
    set width [[$tap getMaster] getWidth]
    set last [expr {[$row getSiteCount] - ($width + $step - 1) / $step}]
    set blocked {}
    set row_box [$row getBBox]
    foreach inst $placed {
        set other [$inst getBBox]
        if {$inst eq $tap || [$other yMin] >= [$row_box yMax] || [$other yMax] <= [$row_box yMin]} {
            continue
        }
        lappend blocked [expr {int(floor(double([$other xMin] - $width - $origin_x) / $step)) + 1}] \
            [expr {int(ceil(double([$other xMax] - $origin_x) / $step)) - 1}]
    }
    set current [expr {([$box xMin] - $origin_x) / $step}]
    set site ""
    for {set distance 1} {$distance <= [$row getSiteCount] && $site eq ""} {incr distance} {
        foreach index [list [expr {$current - $distance}] [expr {$current + $distance}]] {
            if {$index < 0 || $index > $last} {
                continue
            }
            set free 1
            foreach {low high} $blocked {
                if {$index >= $low && $index <= $high} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set site $index
                break
            }
        }
    }
    if {$site eq ""} {
        utl::error FLW 945 "no free site in row [$row getName] for tap cell [$tap getName] on stage buffer [$stage getName]"
    }

    set status [$tap getPlacementStatus]
    $tap setPlacementStatus PLACED
    $tap setLocation [expr {$origin_x + $site * $step}] $origin_y
    $tap setPlacementStatus $status
    utl::info FLW 946 "tap cell [$tap getName] moved [format %.3f [expr {double($site - $current) * $step / [$block getDbUnitsPerMicron]}]] um along row [$row getName], off stage buffer [$stage getName]"
    incr moved
}
utl::info FLW 947 "[llength $stages] stage buffers fixed, $moved tap cells moved off them"
