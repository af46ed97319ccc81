# Macro placement from the floorplan parameters

source $::env(BLOCK_FLOORPLAN)
set floorplan_entry [dict get $masters $::env(DESIGN_NAME)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A macro that leaves no core strap room beside it keeps the wider rows halo,
# which also keeps the tap cells from rows that no strap reaches.
if {[dict exists $floorplan_entry rows_halo]} {
    lassign [dict get $floorplan_entry rows_halo] keep_x keep_y
} else {
    lassign [dict get $floorplan_entry halo] keep_x keep_y
}
set keep_x [expr {round($keep_x * $dbu)}]
set keep_y [expr {round($keep_y * $dbu)}]

set listed {}
foreach macro [dict get $floorplan_entry macros] {
    set name [dict get $macro name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # OpenROAD keeps the brackets of an escaped Verilog name escaped.
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 901 "floorplan names macro $name, which the netlist lacks"
    }
    if {[[$inst getMaster] getName] ne [dict get $macro cell]} {
        utl::error FLW 902 "$name is a [[$inst getMaster] getName], not a [dict get $macro cell]"
    }
    $inst setOrient [dict get $macro orient]
    $inst setLocation [expr {round([dict get $macro x] * $dbu)}] [expr {round([dict get $macro y] * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $keep_x $keep_y $keep_x $keep_y
    lappend listed [$inst getName]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $listed} {
        utl::error FLW 903 "macro [$inst getName] has no place in the floorplan parameters"
    }
}
