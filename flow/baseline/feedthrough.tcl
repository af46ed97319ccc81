# Shortest-path feedthroughs, as a block owner scripts them today
#
# tclsh feedthrough.tcl -top chip.v -module chip -def top.def -masters {lane lsu seq}
#     -netlists DIR -sdc DIR -out DIR
#
# Every top-level net is routed over the partition adjacency graph of the top DEF
# by breadth-first search from its driver. Each partition that a path passes
# through gets a dedicated input port, output port and buffer for that net at
# that site, so a repeated master carries the union over all its sites.

set options [dict create]
foreach {key value} $argv {
    dict set options [string trimleft $key -] $value
}
foreach key {top module def masters netlists sdc out} {
    if {![dict exists $options $key]} {
        puts stderr "feedthrough.tcl: -$key is missing"
        exit 2
    }
}
set buffer_cell BUFx2_ASAP7_75t_R
set budget_share 0.2

source [file join [file dirname [info script]] .. scripts netlist.tcl]

# Masters: ports and outlines
set netlist_text [dict create]
set master_ports [dict create]
set master_size [dict create]
foreach master [dict get $options masters] {
    set text [slurp [file join [dict get $options netlists] $master.v]]
    dict set netlist_text $master $text
    dict set master_ports $master [lindex [module_ports $text $master] 0]
    set def [slurp [file join [dict get $options netlists] $master.def]]
    regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def -> x0 y0 x1 y1
    dict set master_size $master [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Top: ports, wires and instances
set top_text [slurp [dict get $options top]]
set module [dict get $options module]
lassign [module_ports $top_text $module] top_ports top_body
set wires [module_wires $top_ports $top_body]
set instances [top_instances $top_body $wires $master_ports [dict get $options masters]]

# Placement: instance boxes, adjacency and the host of each chip port
set def [slurp [dict get $options def]]
set box [dict create]
foreach {-> inst master x y orient} [regexp -all -inline -line {^-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} $def] {
    if {![dict exists $instances $inst]} {
        continue
    }
    lassign [dict get $master_size $master] width height
    dict set box $inst [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
dict for {inst entry} $instances {
    if {![dict exists $box $inst]} {
        error "instance $inst is not placed in [dict get $options def]"
    }
}
set neighbours [dict create]
foreach a [lsort [dict keys $box]] {
    dict set neighbours $a {}
    lassign [dict get $box $a] ax0 ay0 ax1 ay1
    foreach b [lsort [dict keys $box]] {
        if {$a eq $b} {
            continue
        }
        lassign [dict get $box $b] bx0 by0 bx1 by1
        set vertical [expr {($ax1 == $bx0 || $bx1 == $ax0) && min($ay1, $by1) > max($ay0, $by0)}]
        set horizontal [expr {($ay1 == $by0 || $by1 == $ay0) && min($ax1, $bx1) > max($ax0, $bx0)}]
        if {$vertical || $horizontal} {
            dict lappend neighbours $a $b
        }
    }
}
set host [dict create]
foreach {-> port x y} [regexp -all -inline {\n-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def] {
    foreach inst [lsort [dict keys $box]] {
        lassign [dict get $box $inst] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict set host [string map {\\ ""} $port] $inst
            break
        }
    }
}

# Nets: the driving pin and the sink pins of every bit
set driver_of [dict create]
set sinks_of [dict create]
dict for {inst entry} $instances {
    dict for {pin connection} [dict get $entry pins] {
        lassign $connection direction bit
        if {[string match "*'b*" $bit]} {
            continue
        }
        if {$direction eq "output"} {
            dict set driver_of $bit [list $inst $pin]
        } else {
            dict lappend sinks_of $bit [list $inst $pin]
        }
    }
}
dict for {name port} $top_ports {
    lassign $port direction msb lsb
    foreach bit [port_bits $msb $lsb $name] {
        if {![dict exists $host $bit]} {
            error "chip port $bit has no pin in [dict get $options def]"
        }
        if {$direction eq "input"} {
            dict set driver_of $bit [list {} $bit]
        } else {
            dict lappend sinks_of $bit [list {} $bit]
        }
    }
}

proc node_of {end port} {
    global host
    lassign $end inst pin
    return [expr {$inst ne "" ? $inst : [dict get $host $pin]}]
}

# Breadth-first tree from the driver's partition, neighbours in name order. The
# result maps each node that a path uses to its parent, root first.
proc route {from to_nodes} {
    global neighbours
    set parent [dict create $from {}]
    set order [list $from]
    set queue [list $from]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        foreach next [dict get $neighbours $node] {
            if {![dict exists $parent $next]} {
                dict set parent $next $node
                lappend order $next
                lappend queue $next
            }
        }
    }
    set used [dict create]
    foreach node $to_nodes {
        if {![dict exists $parent $node]} {
            error "no path from $from to $node"
        }
        while {$node ne ""} {
            dict set used $node 1
            set node [dict get $parent $node]
        }
    }
    set tree [dict create]
    foreach node $order {
        if {[dict exists $used $node]} {
            dict set tree $node [dict get $parent $node]
        }
    }
    return $tree
}

proc bus_of {bit} {
    regsub {\[\d+\]$} $bit "" base
    return $base
}

# Segments: the net each node receives (arrive) and, where the node is crossed,
# the net its feedthrough drives (out)
set feeds [dict create]
set segment [dict create]
foreach bit [lsort -dictionary [lsort -unique [concat [dict keys $driver_of] [dict keys $sinks_of]]]] {
    # an output left open at the top, such as the end of a neighbour chain
    if {![dict exists $sinks_of $bit]} {
        continue
    }
    if {![dict exists $driver_of $bit]} {
        error "net $bit has no driver"
    }
    set driver [dict get $driver_of $bit]
    set root [node_of $driver $bit]
    set sink_nodes [lsort -unique [lmap sink [dict get $sinks_of $bit] {node_of $sink $bit}]]
    set tree [route $root $sink_nodes]
    set bus [bus_of $bit]
    dict for {node parent} $tree {
        set arrive [expr {$parent eq "" ? $bit : [dict get $segment $bit $parent out]}]
        dict set segment $bit $node arrive $arrive
        set children [lmap {child up} $tree {expr {$up eq $node ? $child : [continue]}}]
        if {[llength $children] && ($node ne $root || [lindex $driver 0] eq "")} {
            dict set feeds $bus $node 1
            dict set segment $bit $node crossed 1
            dict set segment $bit $node out [string map [list $bus "${bus}__$node"] $bit]
        } else {
            dict set segment $bit $node crossed 0
            dict set segment $bit $node out $arrive
        }
    }
    foreach sink [dict get $sinks_of $bit] {
        lassign $sink inst pin
        if {$inst eq "" && [dict get $segment $bit [node_of $sink $bit] arrive] ne $bit} {
            error "chip output $bit is driven from another partition, which this script does not wire"
        }
    }
}

# Feedthrough ports of each master: {bus site} pairs with the bus's range
set master_feeds [dict create]
dict for {bus sites} $feeds {
    foreach site [lsort [dict keys $sites]] {
        set master [dict get $instances $site master]
        dict lappend master_feeds $master [list $bus $site [dict get $wires $bus]]
    }
}

proc feed_name {bus site} {
    return "ft_${bus}_$site"
}

set out_dir [dict get $options out]
file mkdir $out_dir

# Masters: netlist, SDC and the cells and nets to keep
foreach master [dict get $options masters] {
    set text [dict get $netlist_text $master]
    set added_ports {}
    set declarations {}
    set cells {}
    set keep {}
    set constraints {}
    set count 0
    foreach feed [expr {[dict exists $master_feeds $master] ? [dict get $master_feeds $master] : {}}] {
        lassign $feed bus site range
        lassign $range msb lsb
        set name [feed_name $bus $site]
        lappend added_ports ${name}_i ${name}_o
        set width [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
        lappend declarations "  input $width${name}_i;" "  output $width${name}_o;"
        foreach in_bit [port_bits $msb $lsb ${name}_i] out_bit [port_bits $msb $lsb ${name}_o] {
            set index [expr {$msb eq "" ? "" : "_[regsub {.*\[(\d+)\]$} $in_bit {\1}]"}]
            set cell ${name}_buf$index
            lappend cells "  $::buffer_cell $cell (.A($in_bit), .Y($out_bit));"
            lappend keep "inst $cell" "net $in_bit" "net $out_bit"
            incr count
        }
        lappend constraints "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[get_ports ${name}_i*\]" \
            "set_load 2 \[get_ports ${name}_o*\]" \
            "# Feedthrough for $bus at $site, given a fixed share of the period" \
            "set_max_delay \[expr {$::budget_share * \$clk_period}\] -from \[get_ports ${name}_i*\] -to \[get_ports ${name}_o*\]"
    }
    if {[llength $added_ports]} {
        regsub "(module\\s+\\\\?$master\\s*\\(\[^;\]*?)\\s*\\);" $text "\\1, [join $added_ports {, }]);" text
        regsub "(module\\s+\\\\?$master\\s*\\(\[^;\]*\\);)" $text "\\1\n[join $declarations \n]" text
        set end [string last "endmodule" $text]
        set text "[string range $text 0 [expr {$end - 1}]][join $cells \n]\n[string range $text $end end]"
    }
    set file [open $out_dir/$master.v w]
    puts -nonewline $file $text
    close $file

    set sdc [slurp [file join [dict get $options sdc] $master.sdc]]
    set file [open $out_dir/$master.sdc w]
    puts -nonewline $file $sdc
    if {[llength $constraints]} {
        puts $file "\n# dedicated feedthroughs added by flow/baseline/feedthrough.tcl"
        puts $file [join $constraints \n]
    }
    close $file

    set file [open $out_dir/$master.dont_touch w]
    puts $file "# feedthrough buffers and their nets, kept as written"
    puts $file [join $keep \n]
    close $file
    dict set summary $master [list feeds [llength [expr {[dict exists $master_feeds $master] ? [dict get $master_feeds $master] : {}}]] buffers $count]
}

# Top: every net split at each crossed partition
set lines {}
set header [regexp -inline "module\\s+\\\\?$module\\s*\\(\[^;\]*\\);" $top_text]
lappend lines "// $module with dedicated feedthroughs, written by flow/baseline/feedthrough.tcl" [lindex $header 0]
dict for {name port} $top_ports {
    lassign $port direction msb lsb
    lappend lines "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
dict for {name range} $wires {
    if {![dict exists $top_ports $name]} {
        lassign $range msb lsb
        lappend lines "  wire [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
}
dict for {bus sites} $feeds {
    lassign [dict get $wires $bus] msb lsb
    foreach site [lsort [dict keys $sites]] {
        lappend lines "  wire [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]${bus}__$site;"
    }
}
set unused 0
foreach inst [lsort -dictionary [dict keys $instances]] {
    set master [dict get $instances $inst master]
    set pins [dict get $instances $inst pins]
    set connections {}
    dict for {port info} [dict get $master_ports $master] {
        lassign $info direction msb lsb
        set bits {}
        foreach pin [port_bits $msb $lsb $port] {
            lassign [dict get $pins $pin] direction net
            if {$direction ne "output" && ![string match "*'b*" $net]} {
                set net [dict get $segment $net $inst arrive]
            }
            lappend bits $net
        }
        lappend connections "    .$port\({[join $bits {, }]})"
    }
    foreach feed [expr {[dict exists $master_feeds $master] ? [dict get $master_feeds $master] : {}}] {
        lassign $feed bus site range
        lassign $range msb lsb
        set name [feed_name $bus $site]
        if {$site ne $inst} {
            incr unused
            continue
        }
        set in {}
        set out {}
        foreach bit [port_bits $msb $lsb $bus] {
            if {![dict get $segment $bit $inst crossed]} {
                error "$bit does not cross $inst with the rest of $bus"
            }
            lappend in [dict get $segment $bit $inst arrive]
            lappend out [dict get $segment $bit $inst out]
        }
        lappend connections "    .${name}_i\({[join $in {, }]})" "    .${name}_o\({[join $out {, }]})"
    }
    lappend lines "  $master $inst (\n[join $connections ",\n"]\n  );"
}
lappend lines "endmodule"
set file [open $out_dir/$module.v w]
puts $file [join $lines \n]
close $file

# Report
set file [open $out_dir/report.txt w]
puts $file "dedicated feedthroughs per master (bus and site pairs, buffers)"
dict for {master entry} $summary {
    puts $file [format "  %-6s %5d pairs %6d buffers" $master [dict get $entry feeds] [dict get $entry buffers]]
}
puts $file "feedthrough port pairs left open on copies that do not use them: $unused"
puts $file "buses and the partitions they cross"
dict for {bus sites} $feeds {
    puts $file "  $bus: [lsort [dict keys $sites]]"
}
close $file
puts [slurp $out_dir/report.txt]
