# Pin alignment audit of an assembled chip (OpenROAD)

namespace eval kft::io {}

# Layout of one master in its own frame: {size {w h} ports {PORT DIR}
# pins {PORT {{LAYER x0 y0 x1 y1}...}}}
proc kft::io::read_layout {lefs master file} {
  lassign [kft::io::open_block $lefs $file "master $master"] db block
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]

  set ports [dict create]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    dict set ports $name [dict create direction $direction]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend shapes [list [$layer getName] {*}[kft::io::rect $box $x0 $y0]]
      }
    }
    dict set pins $name $shapes
  }
  odb::dbDatabase_destroy $db
  return [dict create size [list [$die dx] [$die dy]] ports $ports pins $pins]
}

# A rectangle of a master's frame in the chip frame
proc kft::io::chip_rect {rect size origin orient} {
  lassign $rect x0 y0 x1 y1
  lassign $size w h
  lassign $origin X Y
  if {$orient in {FN S}} {
    lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1
  }
  if {$orient in {FS S}} {
    lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1
  }
  return [list [expr {$X + $x0}] [expr {$Y + $y0}] [expr {$X + $x1}] [expr {$Y + $y1}]]
}

proc kft::io::shapes_touch {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b other bx0 by0 bx1 by1
  return [expr {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Lists every inter-partition net bit that is not joined by touching pins.
# Returns {nets N problems {{NET REASON}...}}.
proc kft::audit {config args} {
  set config [kft::io::config_dict $config]
  set options [kft::io::options audit $args {-masters} {}]
  set masters_dir [expr {[dict exists $options -masters] ? [dict get $options -masters] : ""}]
  if {$masters_dir ne "" && ![file isdirectory $masters_dir]} {
    kft::io::input_error config "audit: no folder $masters_dir"
  }

  # hardened masters
  set lefs [dict get $config lef]
  set layouts [dict create]
  dict for {master files} [dict get $config masters] {
    set file [dict get $files def]
    if {$masters_dir ne ""} {
      set file ""
      foreach name [list $master.odb $master.def $master.pins.def] {
        if {[file exists [file join $masters_dir $name]]} {
          set file [file join $masters_dir $name]
          break
        }
      }
      if {$file eq ""} {
        kft::io::input_error config "audit: no layout of master $master in $masters_dir"
      }
    }
    dict set layouts $master [kft::io::read_layout $lefs $master $file]
  }

  # top placement and connectivity
  set placement [kft::io::read_top_def [dict get $config top def] $lefs $layouts]
  set instances [dict get $placement instances]
  set top [dict get $config top verilog]
  if {$masters_dir ne "" && [file exists [file join $masters_dir top.v]]} {
    set top [file join $masters_dir top.v]
  }
  set connections [kft::io::top_connections $top [dict get $config top module] {} \
    $layouts $instances 1]

  return [kft::io::unjoined_nets $layouts $instances [dict get $connections terminals]]
}

# Inter-partition net bits of NET_TERMINALS whose partition pins do not all
# join through touching shapes on one layer. LAYOUTS gives every master's
# size and pins in its own frame. Returns {nets N problems {{NET REASON}...}}.
proc kft::io::unjoined_nets {layouts instances net_terminals} {
  set problems {}
  set count 0
  dict for {net terminals} $net_terminals {
    set parts {}
    set others {}
    foreach terminal $terminals {
      if {[lindex $terminal 0] eq "cell" || [lindex $terminal 1] eq ""} {
        lappend others [expr {[lindex $terminal 1] eq "" ? "chip port [lindex $terminal 2]" : "cell [lindex $terminal 1]"}]
      } else {
        lappend parts $terminal
      }
    }
    if {[llength [lsort -unique [lsearch -all -inline -index 1 -subindices $parts *]]] < 2} {
      continue
    }
    incr count
    if {[llength $others]} {
      lappend problems [list $net "needs top-level wire to [join $others {, }]"]
      continue
    }

    # pins of every terminal in chip coordinates
    set shapes {}
    set missing {}
    foreach terminal $parts {
      lassign $terminal - instance port
      set inst [dict get $instances $instance]
      set layout [dict get $layouts [dict get $inst master]]
      set chip {}
      foreach shape [dict get $layout pins $port] {
        lappend chip [list [lindex $shape 0] {*}[kft::io::chip_rect [lrange $shape 1 4] \
          [dict get $layout size] [dict get $inst origin] [dict get $inst orient]]]
      }
      if {[llength $chip] == 0} {
        lappend missing $instance/$port
      }
      lappend shapes $chip
    }
    if {[llength $missing]} {
      lappend problems [list $net "no pin on [join $missing {, }]"]
      continue
    }

    # terminals joined through pins of other partitions
    set reached [list 0]
    set queue [list 0]
    while {[llength $queue]} {
      set queue [lassign $queue i]
      for {set j 0} {$j < [llength $parts]} {incr j} {
        if {$j in $reached || [lindex $parts $i 1] eq [lindex $parts $j 1]} {
          continue
        }
        set joined 0
        foreach a [lindex $shapes $i] {
          foreach b [lindex $shapes $j] {
            if {[kft::io::shapes_touch $a $b]} {
              set joined 1
              break
            }
          }
          if {$joined} {
            break
          }
        }
        if {$joined} {
          lappend reached $j
          lappend queue $j
        }
      }
    }
    if {[llength $reached] < [llength $parts]} {
      set apart {}
      for {set j 0} {$j < [llength $parts]} {incr j} {
        if {$j ni $reached} {
          lappend apart [join [lrange [lindex $parts $j] 1 2] /]
        }
      }
      set first [join [lrange [lindex $parts 0] 1 2] /]
      lappend problems [list $net "$first does not touch [join $apart {, }]"]
    }
  }
  return [dict create nets $count problems $problems]
}
