# Bad or unsupported input stops the planner with its error kind

package require tcltest 2.5
namespace import ::tcltest::*
configure {*}$argv
set ::kftcheck_library_only 1
source [file join [file dirname [file normalize [info script]]] checks.test]

# Two square partitions side by side, u_a (src) driving WIDTH bits into u_b
# (dst).
proc pair_model {args} {
    array set opt {-width 8 -size 8640 -gap 0 -orient N}
    array set opt $args
    set size $opt(-size)
    set m [kftcheck::new_model]
    kftcheck::add_master m src [kftcheck::new_master $size $size]
    kftcheck::add_master m dst [kftcheck::new_master $size $size]
    kftcheck::place m u_a src 0 0 N
    kftcheck::place m u_b dst [expr {$size + $opt(-gap)}] 0 $opt(-orient)
    kftcheck::fit_die m
    kftcheck::add_ports m src output [kftcheck::bits d_o $opt(-width)]
    kftcheck::add_ports m dst input [kftcheck::bits d_i $opt(-width)]
    kftcheck::add_bus_net m d $opt(-width) {u_a d_o 0} {{u_b d_i 0}}
    return $m
}

# head | u_l0 u_l1 | u_col | u_l2 u_l3 | tail, with u_l2 and u_l3 mirrored.
# A neighbor path defined in chip order leaves u_l0 by the lane's E edge but
# u_l2 by its W edge. Defined in the master's frame (out of W, into E) it
# chains outward from the column on both sides.
proc neighbor_model {relative} {
    set m [kftcheck::new_model]
    foreach master {lane head col tail} {
        kftcheck::add_master m $master [kftcheck::new_master 8640 17280]
    }
    kftcheck::place m u_head head 0 0 N
    kftcheck::place m u_l0 lane 8640 0 N
    kftcheck::place m u_l1 lane 17280 0 N
    kftcheck::place m u_col col 25920 0 N
    kftcheck::place m u_l2 lane 34560 0 FN
    kftcheck::place m u_l3 lane 43200 0 FN
    kftcheck::place m u_tail tail 51840 0 N
    kftcheck::fit_die m
    kftcheck::add_ports m lane output nb_o
    kftcheck::add_ports m lane input nb_i
    kftcheck::add_ports m tail input nb_i
    if {$relative} {
        kftcheck::add_ports m head output nb_o
        kftcheck::add_ports m col input nb_i
        kftcheck::add_ports m col output nb_o
        set chain {{u_head nb_o} {u_l0 nb_i} {u_l0 nb_o} {u_l1 nb_i} {u_l1 nb_o} {u_col nb_i}
                   {u_col nb_o} {u_l2 nb_i} {u_l2 nb_o} {u_l3 nb_i} {u_l3 nb_o} {u_tail nb_i}}
    } else {
        kftcheck::add_ports m head input nb_i
        kftcheck::add_ports m col output {nbw_o nbe_o}
        set chain {{u_col nbw_o} {u_l1 nb_i} {u_l1 nb_o} {u_l0 nb_i} {u_l0 nb_o} {u_head nb_i}
                   {u_col nbe_o} {u_l2 nb_i} {u_l2 nb_o} {u_l3 nb_i} {u_l3 nb_o} {u_tail nb_i}}
    }
    set k 0
    foreach {driver sink} $chain {
        kftcheck::add_scalar_net m nb_$k $driver [list $sink]
        incr k
    }
    return $m
}

proc kind_and_names {m candidates} {
    kftcheck::need plan
    lassign [kftcheck::errorcode_of {kft::plan $m}] code message
    set named 0
    foreach candidate $candidates {
        if {[kftcheck::names_token $message $candidate]} {
            set named 1
        }
    }
    list $code $named
}

proc plans {m} {
    set plan [kftcheck::plan $m]
    concat [kftcheck::check_hops $m $plan] [kftcheck::check_classes $m $plan] [kftcheck::check_legal $m $plan]
}

# tracks

test error-tracks-1 {a bus of 16 bits fits an 8.64 um edge} -body {
    plans [pair_model -width 16]
} -result {}

test error-tracks-2 {a bus of 200 bits does not fit an 8.64 um edge} -body {
    kind_and_names [pair_model -width 200] {u_a u_b src dst}
} -result {{KFT INPUT tracks} 1}

test error-tracks-3 {an edge left with too few legal tracks by a shadow} -body {
    set m [pair_model -width 40 -size 17280]
    kftcheck::add_obstacle m dst u_wall macro {192 1152 3840 15360}
    kind_and_names $m {u_a u_b src dst u_wall}
} -result {{KFT INPUT tracks} 1}

test error-tracks-4 {the same shadow leaves room for 4 bits} -body {
    set m [pair_model -width 4 -size 17280]
    kftcheck::add_obstacle m dst u_wall macro {192 1152 3840 15360}
    plans $m
} -result {}

# orientation

test error-orientation-1 {an instance turned by 90 degrees is refused} -body {
    set result {}
    foreach orient {W E FW FE R90} {
        lappend result $orient {*}[kind_and_names [pair_model -orient $orient] u_b]
    }
    set result
} -result {W {KFT INPUT orientation} 1 E {KFT INPUT orientation} 1 FW {KFT INPUT orientation} 1 FE {KFT INPUT orientation} 1 R90 {KFT INPUT orientation} 1}

test error-orientation-2 {the mirrored orientations of the same pair plan} -body {
    set result {}
    foreach orient {FN FS S} {
        lappend result $orient [plans [pair_model -orient $orient]]
    }
    set result
} -result {FN {} FS {} S {}}

# overlap

test error-overlap-1 {two instances that overlap} -body {
    set m [pair_model]
    dict set m instances u_b origin {6720 0}
    kind_and_names $m {u_a u_b}
} -result {{KFT INPUT overlap} 1}

test error-overlap-2 {an instance that leaves the die} -body {
    set m [pair_model]
    dict set m die {0 0 15360 8640}
    kind_and_names $m u_b
} -result {{KFT INPUT overlap} 1}

# gap

test error-gap-1 {a net that must cross a gap} -body {
    kind_and_names [pair_model -gap 8640] {u_a u_b {d[0]} d}
} -result {{KFT INPUT gap} 1}

# port

test error-port-1 {a net names a port that its master lacks} -body {
    set m [pair_model]
    kftcheck::add_ports m src output x_o
    kftcheck::add_scalar_net m x {u_a x_o} {{u_b x_i}}
    kind_and_names $m x_i
} -result {{KFT INPUT port} 1}

test error-port-2 {a master port without a net} -body {
    set m [pair_model]
    kftcheck::add_ports m dst input {{d_i[8]}}
    kind_and_names $m {{d_i[8]}}
} -result {{KFT INPUT port} 1}

test error-port-3 {a net driven by an input port} -body {
    set m [pair_model]
    dict set m nets {d[2]} driver {u_b {d_i[2]}}
    dict set m nets {d[2]} sinks {{u_a {d_o[2]}}}
    kind_and_names $m {{d_i[2]} {d_o[2]}}
} -result {{KFT INPUT port} 1}

test error-port-4 {one port on two nets} -body {
    set m [pair_model]
    dict set m nets {d[3]} sinks {{u_b {d_i[3]}} {u_b {d_i[4]}}}
    kind_and_names $m {{d_i[4]}}
} -result {{KFT INPUT port} 1}

# peer

test error-peer-1 {a neighbor path in chip order on a mirrored row} -body {
    kind_and_names [neighbor_model 1] {nb_o nb_i}
} -result {{KFT INPUT peer} 1}

test error-peer-2 {the neighbor path in the master's frame plans} -body {
    set m [neighbor_model 0]
    set plan [kftcheck::plan $m]
    set sides {}
    foreach port {nb_o nb_i} {
        lappend sides [kftcheck::dget [kftcheck::pin $plan lane $port] edge {}]
    }
    concat $sides [kftcheck::check_hops $m $plan] [kftcheck::check_classes $m $plan] \
        [kftcheck::check_legal $m $plan] [kftcheck::check_ties $m $plan]
} -result {W E}

# grid

test error-grid-1 {tracks of two abutting partitions do not coincide} -body {
    set m [pair_model]
    dict set m masters dst tracks M4 start 12
    dict set m masters dst tracks M6 start 16
    kind_and_names $m {u_a u_b src dst}
} -result {{KFT INPUT grid} 1}

# configuration options

set work [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] kft_errors_[pid]]
file delete -force $work
file mkdir $work
foreach name {tech.lef top.v top.def m.v m.def} {
    close [open [file join $work $name] w]
}

# A configuration of one master, whose files are empty because reading the
# configuration only checks that they can be read, with OPTIONS added.
proc config_with {name options} {
    set file [file join $::work $name.cfg]
    set handle [open $file w]
    puts $handle "lef tech.lef\ntop -verilog top.v -def top.def -module top\nmaster m -verilog m.v -def m.def"
    foreach {option value} $options {
        puts $handle [list option $option $value]
    }
    close $handle
    return $file
}

proc config_error {name options candidates} {
    kftcheck::need read_config
    lassign [kftcheck::errorcode_of [list kft::read_config [config_with $name $options]]] code message
    set named 0
    foreach candidate $candidates {
        if {[kftcheck::names_token $message $candidate]} {
            set named 1
        }
    }
    list $code $named
}

test error-config-1 {hop_wire and tap_delay are read from the configuration} -body {
    kftcheck::need read_config
    set config [kft::read_config [config_with good {hop_wire {max 0.5 min 0.125} tap_delay {max 70 min 20}}]]
    list [dict get $config options hop_wire] [dict get $config options tap_delay]
} -result {{max 0.5 min 0.125} {max 70 min 20}}

test error-config-2 {a hop setting without its max or min is an input error that names it} -body {
    set result {}
    foreach {option value} {hop_wire {max 0.5} hop_wire {min 0} hop_wire 0.5
                             tap_delay {min 0} tap_delay {max 60} hop_delay {max 30}} {
        lappend result $option {*}[config_error bad {*}[list [list $option $value]] $option]
    }
    set result
} -result {hop_wire {KFT INPUT config} 1 hop_wire {KFT INPUT config} 1 hop_wire {KFT INPUT config} 1 tap_delay {KFT INPUT config} 1 tap_delay {KFT INPUT config} 1 hop_delay {KFT INPUT config} 1}

test error-config-4 {corner_ratio is read from the configuration} -body {
    kftcheck::need read_config
    set config [kft::read_config [config_with ratio {corner_ratio 1.5}]]
    dict get $config options corner_ratio
} -result 1.5

test error-config-5 {a corner_ratio that is not a positive number is an input error that names it} -body {
    set result {}
    foreach value {0 -2 0.0 two {} {2 3}} {
        lappend result [list $value {*}[config_error bad [list corner_ratio $value] corner_ratio]]
    }
    set result
} -result {{0 {KFT INPUT config} 1} {-2 {KFT INPUT config} 1} {0.0 {KFT INPUT config} 1} {two {KFT INPUT config} 1} {{} {KFT INPUT config} 1} {{2 3} {KFT INPUT config} 1}}

test error-config-6 {pin_spread is read from the configuration} -body {
    kftcheck::need read_config
    lmap value {1 4} {
        dict get [kft::read_config [config_with spread$value [list pin_spread $value]]] options pin_spread
    }
} -result {1 4}

test error-config-7 {a pin_spread that is not a whole number of at least 1 is an input error that names it} -body {
    set result {}
    foreach value {0 1.5 x -1 {} {2 3}} {
        lappend result [list $value {*}[config_error bad [list pin_spread $value] pin_spread]]
    }
    set result
} -result {{0 {KFT INPUT config} 1} {1.5 {KFT INPUT config} 1} {x {KFT INPUT config} 1} {-1 {KFT INPUT config} 1} {{} {KFT INPUT config} 1} {{2 3} {KFT INPUT config} 1}}

test error-config-checker-1 {a good configuration raises no error, so the kind test would fail on it} -body {
    config_error fine {hop_wire {max 0 min 0} tap_delay {max 0 min 0} corner_ratio 0.5 pin_spread 1} \
        {hop_wire tap_delay corner_ratio pin_spread}
} -result {NONE 0}

# checker of the error tests

test error-checker-1 {good input raises no error, so the kind test would fail on it} -body {
    kind_and_names [pair_model] {u_a u_b}
} -result {NONE 0}

cleanupTests
file delete -force $work
