# Copy of a structural netlist perturbed for a rerun
#
# tclsh permute.tcl SEED IN OUT
#
# OpenROAD orders instances by name, so a new cell order alone leaves the
# placement exactly as it was. Seed 1 keeps every name. Any other seed gives the
# anonymous cells and nets (_1234_) each other's names in a seeded order, which
# changes where the global placer starts, and changes no flow setting.

lassign $argv seed in_file out_file
set file [open $in_file]
set text [read $file]
close $file
# Attributes and modules are found with plain string search, because a
# non-greedy regexp over a netlist of a few MB takes tens of minutes in Tcl.
set clean {}
set from 0
while {[set start [string first "(*" $text $from]] >= 0} {
    set end [string first "*)" $text $start]
    if {$end < 0} {
        break
    }
    append clean [string range $text $from [expr {$start - 1}]]
    set from [expr {$end + 2}]
}
set text [append clean [string range $text $from end]]
expr {srand($seed)}

proc shuffle {items} {
    for {set i [expr {[llength $items] - 1}]} {$i > 0} {incr i -1} {
        set j [expr {int(rand() * ($i + 1))}]
        set swap [lindex $items $i]
        lset items $i [lindex $items $j]
        lset items $j $swap
    }
    return $items
}

# Names are swapped in one pass over the matches, because string map with a
# hundred thousand pairs takes minutes.
if {$seed != 1} {
    set spans [regexp -all -indices -inline {[\s(,{](_\d+_)(?=[\s),};\[])} $text]
    set names {}
    foreach {whole name} $spans {
        dict set names [string range $text {*}$name] 1
    }
    set names [lsort [dict keys $names]]
    set rename [dict create]
    foreach old $names new [shuffle $names] {
        dict set rename $old $new
    }
    set renamed {}
    set from 0
    foreach {whole name} $spans {
        lassign $name first last
        append renamed [string range $text $from [expr {$first - 1}]] [dict get $rename [string range $text $first $last]]
        set from [expr {$last + 1}]
    }
    set text [append renamed [string range $text $from end]]
}

set out [open $out_file w]
puts $out "// $in_file, perturbed with seed $seed by flow/scripts/permute.tcl"
set modules {}
set from 0
while {[set start [string first "\nmodule " "\n$text" $from]] >= 0} {
    set end [string first "endmodule" $text $start]
    set semicolon [string first ";" $text $start]
    lappend modules [string range $text $start $semicolon] [string range $text [expr {$semicolon + 1}] [expr {$end - 1}]]
    set from [expr {$end + 9}]
}
foreach {header body} $modules {
    set declarations {}
    set cells {}
    set assigns {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        switch -regexp -- $statement {
            {^(input|output|inout|wire|reg|supply0|supply1)\s} {lappend declarations $statement}
            {^assign\s} {lappend assigns $statement}
            default {lappend cells $statement}
        }
    }
    puts $out $header
    foreach statement [concat $declarations [shuffle $cells] $assigns] {
        puts $out "  $statement ;"
    }
    puts $out "endmodule"
}
close $out
