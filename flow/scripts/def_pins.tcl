# Pins of a DEF: units and, per pin, its ports as {shapes placement}

proc def_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
        utl::error FLW 921 "$path has no UNITS DISTANCE MICRONS"
    }
    if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND\s+PINS} $text -> section]} {
        utl::error FLW 922 "$path has no PINS section"
    }
    set pins {}
    foreach statement [split $section ";"] {
        set tokens [regexp -all -inline {\S+} $statement]
        if {[lindex $tokens 0] ne "-"} {
            continue
        }
        set name [string map {\\ ""} [lindex $tokens 1]]
        set ports {}
        set shapes {}
        set place {}
        set i 2
        while {$i < [llength $tokens]} {
            set token [lindex $tokens $i]
            switch $token {
                PORT {
                    if {[llength $shapes]} {
                        lappend ports [list $shapes $place]
                    }
                    set shapes {}
                    set place {}
                }
                LAYER {
                    set layer [lindex $tokens [incr i]]
                    while {[lindex $tokens $i+1] ne "("} {
                        incr i
                    }
                    lassign [lrange $tokens $i+2 $i+3] x1 y1
                    lassign [lrange $tokens $i+6 $i+7] x2 y2
                    lappend shapes [list $layer $x1 $y1 $x2 $y2]
                    incr i 8
                }
                FIXED - PLACED - COVER {
                    lassign [lrange $tokens $i+2 $i+3] x y
                    set place [list $x $y [lindex $tokens $i+5]]
                    incr i 5
                }
            }
            incr i
        }
        if {[llength $shapes]} {
            lappend ports [list $shapes $place]
        }
        lappend pins $name $ports
    }
    return [list $units $pins]
}

# A point of a pin shape turned by its placement orientation
proc oriented {orient a b} {
    switch $orient {
        N  {list $a $b}
        S  {list [expr {-$a}] [expr {-$b}]}
        E  {list $b [expr {-$a}]}
        W  {list [expr {-$b}] $a}
        FN {list [expr {-$a}] $b}
        FS {list $a [expr {-$b}]}
        FE {list $b $a}
        FW {list [expr {-$b}] [expr {-$a}]}
    }
}


# Placed components of a DEF as {name cell x y orient}..., empty without a
# COMPONENTS section
proc def_components {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\nCOMPONENTS\s+\d+\s*;(.*?)\nEND\s+COMPONENTS} $text -> section]} {
        return {}
    }
    set components {}
    foreach statement [split $section ";"] {
        set tokens [regexp -all -inline {\S+} $statement]
        if {[lindex $tokens 0] ne "-"} {
            continue
        }
        set name [string map {\\ ""} [lindex $tokens 1]]
        set index [lsearch -regexp $tokens {^(FIXED|PLACED|COVER)$}]
        if {$index < 0} {
            utl::error FLW 916 "$path: component $name is not placed"
        }
        lassign [lrange $tokens $index+2 $index+3] x y
        lappend components [list $name [lindex $tokens 2] $x $y [lindex $tokens $index+5]]
    }
    return $components
}
