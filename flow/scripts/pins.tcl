# Fixed pins from a pins DEF, or the change list replayed on this database

source [file join [file dirname [info script]] def_pins.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(BLOCK_PINS)] && [file exists $::env(BLOCK_PINS)]} {
    lassign [def_pins $::env(BLOCK_PINS)] units pins
    set scale [expr {double($dbu) / $units}]
    foreach {name ports} $pins {
        set bterm [$block findBTerm $name]
        # a port bit written as an escaped scalar name
        if {$bterm eq "NULL"} {
            set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
        }
        if {$bterm eq "NULL"} {
            utl::error FLW 923 "$::env(BLOCK_PINS) places pin $name, which the netlist lacks"
        }
        foreach port $ports {
            lassign $port shapes place
            if {![llength $place]} {
                utl::error FLW 924 "$::env(BLOCK_PINS): pin $name is not placed"
            }
            lassign $place px py orient
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                lassign $shape layer_name x1 y1 x2 y2
                set layer [$tech findLayer $layer_name]
                if {$layer eq "NULL"} {
                    utl::error FLW 925 "$::env(BLOCK_PINS): pin $name is on unknown layer $layer_name"
                }
                lassign [oriented $orient $x1 $y1] ax ay
                lassign [oriented $orient $x2 $y2] bx by
                set xl [expr {round(($px + min($ax, $bx)) * $scale)}]
                set yl [expr {round(($py + min($ay, $by)) * $scale)}]
                set xh [expr {round(($px + max($ax, $bx)) * $scale)}]
                set yh [expr {round(($py + max($ay, $by)) * $scale)}]
                odb::dbBox_create $bpin $layer $xl $yl $xh $yh
            }
            $bpin setPlacementStatus FIRM
        }
    }
    utl::info FLW 926 "[expr {[llength $pins] / 2}] pins fixed from $::env(BLOCK_PINS)"

    # Stage buffers of long passes go where the plan costed them. They stay
    # placed, not fixed, until the tap hook (stage_taps.tcl), because the
    # macro placer stops on any fixed standard cell in the core (MPL-0050).
    set components [def_components $::env(BLOCK_PINS)]
    foreach component $components {
        lassign $component name cell x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 917 "$::env(BLOCK_PINS) places cell $name, which the netlist lacks"
        }
        if {[[$inst getMaster] getName] ne $cell} {
            utl::error FLW 918 "$name is a [[$inst getMaster] getName], not a $cell"
        }
        $inst setOrient [dict get {N R0 FN MY FS MX S R180} $orient]
        $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 919 "[llength $components] stage buffers placed from $::env(BLOCK_PINS)"
    if {[info exists ::env(BLOCK_CHANGES)] && [file exists $::env(BLOCK_CHANGES)]} {
        utl::info FLW 927 "pins DEF given, so $::env(BLOCK_CHANGES) is not replayed"
    }
} else {
    # Replay resolves every class against the whole chip, so it needs the
    # tool's configuration of the current floorplans as well.
    if {![info exists ::env(BLOCK_TOOL_CONFIG)] || ![file exists $::env(BLOCK_TOOL_CONFIG)]} {
        utl::error FLW 929 "replaying $::env(BLOCK_CHANGES) needs BLOCK_TOOL_CONFIG, the tool's configuration"
    }
    lappend ::auto_path [file normalize $::env(BLOCK_ROOT)/src]
    package require kft
    set added [kft::apply_changes $::env(BLOCK_CHANGES) -config $::env(BLOCK_TOOL_CONFIG) \
        -master $::env(DESIGN_NAME)]

    # stage buffers placed, not fixed, as above
    set count 0
    foreach name [dict get $added instances] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    utl::info FLW 919 "$count stage buffers placed from $::env(BLOCK_CHANGES)"
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 928 "[llength $missing] ports have no pin, among them [lrange $missing 0 4]"
}
