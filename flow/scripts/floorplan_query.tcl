# Print one field of a master from a floorplan parameter file
lassign $argv file master field
source $file
set entry [dict get $masters $master]
switch $field {
    die {
        lassign [dict get $entry size] width height
        puts "0 0 $width $height"
    }
    core {
        lassign [dict get $entry size] width height
        lassign [dict get $entry margin] mx my
        puts [format "%.3f %.3f %.3f %.3f" $mx $my [expr {$width - $mx}] [expr {$height - $my}]]
    }
    halo {
        puts [dict get $entry halo]
    }
    rows_halo {
        puts [expr {[dict exists $entry rows_halo] ? [dict get $entry rows_halo] : [dict get $entry halo]}]
    }
    default {
        puts stderr "unknown field $field"
        exit 1
    }
}
