# The assembled chip in OpenSTA, flat, with both sides of every boundary net

proc judge_fail {message} {
    puts stderr "ERROR: $message"
    exit 2
}

proc need_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            judge_fail "$name is not set"
        }
    }
}

proc need_file {path what} {
    if {![file isfile $path]} {
        judge_fail "$what $path does not exist"
    }
    return $path
}

# Port nets of one master's SPEF by port name: their pins, resistors and
# ground caps. Coupling caps are grounded, as read_spef does by default.
proc spef_port_nets {path} {
    set handle [open $path]
    set header {}
    set names {}
    set found {}
    set section {}
    set net {}
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        switch -- $first {
            *DIVIDER - *DELIMITER - *BUS_DELIMITER - *T_UNIT - *C_UNIT - *R_UNIT {
                dict set header $first [lrange $words 1 end]
                continue
            }
            *NAME_MAP {
                set section names
                continue
            }
            *PORTS - *POWER_NETS - *GROUND_NETS {
                set section {}
                continue
            }
            *D_NET {
                set id [lindex $words 1]
                set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
                set net [dict create own [list $id: $name:] ports {} pins {} caps {} resistors {}]
                set section conn
                continue
            }
            *CONN - *CAP - *RES {
                set section [string tolower [string range $first 1 end]]
                if {$section ne "conn" && ![llength [dict get $net ports]]} {
                    set section skip
                }
                continue
            }
            *END {
                set ports [dict get $net ports]
                if {[llength $ports] > 1} {
                    judge_fail "$path: one net joins the ports $ports, which the flat chip cannot stitch"
                }
                if {[llength $ports]} {
                    dict set found [lindex $ports 0] $net
                }
                set section {}
                continue
            }
        }
        switch -- $section {
            names {
                if {[llength $words] == 2} {
                    dict set names $first [lindex $words 1]
                }
            }
            conn {
                if {$first eq "*P"} {
                    dict lappend net ports [spef_port [lindex $words 1]]
                } elseif {$first eq "*I"} {
                    set at [lsearch -exact $words *D]
                    if {$at < 0} {
                        judge_fail "$path: '$line' names no cell"
                    }
                    dict lappend net pins [list [spef_name $names [lindex $words 1]] [lindex $words 2] [lindex $words $at+1]]
                }
            }
            cap {
                set value [lindex $words end]
                set own {}
                foreach node [lrange $words 1 end-1] {
                    set node [spef_node $names $net $node]
                    if {$node ne ""} {
                        set own $node
                        break
                    }
                }
                if {$own eq ""} {
                    judge_fail "$path: capacitor '$line' touches no node of its net"
                }
                dict set net caps $own [expr {[dict exists $net caps $own] ? [dict get $net caps $own] + $value : $value}]
            }
            res {
                lassign $words - from to value
                set ends [list [spef_node $names $net $from] [spef_node $names $net $to]]
                if {"" in $ends} {
                    judge_fail "$path: resistor '$line' leaves its net"
                }
                dict lappend net resistors [list {*}$ends $value]
            }
        }
    }
    close $handle
    foreach {key want} {*DIVIDER / *DELIMITER :} {
        if {![dict exists $header $key] || [dict get $header $key] ne $want} {
            judge_fail "$path: $key is not $want"
        }
    }
    return [dict create units [dict filter $header key *_UNIT] nets $found]
}

# A port as the timer names it. A port written as an escaped scalar
# (\done_i_ft0_in[0] ) keeps its escapes in the SPEF (done_i_ft0_in\[0\]).
proc spef_port {token} {
    return [string map {\\ {}} $token]
}

# A name with its NAME_MAP index replaced
proc spef_name {names token} {
    if {[regexp {^(\*\d+)(.*)$} $token -> index rest] && [dict exists $names $index]} {
        return [dict get $names $index]$rest
    }
    return $token
}

# A node of the current net as {port NAME}, {pin INSTANCE:PIN} or {node N}, or nothing for another net's node
proc spef_node {names net token} {
    foreach prefix [dict get $net own] {
        if {[string first $prefix $token] == 0} {
            return [list node [string range $token [string length $prefix] end]]
        }
    }
    set port [spef_port $token]
    if {$port in [dict get $net ports]} {
        return [list port $port]
    }
    set name [spef_name $names $token]
    foreach pin [dict get $net pins] {
        if {[lindex $pin 0] eq $name} {
            return [list pin $name]
        }
    }
    return {}
}

# Every top net that touches a partition port, as one SPEF net built from the
# partitions' own SPEFs and joined at the abutted pins, which have no length.
# The timer looks a net's parasitics up under its top net, so read_spef -path
# alone leaves every boundary net with pin loads only.
proc write_boundary_spef {path partitions masters top} {
    set port_nets {}
    set units {}
    dict for {master folder} $masters {
        set parsed [spef_port_nets $folder/6_final.spef]
        if {$units ne "" && [dict get $parsed units] ne $units} {
            judge_fail "the SPEF units of $master differ from those of the other masters"
        }
        set units [dict get $parsed units]
        dict set port_nets $master [dict get $parsed nets]
    }

    set handle [open $path w]
    puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"[file tail [info script]]\""
    puts $handle "*VERSION \"\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    dict for {key value} $units {
        puts $handle "$key $value"
    }
    puts $handle "*L_UNIT 1 HENRY\n"
    set stitched 0
    set bare 0
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set sides {}
        set conn {}
        set junction {}
        foreach port [get_ports -quiet -of_objects $net] {
            set port_name [get_full_name $port]
            lappend conn "*P $port_name [expr {[get_property $port direction] eq "input" ? "I" : "O"}]"
            lappend junction $port_name
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set instance [get_full_name [get_cells -of_objects $pin]]
            set port [get_property $pin lib_pin_name]
            if {[dict exists $partitions $instance]} {
                set master [dict get $partitions $instance]
                if {[dict exists $port_nets $master $port]} {
                    lappend sides $instance $port [dict get $port_nets $master $port]
                    continue
                }
                set connected [$net connected_pin_iterator]
                while {[$connected has_next]} {
                    set leaf [$connected next]
                    if {![get_property $leaf is_hierarchical] && [string match $instance/* [get_full_name $leaf]]} {
                        judge_fail "[get_full_name $pin] reaches cells of $master, whose SPEF has no net on $port"
                    }
                }
                $connected finish
                incr bare
            } else {
                set direction [expr {[get_property $pin direction] eq "output" ? "O" : "I"}]
                lappend conn "*I $instance:$port $direction *D [get_property [get_cells -of_objects $pin] ref_name]"
                lappend junction $instance:$port
            }
        }
        if {![llength $sides]} {
            continue
        }

        # The first chip port or top cell pin is the junction, the rest join it by a short.
        set count 0
        set resistors {}
        set caps {}
        if {[llength $junction]} {
            set center [lindex $junction 0]
            foreach other [lrange $junction 1 end] {
                lappend resistors [list $center $other 0.001]
            }
        } else {
            set center $name:[incr count]
        }
        foreach {instance port side} $sides {
            foreach pin [dict get $side pins] {
                lassign $pin pin_name direction cell
                lappend conn "*I $instance/$pin_name $direction *D $cell"
            }
            set rename {}
            foreach node [concat [dict keys [dict get $side caps]] \
                    [concat {*}[lmap resistor [dict get $side resistors] {lrange $resistor 0 1}]]] {
                if {[dict exists $rename $node]} {
                    continue
                }
                lassign $node kind label
                switch $kind {
                    port {dict set rename $node $center}
                    pin {dict set rename $node $instance/$label}
                    node {dict set rename $node $name:[incr count]}
                }
            }
            if {![dict exists $rename [list port $port]]} {
                judge_fail "the SPEF net on $port of [dict get $partitions $instance] does not reach the port"
            }
            dict for {node value} [dict get $side caps] {
                lappend caps [list [dict get $rename $node] $value]
            }
            foreach resistor [dict get $side resistors] {
                lassign $resistor from to value
                lappend resistors [list [dict get $rename $from] [dict get $rename $to] $value]
            }
        }
        set total 0.0
        foreach cap $caps {
            set total [expr {$total + [lindex $cap 1]}]
        }
        puts $handle "*D_NET $name [format %g $total]\n*CONN\n[join $conn \n]\n*CAP"
        set index 0
        foreach cap $caps {
            puts $handle "[incr index] [lindex $cap 0] [lindex $cap 1]"
        }
        puts $handle "*RES"
        set index 0
        foreach resistor $resistors {
            puts $handle "[incr index] [join $resistor]"
        }
        puts $handle "*END\n"
        incr stitched
    }
    close $handle
    return [list $stitched $bare]
}

# Loads the flat chip at one corner, with the chip SDC, propagated clocks and
# the 5% derate. MASTER_DIRS lists NAME=DIR for every master, and the joined
# boundary nets go to BOUNDARY_SPEF. Returns the partitions by instance and
# the counts of stitched and bare boundary nets.
proc load_flat_chip {corner master_dirs top_v top sdc boundary_spef} {
    switch $corner {
        slow {set tag SS}
        fast {set tag FF}
        default {judge_fail "corner $corner is neither slow nor fast"}
    }
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

    # Libraries of every threshold flavor at this corner, and the macros the netlists use
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
            if {![llength $found]} {
                judge_fail "no $group $vt $tag Liberty file in $lib_dir"
            }
            lappend libraries [lindex $found 0]
        }
    }
    set macros {}
    set masters {}
    foreach entry $master_dirs {
        lassign [split $entry =] master folder
        dict set masters $master $folder
        set handle [open [need_file $folder/6_final.v "netlist of $master"]]
        foreach macro [regexp -all -inline {fakeram7_\w+} [read $handle]] {
            dict set macros $macro 1
        }
        close $handle
        need_file $folder/6_final.spef "parasitics of $master"
    }
    foreach macro [dict keys $macros] {
        lappend libraries [need_file $lib_dir/$macro.lib "Liberty of $macro"]
    }
    foreach library $libraries {
        read_liberty $library
    }
    set_cmd_units -time ps

    # Flat chip: every master's final netlist and the top
    dict for {master folder} $masters {
        read_verilog $folder/6_final.v
    }
    read_verilog [need_file $top_v "top netlist"]
    if {[catch {link_design $top} message]} {
        judge_fail "link_design: $message"
    }

    # Parasitics of every copy under its instance path
    set partitions {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[dict exists $masters $master]} {
            set name [get_full_name $cell]
            dict set partitions $name $master
            if {[catch {read_spef -path $name [dict get $masters $master]/6_final.spef} message]} {
                judge_fail "read_spef for $name: $message"
            }
        }
    }
    if {[dict size $partitions] == 0} {
        judge_fail "no instance of [dict keys $masters] in $top"
    }

    # Boundary nets, both sides joined
    lassign [write_boundary_spef $boundary_spef $partitions $masters $top] stitched bare
    if {[catch {read_spef $boundary_spef} message]} {
        judge_fail "read_spef of the boundary nets: $message"
    }

    read_sdc [need_file $sdc "chip SDC"]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    # The SRAM views are typical only, so they take twice the derate, as in the masters' SDC.
    if {[dict size $macros]} {
        set sram_cells [get_lib_cells -quiet */fakeram7_*]
        set_timing_derate -cell_delay -early 0.90 $sram_cells
        set_timing_derate -cell_delay -late 1.10 $sram_cells
    }
    if {![llength [all_clocks]]} {
        judge_fail "the chip SDC defines no clock"
    }
    return [dict create partitions $partitions stitched $stitched bare $bare]
}
