# Clock feedthroughs off the tree while it is built
#
# A clock feedthrough buffer is dont_touch, and the tree builder stops (ODB-0370)
# when it tries to move its input onto a leaf. We lift it off the clock net here
# and post_cts.tcl hangs it back on the root net, so the next partition's clock
# passes one buffer and never a leaf of this tree.

set ::clock_taps {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
                continue
            }
            lappend ::clock_taps [list [$inst getName] [[$iterm getMTerm] getName] [$bterm getName]]
            $inst setDoNotTouch false
            $iterm disconnect
            $inst setDoNotTouch true
        }
    }
}
utl::info FLW 951 "[llength $::clock_taps] clock feedthroughs held off the tree"
