# The platform's grid, with the core grid cut at the floorplan's macro halo
#
# The platform cuts the core grid 2 um around every macro, while the placer
# puts cells up to MACRO_PLACE_HALO from it, so the rows in between were fed
# along their M1 and M2 rails alone. On the second arrangement's lsu a clock
# buffer above an SRAM dropped 14.0 mV; with the cut at the 1 um halo the
# master's worst drop was 3.1 mV.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set file $::env(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
set handle [open $file]
set text [read $handle]
close $handle

set stock {-halo {2.0 2.0 2.0 2.0}}
if {[regexp -all -- [regsub -all {\W} $stock {\\&}] $text] != 2} {
    utl::error FLW 997 "$file does not cut its two macro grids at $stock"
}
eval [string map [list $stock "-halo {$halo_x $halo_y $halo_x $halo_y}"] $text]
