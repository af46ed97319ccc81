# Pin shapes of a pins DEF in the form dump_pins.tcl writes (tclsh pins_text.tcl DEF OUT)

lassign $argv def_file out_file
source [file join [file dirname [info script]] def_pins.tcl]
set file [open $def_file]
regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} [read $file] -> x0 y0 x1 y1
close $file
lassign [def_pins $def_file] units pins
set out [open $out_file w]
puts $out "die [expr {$x1 - $x0}] [expr {$y1 - $y0}] $units"
foreach {name ports} $pins {
    foreach port $ports {
        lassign $port shapes place
        lassign $place px py orient
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            lassign [oriented $orient $x1 $y1] ax ay
            lassign [oriented $orient $x2 $y2] bx by
            puts $out "pin $name $layer [expr {$px + min($ax, $bx)}] [expr {$py + min($ay, $by)}] [expr {$px + max($ax, $bx)}] [expr {$py + max($ay, $by)}]"
        }
    }
}
close $out
