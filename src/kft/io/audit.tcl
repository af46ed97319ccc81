# Pin alignment audit of an assembled chip (OpenROAD)

namespace eval kft::io {}

# Layout of one master in its own frame: {size {w h} ports {PORT DIR}
# pins {PORT {{LAYER x0 y0 x1 y1}...}} cells {NAME {cell C at {X Y}
# orient O status S}}}, with cells holding those of NAMES that it has
proc kft::io::read_layout {lefs master file {names {}}} {
  variable orientations
  lassign [kft::io::open_block $lefs $file "master $master"] db block
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]

  set cells [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells $name [dict create cell [[$inst getMaster] getName] \
      at [list [expr {$x - $x0}] [expr {$y - $y0}]] \
      orient [kft::planner::get $orientations [$inst getOrient] [$inst getOrient]] \
      status [$inst getPlacementStatus]]
  }

  set ports [dict create]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [kft::io::port_name [$bterm getName]]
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
  return [dict create size [list [$die dx] [$die dy]] ports $ports pins $pins cells $cells]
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

# Port bits of every master as its own netlist in CONFIG declares them:
# master to {ports {PORT {direction D}}}
proc kft::io::original_masters {config} {
  set masters [dict create]
  dict for {master files} [dict get $config masters] {
    set file [dict get $files verilog]
    set ports [kft::io::declared_ports [kft::io::read_netlist $file 0] $master $file 0]
    dict set masters $master [dict create ports $ports]
  }
  return $masters
}

# Checks an assembled chip: every inter-partition net joined by touching
# pins, every chip port of one partition on a die-facing pin, the top
# netlist connected as the configuration's own, every stage buffer of a
# change list beside a layout where it was planned, and every feedthrough
# and tap buffer that a layout holds of its planned cell.
# Returns {nets N problems {{NET REASON}...} ports C hidden {{PORT REASON}...}
# original M differences {{NET|PORT NAME REASON}...} stages S
# misplaced {{MASTER NAME REASON}...} buffers B mistyped {{MASTER NAME REASON}...}}.
proc kft::audit {config args} {
  set config [kft::io::config_dict $config]
  set options [kft::io::options audit $args {-masters} {}]
  set masters_dir [expr {[dict exists $options -masters] ? [dict get $options -masters] : ""}]
  if {$masters_dir ne "" && ![file isdirectory $masters_dir]} {
    kft::io::input_error config "audit: no folder $masters_dir"
  }

  # hardened masters, with the stage, feedthrough and tap buffers of their
  # change lists
  set lefs [dict get $config lef]
  set layouts [dict create]
  set planned_stages [dict create]
  set planned_buffers [dict create]
  dict for {master files} [dict get $config masters] {
    set file [dict get $files def]
    set names {}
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
      set changes [file join $masters_dir $master.changes.tcl]
      if {[file exists $changes]} {
        foreach command [dict get [kft::io::read_changes $changes] commands] {
          lassign $command kind name options
          if {$kind eq "stage"} {
            dict set planned_stages $master $name $options
            lappend names $name
          } elseif {$kind in {buffer tap}} {
            dict set planned_buffers $master $name $options
            lappend names $name
          }
        }
      }
    }
    dict set layouts $master [kft::io::read_layout $lefs $master $file $names]
  }
  set misplaced [kft::io::misplaced_stages $layouts $planned_stages]
  lassign [kft::io::mistyped_buffers $layouts $planned_buffers] buffers mistyped

  # the configuration's netlists
  set placement [kft::io::read_top_def [dict get $config top def] $lefs $layouts]
  set instances [dict get $placement instances]
  set originals [kft::io::original_masters $config]
  set original [kft::io::read_top_netlist $config $originals $instances]

  # The top netlist of the folder is audited when it has one. Its masters
  # carry the ports of the folder's master netlist, where there is one, and
  # of their layouts. A port without a pin shape, such as one of an
  # unplanned net or a bus bit that the layout lacks, has an empty shape
  # list. A DEF layout can name an escaped scalar like a vector bit, so the
  # folder's netlist also tells them apart.
  set top [dict get $config top verilog]
  set masters $originals
  if {$masters_dir ne "" && [file exists [file join $masters_dir top.v]]} {
    set top [file join $masters_dir top.v]
    dict for {master layout} $layouts {
      set file [file join $masters_dir $master.v]
      if {[file exists $file]} {
        dict for {port info} [kft::io::declared_ports [kft::io::read_netlist $file 0] $master $file 0] {
          dict set masters $master ports $port $info
        }
      }
      dict for {port info} [dict get $layout ports] {
        dict set masters $master ports $port direction [dict get $info direction]
      }
    }
  }
  set missing {}
  dict for {master layout} $layouts {
    dict for {port info} [dict get $masters $master ports] {
      if {![dict exists $layout pins $port]} {
        dict set layouts $master pins $port {}
      }
    }
    dict for {port info} [dict get $layout ports] {
      if {![dict exists $masters $master ports $port] && [dict get $info direction] eq "input"} {
        lappend missing $master $port
      }
    }
  }
  set connections [kft::io::top_connections $top [dict get $config top module] {} \
    $masters $instances 1]
  set terminals [dict get $connections terminals]

  set result [kft::io::unjoined_nets $layouts $instances $terminals]
  set result [dict merge $result [kft::io::hidden_chip_ports $layouts $instances $terminals \
    [dict get $placement die]]]
  set differences [kft::io::compare_netlists [dict get $original nets] $terminals $originals $masters $instances]
  foreach {master port} $missing {
    foreach inst [lsort [dict keys $instances]] {
      if {[dict get $instances $inst master] eq $master} {
        lappend differences [list PORT $inst/$port "input of the layout that the top netlist $top leaves undriven"]
      }
    }
  }
  dict set result original [dict size [dict get $original nets]]
  dict set result differences $differences
  dict set result stages [tcl::mathop::+ 0 {*}[lmap list [dict values $planned_stages] {dict size $list}]]
  dict set result misplaced $misplaced
  dict set result buffers $buffers
  dict set result mistyped $mistyped
  return $result
}

# Feedthrough and tap buffers of BUFFERS (master to name to kft_buffer or
# kft_tap options) that their layout holds as another cell. A layout
# without them, such as a pins DEF, is not faulted. Returns the number
# found and {{MASTER NAME REASON}...}.
proc kft::io::mistyped_buffers {layouts buffers} {
  set found 0
  set result {}
  dict for {master list} $buffers {
    dict for {name options} $list {
      if {![dict exists $layouts $master cells $name]} {
        continue
      }
      incr found
      set cell [dict get $layouts $master cells $name cell]
      if {$cell ne [dict get $options -cell]} {
        lappend result [list $master $name "is a $cell, not a [dict get $options -cell]"]
      }
    }
  }
  return [list $found $result]
}

# Stage buffers of STAGES (master to name to kft_stage options) that their
# layout lacks, has elsewhere, turned, of another cell or not fixed
proc kft::io::misplaced_stages {layouts stages} {
  set result {}
  dict for {master list} $stages {
    dict for {name options} $list {
      if {![dict exists $layouts $master cells $name]} {
        lappend result [list $master $name "is missing"]
        continue
      }
      set found [dict get $layouts $master cells $name]
      set faults {}
      if {[dict get $found cell] ne [dict get $options -cell]} {
        lappend faults "is a [dict get $found cell], not a [dict get $options -cell]"
      }
      if {[dict get $found at] ne [dict get $options -at] || [dict get $found orient] ne [dict get $options -orient]} {
        lappend faults "is at {[dict get $found at]} [dict get $found orient], planned at\
          {[dict get $options -at]} [dict get $options -orient]"
      }
      if {[dict get $found status] ni {FIRM LOCKED}} {
        lappend faults "is [string tolower [dict get $found status]], not fixed"
      }
      if {[llength $faults]} {
        lappend result [list $master $name [join $faults ", "]]
      }
    }
  }
  return $result
}

# Differences between the nets of the configuration's top netlist
# (ORIGINAL, net to {driver D sinks {S...}}) and the terminals of the
# audited top netlist (TERMINALS, as from top_connections). Every original
# driver must reach exactly its own sinks, and nothing else may drive them.
# Inside a master a signal passes only from a slot input S_in to the slot
# outputs S_out, S_out1 and so on, and from a port of the master's own
# netlist P to its tap exits P_thru_E. Added outputs named Q_tie or Q_tie_E
# are ties. Returns {{NET|PORT NAME REASON}...}.
proc kft::io::compare_netlists {original terminals originals masters instances} {
  set differences {}

  # where every terminal sits in the audited netlist, and what drives it
  set net_at [dict create]
  set sources [dict create]
  dict for {net list} $terminals {
    foreach terminal $list {
      lassign $terminal role inst port
      if {$role eq "cell"} {
        dict lappend sources $net "top cell $inst"
        continue
      }
      dict set net_at "$inst|$port" $net
      if {$role eq "input"} {
        dict lappend sources $net [expr {$inst eq "" ? "chip port $port" : "$inst/$port"}]
      }
    }
  }
  dict for {net list} $terminals {
    set drivers [kft::planner::get $sources {} $net]
    set sinks [lmap terminal $list {
      expr {[lindex $terminal 0] eq "output" ? [kft::io::terminal_text [lrange $terminal 1 2]] : [continue]}
    }]
    if {[llength $drivers] > 1} {
      lappend differences [list NET $net "is driven by [join $drivers { and }] in the audited top netlist"]
    } elseif {[llength $drivers] == 0 && [llength $sinks]} {
      lappend differences [list NET $net "has no driver in the audited top netlist but reaches [join $sinks {, }]"]
    }
  }

  # what the added ports of each master carry through it
  set passes [dict create]
  set ties [dict create]
  dict for {master info} $masters {
    dict set passes $master [dict create]
    dict set ties $master {}
    set own [dict get $originals $master ports]
    dict for {port entry} [dict get $info ports] {
      if {[dict exists $own $port]} {
        continue
      }
      lassign [kft::planner::split_bit $port] base bit
      set direction [dict get $entry direction]
      if {$direction eq "output" && [regexp {_tie(_[WESN])?$} $base]} {
        dict lappend ties $master $port
      } elseif {$direction eq "output" && [regexp {^(.+)_thru_[WESN]\d*$} $base -> from]
                && [dict exists $own [kft::planner::bit_name $from $bit]]} {
        dict set passes $master [kft::planner::bit_name $from $bit] \
          [concat [kft::planner::get $passes {} $master [kft::planner::bit_name $from $bit]] [list $port]]
      } elseif {$direction eq "output" && [regexp {^(.+)_out\d*$} $base -> slot]
                && [dict exists $info ports [kft::planner::bit_name ${slot}_in $bit]]} {
        set input [kft::planner::bit_name ${slot}_in $bit]
        dict set passes $master $input [concat [kft::planner::get $passes {} $master $input] [list $port]]
      } elseif {$direction ne "input" || ![regexp {_in$} $base]} {
        lappend differences [list PORT $master/$port "is neither in the master's own netlist nor a slot, tap or tie port"]
      }
    }
  }

  # original sinks, and the net each belongs to
  set sink_of [dict create]
  dict for {name net} $original {
    foreach sink [dict get $net sinks] {
      dict set sink_of [join $sink |] $name
    }
  }

  # every original driver reaches its own sinks
  dict for {name net} $original {
    lassign [dict get $net driver] inst port
    set starts [list "$inst|$port"]
    if {$inst ne ""} {
      set master [dict get $instances $inst master]
      foreach out [kft::planner::get $passes {} $master $port] {
        lappend starts "$inst|$out"
      }
    }
    set reached [kft::io::reached_sinks $starts $net_at $terminals $passes $originals $instances]
    set driver [kft::io::terminal_text [dict get $net driver]]
    set expected [lmap sink [dict get $net sinks] {join $sink |}]
    foreach sink $expected {
      if {$sink ni $reached} {
        lappend differences [list NET $name "$driver does not reach [kft::io::terminal_text [split $sink |]]"]
      }
    }
    foreach sink $reached {
      if {$sink ni $expected} {
        lappend differences [list NET $name "$driver also reaches [kft::io::terminal_text [split $sink |]]"]
      }
    }
  }

  # nothing that the original drives is tied
  set tied {}
  dict for {net list} $terminals {
    foreach terminal $list {
      if {[lindex $terminal 0] eq "cell"} {
        lappend tied "top cell [lindex $terminal 1]" {} [list $net]
      }
    }
  }
  dict for {inst info} $instances {
    foreach port [kft::planner::get $ties {} [dict get $info master]] {
      lappend tied "$inst/$port" [list "$inst|$port"] {}
    }
  }
  foreach {source starts nets} $tied {
    set reached [kft::io::reached_sinks $starts $net_at $terminals $passes $originals $instances $nets]
    foreach sink $reached {
      set name [kft::planner::get $sink_of "" $sink]
      set text "[kft::io::terminal_text [split $sink |]] is tied by $source"
      if {$name eq ""} {
        lappend differences [list PORT [join [split $sink |] /] "$text, and no net of the configuration's netlist reaches it"]
      } else {
        lappend differences [list NET $name "$text while [kft::io::terminal_text [dict get $original $name driver]]\
          drives it in the configuration's netlist"]
      }
    }
  }
  return $differences
}

proc kft::io::terminal_text {terminal} {
  lassign $terminal inst port
  return [expr {$inst eq "" ? "chip port $port" : "$inst/$port"}]
}

# Sinks of the configuration's netlist (INST|PORT, |PORT for a chip port)
# that a signal reaches from the outputs STARTS (INST|PORT) and the nets
# NETS of the audited netlist, through slots and taps.
proc kft::io::reached_sinks {starts net_at terminals passes originals instances {nets {}}} {
  foreach start $starts {
    if {[dict exists $net_at $start]} {
      lappend nets [dict get $net_at $start]
    }
  }
  set seen [dict create]
  set reached {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach terminal [dict get $terminals $net] {
      lassign $terminal role inst port
      if {$role ne "output"} {
        continue
      }
      if {$inst eq ""} {
        lappend reached "|$port"
        continue
      }
      set master [dict get $instances $inst master]
      if {[dict exists $originals $master ports $port]} {
        lappend reached "$inst|$port"
      }
      foreach out [kft::planner::get $passes {} $master $port] {
        if {[dict exists $net_at "$inst|$out"]} {
          lappend nets [dict get $net_at "$inst|$out"]
        }
      }
    }
  }
  return [lsort -unique $reached]
}

# NET_TERMINALS without the nets that PLAN leaves unplanned, which the top
# netlist joins by wire and not by abutment
proc kft::io::planned_terminals {plan net_terminals} {
  set loose [dict create]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] ne "planned"} {
      foreach terminal [concat [list [dict get $net driver]] [dict get $net sinks]] {
        dict set loose [join $terminal |] 1
      }
    }
  }
  return [dict filter $net_terminals script {net terminals} {
    expr {[llength [lmap terminal $terminals {
      expr {[dict exists $loose [join [lrange $terminal 1 2] |]] ? 1 : [continue]}
    }]] == 0}
  }]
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
    # A net between two ports of one partition, or between chip ports
    # alone, has no abutment to cross and needs a wire of the top.
    set owners [lsort -unique [lsearch -all -inline -index 1 -subindices $parts *]]
    if {[llength $owners] < 2} {
      set ports [lsort -unique [lsearch -all -inline -index 2 -subindices $parts *]]
      set chip_ports [lsearch -all -inline $others "chip port *"]
      if {[llength $owners] == 1 && [llength $ports] > 1} {
        incr count
        lappend problems [list $net "joins [join $ports { and }] of [lindex $owners 0], which needs a top-level wire"]
      } elseif {[llength $owners] == 0 && [llength $chip_ports] > 1} {
        incr count
        lappend problems [list $net "joins [join $chip_ports { and }] alone, which needs a top-level wire"]
      }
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

# Chip ports of NET_TERMINALS whose net reaches one partition instance,
# their host, and whether a pin of the host on that net faces the die. DIE
# is the die area in the chip. Returns {ports C hidden {{PORT REASON}...}},
# with C the ports checked and those without such a pin.
proc kft::io::hidden_chip_ports {layouts instances net_terminals die} {
  set outlines [dict create]
  dict for {name inst} $instances {
    lassign [dict get $inst origin] x y
    lassign [dict get $layouts [dict get $inst master] size] w h
    dict set outlines $name [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
  }

  set count 0
  set hidden {}
  dict for {net terminals} $net_terminals {
    set chip_ports {}
    set parts {}
    foreach terminal $terminals {
      lassign $terminal role instance port
      if {$role eq "cell"} {
        continue
      } elseif {$instance eq ""} {
        lappend chip_ports $port
      } else {
        lappend parts [list $instance $port]
      }
    }
    set owners [lsort -unique [lsearch -all -inline -index 0 -subindices $parts *]]
    if {[llength $chip_ports] == 0 || [llength $owners] != 1} {
      continue
    }

    # host pins in chip coordinates
    set host [lindex $owners 0]
    set inst [dict get $instances $host]
    set layout [dict get $layouts [dict get $inst master]]
    set placed {}
    set facing 0
    foreach part $parts {
      set shapes [dict get $layout pins [lindex $part 1]]
      if {[llength $shapes]} {
        lappend placed [join $part /]
      }
      foreach shape $shapes {
        set rect [kft::io::chip_rect [lrange $shape 1 4] [dict get $layout size] \
          [dict get $inst origin] [dict get $inst orient]]
        if {[kft::io::faces_die $rect $host $outlines $die]} {
          set facing 1
        }
      }
    }

    foreach port $chip_ports {
      incr count
      if {$facing} {
        continue
      }
      if {[llength $placed] == 0} {
        lappend hidden [list $port "no pin on [join [lmap part $parts {join $part /}] {, }]"]
      } else {
        lappend hidden [list $port "[join $placed {, }] is not on a die-facing edge"]
      }
    }
  }
  return [dict create ports $count hidden $hidden]
}

# Whether RECT, a pin of instance NAME in the chip, touches an edge of the
# instance's outline from which a band as wide as the pin reaches the die
# boundary without overlapping another instance of OUTLINES
proc kft::io::faces_die {rect name outlines die} {
  lassign $rect x0 y0 x1 y1
  lassign [dict get $outlines $name] left bottom right top
  lassign $die die_left die_bottom die_right die_top
  set bands {}
  if {$y0 < $top && $bottom < $y1} {
    if {$x0 <= $left && $left <= $x1} {
      lappend bands [list $die_left $y0 $left $y1]
    }
    if {$x0 <= $right && $right <= $x1} {
      lappend bands [list $right $y0 $die_right $y1]
    }
  }
  if {$x0 < $right && $left < $x1} {
    if {$y0 <= $bottom && $bottom <= $y1} {
      lappend bands [list $x0 $die_bottom $x1 $bottom]
    }
    if {$y0 <= $top && $top <= $y1} {
      lappend bands [list $x0 $top $x1 $die_top]
    }
  }

  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    set clear 1
    dict for {other outline} $outlines {
      lassign $outline ox0 oy0 ox1 oy1
      if {$other ne $name && $bx0 < $ox1 && $ox0 < $bx1 && $by0 < $oy1 && $oy0 < $by1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}
