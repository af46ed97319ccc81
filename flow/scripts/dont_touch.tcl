# Keep listed feedthrough cells and nets as written

if {[info exists ::env(BLOCK_DONT_TOUCH)] && [file exists $::env(BLOCK_DONT_TOUCH)]} {
    set block [ord::get_db_block]
    set count 0
    set file [open $::env(BLOCK_DONT_TOUCH)]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line kind name
        switch $kind {
            inst {set object [$block findInst $name]}
            net {set object [$block findNet $name]}
            default {utl::error FLW 911 "$::env(BLOCK_DONT_TOUCH): unknown kind $kind"}
        }
        # A port bit written as an escaped scalar name (a slot with
        # scattered bits) is held with its brackets escaped
        if {$object eq "NULL" && $kind eq "net"} {
            set object [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$object eq "NULL"} {
            utl::error FLW 912 "$::env(BLOCK_DONT_TOUCH): no $kind named $name"
        }
        $object setDoNotTouch true
        incr count
    }
    close $file
    utl::info FLW 913 "$count objects kept as written"
}
