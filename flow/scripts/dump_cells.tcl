# Cell and pin boxes of one master for the assembly picture (dbu, master frame)

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(OUT) w]
puts $out "die [$die dx] [$die dy]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : [regexp {^(ft_|kft_)} [$inst getName]] ? "feed" : "cell"}]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
