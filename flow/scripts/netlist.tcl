# Reading structural Verilog written by Yosys or OpenROAD

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Ports of a module: name to {direction msb lsb}, in header order. The module is
# found by plain string search, since a regular expression spanning a netlist of
# a few megabytes takes minutes in Tcl.
proc module_ports {text module} {
    if {![regexp -indices "module\\s+\\\\?$module\\s*\\(" $text found]} {
        error "no module $module"
    }
    set open [lindex $found 1]
    set close [string first ");" $text $open]
    set end [string first "\nendmodule" $text $close]
    if {$close < 0 || $end < 0} {
        error "module $module has no end"
    }
    set header [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    set body [string range $text [expr {$close + 2}] $end]
    set ports [dict create]
    foreach name [regexp -all -inline {\\\S+|[\w$]+} $header] {
        dict set ports [string trimleft $name \\] {}
    }
    foreach line [split $body "\n"] {
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?\\?(\S+?)\s*;} $line -> direction range msb lsb name]} {
            if {$range eq ""} {
                dict set ports $name [list $direction {} {}]
            } else {
                dict set ports $name [list $direction $msb $lsb]
            }
        }
    }
    return [list $ports $body]
}

proc port_bits {msb lsb name} {
    if {$msb eq ""} {
        return [list $name]
    }
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {1} {incr bit $step} {
        lappend bits "$name\[$bit\]"
        if {$bit == $lsb} {
            break
        }
    }
    return $bits
}

# Bit nets of a connection expression, most significant first
proc expression_bits {expression wires} {
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach item [split $inner ","] {
            lappend bits {*}[expression_bits $item $wires]
        }
        return $bits
    }
    if {[regexp {^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$} $expression -> width base digits]} {
        set value [expr {$base eq "h" ? "0x$digits" : $base eq "b" ? "0b$digits" : $digits}]
        set bits {}
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
            lappend bits "1'b[expr {($value >> $bit) & 1}]"
        }
        return $bits
    }
    if {[regexp {^\\?([\w$.]+)\s*\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
        return [port_bits $msb $lsb $name]
    }
    if {[regexp {^\\?([\w$.]+)\s*\[(\d+)\]$} $expression -> name bit]} {
        return [list "$name\[$bit\]"]
    }
    if {[regexp {^\\?([\w$.]+)$} $expression -> name]} {
        lassign [dict get $wires $name] msb lsb
        return [port_bits $msb $lsb $name]
    }
    error "cannot read connection $expression"
}

# Instances of a structural module: name to {master M pins {PIN {direction NET}}}.
# Cells of other types (ties at the top) are an error unless strict is 0, and
# are then left out.
proc top_instances {body wires master_ports masters {strict 1}} {
    set instances [dict create]
    foreach statement [split $body ";"] {
        if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\((\s*\..*)\)\s*$} $statement -> master inst connections]} {
            continue
        }
        if {$master ni $masters} {
            if {$strict} {
                error "instance $inst is a $master, which is not a master"
            }
            continue
        }
        set pins [dict create]
        foreach {-> port expression} [regexp -all -inline {\.(\\\S+|\w+)\s*\(([^()]*)\)} $connections] {
            set port [string trimleft $port \\]
            lassign [dict get $master_ports $master $port] direction msb lsb
            set bits [expression_bits $expression $wires]
            set names [port_bits $msb $lsb $port]
            if {[llength $bits] != [llength $names]} {
                error "$inst.$port has [llength $names] bits but is connected to [llength $bits]"
            }
            foreach name $names bit $bits {
                dict set pins $name [list $direction $bit]
            }
        }
        dict set instances $inst [dict create master $master pins $pins]
    }
    return $instances
}

# Wires of a module body, with the ports: name to {msb lsb}
proc module_wires {ports body} {
    set wires [dict create]
    dict for {name port} $ports {
        dict set wires $name [lrange $port 1 2]
    }
    foreach {-> range msb lsb name} [regexp -all -inline -line {^\s*wire\s+(\[(\d+):(\d+)\]\s*)?\\?(\S+?)\s*;} $body] {
        dict set wires $name [list $msb $lsb]
    }
    return $wires
}
