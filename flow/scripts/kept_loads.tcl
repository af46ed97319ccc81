# Nets from an input port into a kept feedthrough cell and other logic are
# kept too, from global placement on. The resizer's repairs try to buffer
# ahead of every load of such a net and stop at the kept one (RSZ-3006), so
# the net is left as the netlist has it.

# Clock nets stay free, because the tree builder rewires them.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$bterm getIoType] ne "INPUT"
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set kept 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads
        if {[[$iterm getInst] isDoNotTouch]} {
            set kept 1
        }
    }
    if {$kept && $loads > 1} {
        $net setDoNotTouch true
        incr held
    }
}
utl::info FLW 933 "$held port nets into kept cells kept as written"
