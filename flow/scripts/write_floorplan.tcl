# Floorplan DEF of one master: die, rows, tracks, fixed macros, blockages and ports

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        utl::error FLW 941 "macro [$inst getName] is not fixed"
    }
}
set scratch $::env(FLOORPLAN_DEF).full
write_def $scratch

# Keep the floorplan sections only, so the DEF carries no netlist.
set in [open $scratch]
set out [open $::env(FLOORPLAN_DEF) w]
set section ""
while {[gets $in line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS)\s} $line -> section]} {
        if {$section eq "COMPONENTS"} {
            set kept {}
        }
        continue
    }
    if {$section ne "" && [regexp "^END $section" $line]} {
        if {$section eq "COMPONENTS"} {
            puts $out "COMPONENTS [llength $kept] ;"
            foreach component $kept {
                puts $out $component
            }
            puts $out "END COMPONENTS"
        }
        set section ""
        continue
    }
    switch $section {
        "" {puts $out $line}
        COMPONENTS {
            set line [string trim $line]
            if {[string match "- *" $line]} {
                set statement $line
            } elseif {$line ne ""} {
                append statement " " $line
            }
            if {[string match "*;" $line] && [regexp {\+ FIXED } $statement]} {
                lappend kept $statement
            }
        }
    }
}
close $in
close $out
file delete $scratch
