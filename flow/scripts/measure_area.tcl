# Cell area of a hardened master, and the part of it on feedthrough paths (run by openroad)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc counted {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
        && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]}]
}

set cells 0
set total 0.0
foreach inst [$block getInsts] {
    if {[counted $inst]} {
        incr cells
        set total [expr {$total + [area $inst]}]
    }
}

# A feedthrough path runs from an input port to an output port through buffers and
# inverters only. Walk back from every output port.
proc single_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set feed [dict create]
set paths 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set chain {}
    while {$net ne "NULL"} {
        set inputs [lmap bt [$net getBTerms] {expr {[$bt getIoType] eq "INPUT" ? $bt : [continue]}}]
        if {[llength $inputs]} {
            foreach inst $chain {
                dict set feed [$inst getName] [area $inst]
            }
            incr paths
            break
        }
        set driver [single_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set signal_inputs [lmap it [$inst getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
        if {[llength $signal_inputs] != 1 || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            break
        }
        lappend chain $inst
        set net [[lindex $signal_inputs 0] getNet]
    }
}
set feed_area [tcl::mathop::+ 0.0 {*}[dict values $feed]]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.3f" $total]
puts [format "FIGURE feedthrough_paths %d" $paths]
puts [format "FIGURE feedthrough_cells %d" [dict size $feed]]
puts [format "FIGURE feedthrough_area_um2 %.3f" $feed_area]
puts [format "FIGURE feedthrough_area_pct %.2f" [expr {100.0 * $feed_area / $total}]]
