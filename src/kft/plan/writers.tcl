# Text outputs that need no database

namespace eval kft::planner {}

# Feedthrough and tap buffers of one master: {KIND NAME FROM TO CELL}...
# Every buffer of a slot that a clock net uses is of the clock cell.
proc kft::planner::master_buffers {model plan master} {
  set settings [settings $model]
  set clock_slots [dict create]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] ne "planned" || ![clock_net $model $net]} {
      continue
    }
    foreach hop [dict get $net hops] {
      if {[dict get $hop master] eq $master && [dict get $hop slot] ne ""} {
        dict set clock_slots [dict get $hop slot] 1
      }
    }
  }

  set result {}
  set seen [dict create]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] ne "planned"} {
      continue
    }
    foreach hop [dict get $net hops] {
      if {[dict get $hop master] ne $master || [dict get $hop slot] eq ""} {
        continue
      }
      set slot [dict get $hop slot]
      set buffer [pass_cell $settings [dict exists $clock_slots $slot]]
      if {[dict get $hop kind] eq "feed"} {
        set from [dict get $hop in]
        set count 0
        foreach out [dict get $hop out] {
          lassign [split_bit $out] base bit
          set cell [cell_name [expr {$count ? "kft_$base" : "kft_$slot"}] $bit]
          incr count
          if {![dict exists $seen $cell]} {
            dict set seen $cell 1
            lappend result [list buffer $cell $from $out $buffer]
          }
        }
        continue
      }
      if {[dict get $hop kind] eq "driver"} {
        set from [lindex [dict get $net driver] 1]
      } else {
        set from [dict get $hop in]
      }
      set bus [lindex [split_bit $from] 0]
      foreach out [dict get $hop out] {
        lassign [split_bit $out] base bit
        if {![string match "${bus}_thru_*" $base]} {
          continue
        }
        set cell [cell_name "kft_$base" $bit]
        if {![dict exists $seen $cell]} {
          dict set seen $cell 1
          lappend result [list tap $cell $from $out $buffer]
        }
      }
    }
  }
  return [lsort -dictionary -index 1 $result]
}

# Ports the plan adds to one master: port to direction
proc kft::planner::added_ports {model plan master} {
  set result [dict create]
  foreach entry [master_buffers $model $plan $master] {
    lassign $entry kind cell from to
    if {![dict exists $model masters $master ports $from]} {
      dict set result $from input
    }
    dict set result $to output
  }
  foreach tie [dict get $plan ties masters] {
    if {[dict get $tie master] eq $master} {
      dict set result [dict get $tie port] output
    }
  }
  return $result
}

proc kft::planner::tie_cell_name {port} {
  lassign [split_bit $port] base bit
  if {[regexp {^(.*)_tie$} $base -> q]} {
    return [cell_name "kft_tie_$q" $bit]
  }
  if {[regexp {^(.*)_tie_([WESN])$} $base -> q edge]} {
    return [cell_name "kft_tie_${q}_$edge" $bit]
  }
  return [cell_name "kft_tie_$base" $bit]
}

# Pins DEF of one master, in the frame of its floorplan DEF
proc kft::pins_def {model plan master} {
  set settings [kft::planner::settings $model]
  set dbu [dict get $model dbu]
  set length [kft::planner::um $model [dict get $settings pin_length]]
  lassign [dict get $model masters $master size] w h
  lassign [kft::planner::get [dict get $model masters $master] {0 0} origin] ox oy
  set added [kft::planner::added_ports $model $plan $master]
  set pins [kft::planner::get $plan {} pins $master]

  set lines {}
  foreach port [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $port]
    if {[dict exists $model masters $master ports $port]} {
      set direction [dict get $model masters $master ports $port direction]
    } else {
      set direction [dict get $added $port]
    }
    set layer [dict get $pin layer]
    set half [expr {[dict get $model masters $master tracks $layer step] / 4}]
    set pos [dict get $pin pos]
    switch -- [dict get $pin edge] {
      W { set at [list 0 $pos]; set shape [list 0 -$half $length $half] }
      E { set at [list $w $pos]; set shape [list -$length -$half 0 $half] }
      S { set at [list $pos 0]; set shape [list -$half 0 $half $length] }
      N { set at [list $pos $h]; set shape [list -$half -$length $half 0] }
    }
    lassign $at x y
    lassign $shape x0 y0 x1 y1
    # an escaped scalar port (\x[0] ) is no bus bit in DEF
    set name $port
    if {[dict exists $model masters $master ports $port port]
        && [dict get $model masters $master ports $port port] eq $port} {
      set name [string map {\\ \\\\ [ \\[ ] \\] / \\/} $port]
    }
    lappend lines "- $name + NET $name + DIRECTION [string toupper $direction] + USE SIGNAL"
    lappend lines "  + PORT"
    lappend lines "    + LAYER $layer ( $x0 $y0 ) ( $x1 $y1 )"
    lappend lines "    + FIXED ( [expr {$ox + $x}] [expr {$oy + $y}] ) N ;"
  }
  set text "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $master ;\n"
  append text "UNITS DISTANCE MICRONS $dbu ;\n"
  append text "DIEAREA ( $ox $oy ) ( [expr {$ox + $w}] [expr {$oy + $h}] ) ;\n\n"

  # stage buffers, fixed where the plan put them
  set stages [kft::planner::master_stages $model $plan $master]
  if {[llength $stages]} {
    append text "COMPONENTS [llength $stages] ;\n"
    foreach stage [lsort -index 0 $stages] {
      lassign $stage name after to x y orient cell
      append text "- $name $cell + FIXED ( [expr {$ox + $x}] [expr {$oy + $y}] ) $orient ;\n"
    }
    append text "END COMPONENTS\n\n"
  }
  append text "PINS [dict size $pins] ;\n[join $lines \n]\nEND PINS\n\nEND DESIGN\n"
  return $text
}

proc kft::change_list {model plan master} {
  set settings [kft::planner::settings $model]
  set text "[list kft_master $master]\n"
  set added [kft::planner::added_ports $model $plan $master]
  if {[dict size $added]} {
    append text "\n# ports\n"
    foreach port [lsort -dictionary [dict keys $added]] {
      append text "[list kft_port $port -direction [dict get $added $port]]\n"
    }
  }
  set buffers [kft::planner::master_buffers $model $plan $master]
  if {[llength $buffers]} {
    append text "\n# feedthroughs\n"
    foreach entry $buffers {
      lassign $entry kind cell from to buffer
      append text "[list kft_$kind $cell -cell $buffer -from $from -to $to]\n"
    }
  }
  set stages [kft::planner::master_stages $model $plan $master]
  if {[llength $stages]} {
    append text "\n# stages\n"
    foreach stage $stages {
      lassign $stage name after to x y orient buffer
      append text "[list kft_stage $name -cell $buffer -after $after -to $to -at [list $x $y] -orient $orient]\n"
    }
  }
  set ties [lmap tie [dict get $plan ties masters] {
    expr {[dict get $tie master] eq $master ? $tie : [continue]}
  }]
  if {[llength $ties]} {
    append text "\n# ties\n"
    foreach tie [lsort -dictionary -index 3 $ties] {
      set value [dict get $tie value]
      set cell [lindex [dict get $settings [expr {$value ? "tie_high" : "tie_low"}]] 0]
      append text "[list kft_tie [kft::planner::tie_cell_name [dict get $tie port]] -cell $cell \
        -value $value -to [dict get $tie port]]\n"
    }
  }
  set pins [kft::planner::get $plan {} pins $master]
  set used [lsort -unique [lmap pin [dict values $pins] {dict get $pin class}]]
  set interfaces [dict create]
  foreach interface [dict get $plan interfaces] {
    dict set interfaces [dict get $interface id] $interface
  }
  if {[llength $used]} {
    append text "\n# classes\n"
    foreach id $used {
      set class [dict get $plan classes $id]
      set anchor [dict get $class anchor]
      set interface [dict get $interfaces [dict get $anchor interface]]
      set sides [list [dict get $interface a inst] [dict get $interface a edge]]
      if {[dict get $interface b inst] eq "die"} {
        lappend sides die
      } else {
        lappend sides [dict get $interface b inst] [dict get $interface b edge]
      }
      append text "[list kft_class $id -layer [dict get $class layer] -interface $sides \
        -ref [dict get $anchor ref] -offset [dict get $anchor offset]]\n"
    }
    append text "\n# pins\n"
    foreach port [lsort -dictionary [dict keys $pins]] {
      append text "[list kft_pin $port -edge [dict get $pins $port edge] -class [dict get $pins $port class]]\n"
    }
  }
  return $text
}

# Top netlist: every wire joins two touching partition pins, a partition
# pin and a chip port, or a die-edge tie and its pin. An unplanned net
# keeps its own name and joins its terminals as the input netlist does.
proc kft::top_netlist {model plan} {
  set module [kft::planner::get $model chip config top module]
  set settings [kft::planner::settings $model]
  lassign [dict get $settings tie_low] tie_cell tie_pin
  set points [kft::chip_pins $model $plan]

  # master port lists with what the plan adds
  set ports [dict create]
  dict for {master info} [dict get $model masters] {
    dict set ports $master [dict create]
    dict for {port entry} [dict get $info ports] {
      dict set ports $master $port [dict get $entry direction]
    }
    dict for {port direction} [kft::planner::added_ports $model $plan $master] {
      dict set ports $master $port $direction
    }
  }

  # wire names of route crossings, by the pin they enter
  set route_wire [dict create]
  set chip_wire [dict create]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] ne "planned"} {
      continue
    }
    set bus [dict get $net bus]
    set bit [dict get $net bit]
    foreach hop [dict get $net hops] {
      set inst [dict get $hop inst]
      set from [dict get $hop from]
      if {$inst eq ""} {
        continue
      }
      if {$from eq "die"} {
        set port [lindex [lsearch -inline -index 0 -exact [lmap h [dict get $net hops] {
          list [dict get $h inst] [dict get $h out]}] {}] 1 0]
        dict set chip_wire "$inst|[dict get $hop in]" $port
      } elseif {$from ne ""} {
        dict set route_wire "$inst|[dict get $hop in]" [list "${bus}__$inst" $bit]
      }
    }
    set route [dict get $net route]
    foreach out [dict get $route die_out] {
      lassign $out host id port
      foreach hop [dict get $net hops] {
        if {[dict get $hop inst] eq $host} {
          dict set chip_wire "die|$host|$id|$port" [dict get $hop out]
        }
      }
    }
  }

  # terminals of unplanned nets
  set loose [dict create]
  dict for {name net} [dict get $plan nets] {
    if {[dict get $net status] eq "planned"} {
      continue
    }
    foreach terminal [concat [list [dict get $net driver]] [dict get $net sinks]] {
      lassign $terminal inst port
      if {$inst ne ""} {
        dict set loose "$inst|$port" $name
      }
    }
  }

  # pins that touch, by layer and point
  set at [dict create]
  dict for {inst list} $points {
    set master [dict get $model instances $inst master]
    dict for {port point} $list {
      dict lappend at "[dict get $point layer] [dict get $point x] [dict get $point y]" \
        [list $inst $port [dict get $ports $master $port]]
    }
  }
  set net_of [dict create]
  set wires [dict create]
  dict for {key list} $at {
    if {[llength $list] < 2} {
      continue
    }
    # A pin of an unplanned net meets only a pin of the same net or a slot
    # input that no net uses there, which joins that net.
    set names [lmap p $list {kft::planner::get $loose "" "[lindex $p 0]|[lindex $p 1]"}]
    if {[lsort -unique $names] ne [list ""]} {
      set net [lindex [lsort -unique $names] end]
      set joined [expr {[llength $list] == 2}]
      foreach p $list name $names {
        lassign $p inst port direction
        if {$name eq ""} {
          set master [dict get $model instances $inst master]
          if {$direction ne "input" || [dict exists $model masters $master ports $port]} {
            set joined 0
          }
          dict set net_of "$inst|$port" [kft::planner::split_bit $net]
        } elseif {$name ne $net} {
          set joined 0
        }
      }
      if {!$joined} {
        error "pins [join [lmap p $list {join [lrange $p 0 1] .}] {, }] meet at $key, and one is of unplanned net $net"
      }
      continue
    }
    set drivers [lmap p $list {expr {[lindex $p 2] eq "output" ? $p : [continue]}}]
    set loads [lmap p $list {expr {[lindex $p 2] eq "input" ? $p : [continue]}}]
    if {[llength $drivers] != 1 || [llength $list] != 2} {
      error "pins [join [lmap p $list {join [lrange $p 0 1] .}] {, }] meet at $key"
    }
    lassign [lindex $drivers 0] di dp
    lassign [lindex $loads 0] li lp
    if {[dict exists $route_wire "$li|$lp"]} {
      set wire [dict get $route_wire "$li|$lp"]
    } else {
      lassign [kft::planner::split_bit $dp] base bit
      set wire [list "kft_${di}_$base" $bit]
    }
    dict set net_of "$di|$dp" $wire
    dict set net_of "$li|$lp" $wire
    dict set wires [lindex $wire 0] [lindex $wire 1] 1
  }

  # chip ports
  set chip_ports [dict create]
  dict for {port info} [kft::planner::get $model {} ports] {
    lassign [kft::planner::split_bit $port] base bit
    dict set chip_ports $base $bit [dict get $info direction]
  }
  dict for {key port} $chip_wire {
    if {[string match die|* $key]} {
      continue
    }
    dict set net_of $key [kft::planner::split_bit $port]
  }
  set interfaces [dict create]
  foreach interface [dict get $plan interfaces] {
    dict set interfaces [dict get $interface id] $interface
  }
  dict for {key outs} $chip_wire {
    if {![string match die|* $key]} {
      continue
    }
    lassign [split $key |] - host id port
    set interface [dict get $interfaces $id]
    set master [dict get $model instances $host master]
    foreach out $outs {
      set point [dict get $points $host $out]
      set across [expr {[dict get $interface axis] eq "x" ? [dict get $point x] : [dict get $point y]}]
      set along [expr {[dict get $interface axis] eq "x" ? [dict get $point y] : [dict get $point x]}]
      if {$across == [dict get $interface at] && $along >= [dict get $interface lo]
          && $along <= [dict get $interface hi]} {
        dict set net_of "$host|$out" [kft::planner::split_bit $port]
        break
      }
    }
  }

  # die-edge ties
  set tie_lines {}
  foreach tie [dict get $plan ties top] {
    set net [dict get $tie net]
    dict set net_of "[dict get $tie inst]|[dict get $tie port]" [list $net {}]
    dict set wires $net {} 1
    lappend tie_lines "  $tie_cell [dict get $tie cell] (.$tie_pin\($net\));"
  }

  # unplanned nets as the input netlist has them
  set assigns {}
  set taken [dict keys $wires]
  foreach name [lsort -dictionary [dict keys [dict get $plan nets]]] {
    set net [dict get $plan nets $name]
    if {[dict get $net status] eq "planned"} {
      continue
    }
    set wire [kft::planner::split_bit $name]
    lassign $wire base bit
    if {![dict exists $chip_ports $base $bit]} {
      if {$base in $taken || [dict exists $chip_ports $base]} {
        kft::planner::input_error port "unplanned net $name takes the name of a wire the tool gives a planned net; rename it in the top netlist"
      }
      dict set wires $base $bit 1
    }
    foreach terminal [concat [list [dict get $net driver]] [dict get $net sinks]] {
      lassign $terminal inst port
      if {$inst ne ""} {
        dict set net_of "$inst|$port" $wire
      } elseif {$port ne $name} {
        lappend assigns [expr {[dict get $model ports $port direction] eq "input"
          ? "  assign $name = $port;" : "  assign $port = $name;"}]
      }
    }
  }

  # outputs that touch nothing get open wires
  set buses_of [dict create]
  foreach inst [lsort -dictionary [dict keys [dict get $model instances]]] {
    set master [dict get $model instances $inst master]
    set buses [dict create]
    dict for {port direction} [dict get $ports $master] {
      lassign [kft::planner::split_bit $port] base bit
      dict set buses $base $bit $direction
      if {[dict exists $net_of "$inst|$port"]} {
        continue
      }
      if {$direction eq "input"} {
        error "input $port of $inst has no driver in the top netlist"
      }
      dict set net_of "$inst|$port" [list "kft_open_${inst}_$base" $bit]
      dict set wires "kft_open_${inst}_$base" $bit 1
    }
    dict set buses_of $inst $buses
  }

  # header and declarations
  set lines {}
  set names [lsort -dictionary [dict keys $chip_ports]]
  lappend lines "// top netlist from kahoolawe-ft" "module $module ([join $names {, }]);"
  foreach base $names {
    set bits [dict get $chip_ports $base]
    set direction [lindex [dict values $bits] 0]
    lappend lines "  $direction[kft::planner::range_text [dict keys $bits]] $base;"
  }
  foreach wire [lsort -dictionary [dict keys $wires]] {
    lappend lines "  wire[kft::planner::range_text [dict keys [dict get $wires $wire]]] $wire;"
  }
  lappend lines {*}$assigns

  # instances
  foreach inst [lsort -dictionary [dict keys [dict get $model instances]]] {
    set master [dict get $model instances $inst master]
    set buses [dict get $buses_of $inst]
    set connections {}
    foreach base [lsort -dictionary [dict keys $buses]] {
      set bits [dict keys [dict get $buses $base]]
      if {[lindex $bits 0] ne ""} {
        set bits [lsort -integer -decreasing $bits]
      }
      set parts [lmap bit $bits {
        lassign [dict get $net_of "$inst|[kft::planner::bit_name $base $bit]"] wire wire_bit
        kft::planner::bit_name $wire $wire_bit
      }]
      # A slot whose bits have gaps is declared bit by bit in the master's
      # netlist, as escaped scalars, so it is connected the same way. So is
      # a port that the input netlist declares as escaped scalars.
      set first [kft::planner::bit_name $base [lindex $bits 0]]
      set declared [kft::planner::get $model $base masters $master ports $first port]
      if {[lindex $bits 0] ne "" && ([lindex $bits 0] - [lindex $bits end] + 1 != [llength $bits]
          || $declared ne $base)} {
        foreach bit $bits part $parts {
          lappend connections ".\\[kft::planner::bit_name $base $bit] ($part)"
        }
      } elseif {[llength $parts] == 1} {
        lappend connections ".$base\([lindex $parts 0]\)"
      } else {
        lappend connections ".$base\({[join $parts {, }]}\)"
      }
    }
    lappend lines "  $master $inst (" "    [join $connections ",\n    "]" "  );"
  }
  lappend lines {*}$tie_lines "endmodule"
  return "[join $lines \n]\n"
}

proc kft::planner::range_text {bits} {
  set bits [lmap b $bits {expr {$b eq "" ? [continue] : $b}}]
  if {[llength $bits] == 0} {
    return ""
  }
  set bits [lsort -integer $bits]
  return " \[[lindex $bits end]:[lindex $bits 0]\]"
}

# Report: every net with its path or its reason, then the dedicated slots,
# tie-offs, counts and, when the caller timed the planner, its runtime.
# The runtime is kept out of the plan, so plan.json repeats exactly.
proc kft::report {model plan {seconds {}}} {
  set lines {}
  foreach name [lsort -dictionary [dict keys [dict get $plan nets]]] {
    set net [dict get $plan nets $name]
    if {[dict get $net status] eq "planned"} {
      lappend lines "$name  planned    PATH  [kft::planner::path_text $net]"
    } else {
      lappend lines "$name  unplanned  REASON  [dict get $net reason]"
    }
  }

  lappend lines "" "DEDICATED SLOTS"
  set dedicated [kft::planner::get $plan {} notes dedicated]
  foreach entry $dedicated {
    lappend lines "  [dict get $entry net] at [dict get $entry inst]"
  }
  if {[llength $dedicated] == 0} {
    lappend lines "  none"
  }

  lappend lines "" "TIES"
  foreach tie [dict get $plan ties masters] {
    lappend lines "  master [dict get $tie master] port [dict get $tie port] value [dict get $tie value]"
  }
  foreach tie [dict get $plan ties top] {
    lappend lines "  top [dict get $tie cell] drives [dict get $tie inst].[dict get $tie port] at [dict get $tie x] [dict get $tie y]"
  }

  # ports of nets unplanned at every site are left to the block's own pin placer
  lappend lines "" "PORTS WITHOUT PINS"
  set count 0
  foreach master [lsort [dict keys [dict get $model masters]]] {
    foreach port [lsort -dictionary [dict keys [dict get $model masters $master ports]]] {
      if {![dict exists $plan pins $master $port]} {
        lappend lines "  master $master port $port"
        incr count
      }
    }
  }
  if {$count == 0} {
    lappend lines "  none"
  }

  # pins against the plan given with -previous
  if {[dict exists $plan notes previous]} {
    set previous [dict get $plan notes previous]
    lappend lines "" "PREVIOUS PLAN"
    lappend lines "  nets kept on their earlier routes [dict get $previous nets kept] of [dict get $previous nets planned]"
    dict for {master changes} [dict get $previous masters] {
      lappend lines [format "  %-12s pins kept %d, moved %d, added %d, removed %d" $master [dict get $changes kept] \
        [llength [dict get $changes moved]] [llength [dict get $changes added]] [llength [dict get $changes removed]]]
    }
    dict for {master changes} [dict get $previous masters] {
      foreach kind {moved removed} {
        foreach port [dict get $changes $kind] {
          lappend lines "  $kind $master $port"
        }
      }
    }
  }

  # passes split into stages, and those of an earlier plan placed again
  lappend lines "" "STAGES"
  set count 0
  set restaged [lmap entry [kft::planner::get $plan {} notes restaged] {
    list [dict get $entry master] [dict get $entry buffer]
  }]
  dict for {master list} [kft::planner::get $plan {} stages] {
    foreach cell [lsort -dictionary [dict keys $list]] {
      set pass [dict get $list $cell]
      set line [format "  %-12s %s %s > %s %.1f um %d stages" $master $cell [dict get $pass from] \
        [dict get $pass to] [dict get $pass length] [expr {[llength [dict get $pass cells]] + 1}]]
      if {[list $master $cell] in $restaged} {
        append line " placed again"
      }
      lappend lines $line
      incr count
    }
  }
  foreach entry $restaged {
    lassign $entry master cell
    if {![dict exists $plan stages $master $cell]} {
      lappend lines [format "  %-12s %s one stage now, its earlier stage buffers dropped" $master $cell]
      incr count
    }
  }
  if {$count == 0} {
    lappend lines "  none"
  }

  # every clock hop, since its length is known only from the placed pins
  lappend lines "" "CLOCK HOPS"
  set settings [kft::planner::settings $model]
  set pins [kft::planner::get $plan {} pins]
  set count 0
  foreach clock [lsort [dict keys [kft::planner::get $model {} clocks]]] {
    set port [dict get $model clocks $clock port]
    dict for {name net} [dict get $plan nets] {
      if {[dict get $net status] ne "planned" || [dict get $model nets $name driver] ne [list {} $port]} {
        continue
      }
      foreach hop [dict get $net hops] {
        if {[dict get $hop kind] ni {feed tap} || ![dict exists $hop to]} {
          continue
        }
        set master [dict get $hop master]
        foreach out [dict get $hop out] target [dict get $hop to] {
          set length [kft::planner::pair_length $model $pins $master [dict get $hop in] $out]
          set cost [kft::planner::pair_cost $settings $length clock]
          set stages [kft::planner::stage_count $settings $length]
          lappend lines [format "  %-8s %-10s %s > %s to %s %.1f um %d %s, %.1f ps slow, %.1f ps fast" $clock \
            [dict get $hop inst] [dict get $hop in] $out $target $length $stages \
            [expr {$stages == 1 ? "stage" : "stages"}] [dict get $cost max] [dict get $cost min]]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    lappend lines "  none"
  }

  lappend lines "" "MASTERS"
  lappend lines [format "  %-12s %6s %6s %6s %6s %6s %6s" master sites pins feeds taps stages ties]
  set sites [kft::planner::sites $model]
  foreach master [lsort [dict keys [dict get $model masters]]] {
    set feeds 0
    set taps 0
    foreach entry [kft::planner::master_buffers $model $plan $master] {
      if {[lindex $entry 0] eq "buffer"} {
        incr feeds
      } else {
        incr taps
      }
    }
    set ties [llength [lmap tie [dict get $plan ties masters] {
      expr {[dict get $tie master] eq $master ? 1 : [continue]}
    }]]
    set stages [llength [kft::planner::master_stages $model $plan $master]]
    lappend lines [format "  %-12s %6d %6d %6d %6d %6d %6d" $master [llength [kft::planner::get $sites {} $master]] \
      [dict size [kft::planner::get $plan {} pins $master]] $feeds $taps $stages $ties]
  }

  set warnings [kft::planner::get $plan {} notes warnings]
  if {[llength $warnings]} {
    lappend lines "" "BUDGET WARNINGS"
    foreach warning $warnings {
      lappend lines "  $warning"
    }
  }
  if {$seconds ne ""} {
    lappend lines "" [format "RUNTIME  %.2f s" $seconds]
  }
  return "[join $lines \n]\n"
}

# A chain prints as one path; a tree prints every path from its root to a
# leaf, separated by bars.
proc kft::planner::path_text {net} {
  set hops [dict get $net hops]
  set children [dict create]
  set label [dict create]
  set root ""
  foreach hop $hops {
    set inst [dict get $hop inst]
    if {$inst eq ""} {
      continue
    }
    set text $inst
    if {[dict get $hop kind] eq "feed"} {
      append text " \[[dict get $hop slot]\]"
    }
    dict set label $inst $text
    set from [dict get $hop from]
    if {$from eq "" || $from eq "die"} {
      set root $inst
    } else {
      dict lappend children $from $inst
    }
  }
  if {$root eq ""} {
    return ""
  }
  set paths {}
  set stack [list [list $root [list [dict get $label $root]]]]
  while {[llength $stack]} {
    lassign [lindex $stack end] node path
    set stack [lrange $stack 0 end-1]
    set kids [get $children {} $node]
    if {[llength $kids] == 0} {
      lappend paths [join $path " > "]
      continue
    }
    foreach kid [lreverse $kids] {
      lappend stack [list $kid [linsert $path end [dict get $label $kid]]]
    }
  }
  set text [join $paths " | "]
  set first [lindex $hops 0]
  if {[dict get $first inst] eq ""} {
    set text "[lindex [dict get $first out] 0] > $text"
  }
  foreach hop $hops {
    if {[dict get $hop inst] eq "" && [dict get $hop kind] eq "sink"} {
      append text " > [dict get $hop in]"
    }
  }
  return $text
}

# File writers
proc kft::write_report {model plan file {seconds {}}} {
  kft::planner::write_file $file [kft::report $model $plan $seconds]
}

proc kft::write_pins_def {model plan master file} {
  kft::planner::write_file $file [kft::pins_def $model $plan $master]
}

proc kft::write_changes {model plan master file} {
  kft::planner::write_file $file [kft::change_list $model $plan $master]
}

proc kft::write_top_verilog {model plan file} {
  kft::planner::write_file $file [kft::top_netlist $model $plan]
}
