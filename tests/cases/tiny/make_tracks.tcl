# TRACKS lines of the ASAP7 routing grid for a die: tclsh make_tracks.tcl X0 Y0 X1 Y1
lassign $argv x0 y0 x1 y1
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 9 36 9 36  M2 9 36 45 270  M3 9 36 9 36  M4 9 36 12 48
  M5 12 48 12 48  M6 12 48 16 64  M7 16 64 16 64
} {
  set x_count [expr {($x1 - $x0 - $x_offset) / $x_pitch + 1}]
  set y_count [expr {($y1 - $y0 - $y_offset) / $y_pitch + 1}]
  puts "TRACKS X [expr {$x0 + $x_offset}] DO $x_count STEP $x_pitch LAYER $layer ;"
  puts "TRACKS Y [expr {$y0 + $y_offset}] DO $y_count STEP $y_pitch LAYER $layer ;"
}
