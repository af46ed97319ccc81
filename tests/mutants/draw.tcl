#!/usr/bin/env tclsh
# Draw planted faults: tclsh draw.tcl SEED CATEGORY COUNT FILE...
# Appends rows to table.tsv. Rows already in the table are never redrawn.

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set table [file join $here table.tsv]

lassign $argv seed category count
set files [lrange $argv 3 end]
expr {srand($seed)}

proc candidates {line} {
    set code [string trim $line]
    if {$code eq "" || [string index $code 0] eq "#" || [string range $code 0 1] eq "//"} {
        return {}
    }
    set swap {<= < < <= >= > > >= == != != == && || || && { + } { - } { - } { + }}
    set found {}
    foreach span [regexp -all -indices -inline {<<|>>|<=|>=|==|!=|->|=>|&&|\|\||<|>| \+ | - } $line] {
        lassign $span from to
        set token [string range $line $from $to]
        if {![dict exists $swap $token]} continue
        set kind [expr {$token in {&& ||} ? "logic" : ($token in {{ + } { - }} ? "arith" : "relop")}]
        lappend found [list $kind $from $token [dict get $swap $token]]
    }
    set start 0
    while {[regexp -start $start -indices {(?:^|[^\w.'$])(\d+)(?![\w.'])} $line whole digits]} {
        lassign $digits from to
        set value [string range $line $from $to]
        if {[string length $value] < 9} {
            lappend found [list const $from $value [expr {$value + 1}]]
        }
        set start [expr {$to + 1}]
    }
    lappend found [list drop 0 $line ""]
    return $found
}

proc existing {table} {
    set rows {}
    if {[file exists $table]} {
        set handle [open $table]
        foreach row [split [read $handle] \n] {
            if {$row eq "" || [string index $row 0] eq "#"} continue
            lappend rows $row
        }
        close $handle
    }
    return $rows
}

set rows [existing $table]
set next [expr {[llength $rows] + 1}]
set taken {}
foreach row $rows {
    lassign [split $row \t] id cat file line
    dict set taken $file:$line 1
}

set handle [open $table a]
if {[llength $rows] == 0} {
    puts $handle "# id\tcategory\tfile\tline\toperator\toriginal\tmutated\tstatus"
}
set drawn 0
set tries 0
while {$drawn < $count && $tries < 10000} {
    incr tries
    set file [lindex $files [expr {int(rand() * [llength $files])}]]
    set handle_in [open [file join $root $file]]
    set lines [split [read $handle_in] \n]
    close $handle_in
    set number [expr {int(rand() * [llength $lines])}]
    set line [lindex $lines $number]
    if {[dict exists $taken $file:[expr {$number + 1}]]} continue
    set options [candidates $line]
    if {[llength $options] == 0} continue
    set choice [lindex $options [expr {int(rand() * [llength $options])}]]
    lassign $choice op at from to
    if {$op eq "drop"} {
        set mutated ""
    } else {
        set mutated [string replace $line $at [expr {$at + [string length $from] - 1}] $to]
    }
    set id [format "M%03d" $next]
    puts $handle [join [list $id $category $file [expr {$number + 1}] $op $line $mutated drawn] \t]
    dict set taken $file:[expr {$number + 1}] 1
    incr next
    incr drawn
}
close $handle
puts "drew $drawn rows into $table"
