# Change lists and their application to a master database (OpenROAD)

namespace eval kft::io {}

# A change list as {master NAME commands {{KIND NAME OPTIONS}...} classes
# {ID {layer L interface {I E I E} ref REF offset N}} pins {PORT {edge E class ID}}}
proc kft::io::read_changes {file} {
  variable change_state [dict create master {} commands {} classes {} pins {}]
  set aliases [dict create]
  foreach command {kft_master kft_port kft_buffer kft_tap kft_stage kft_tie kft_class kft_pin} {
    dict set aliases $command [list kft::io::change_command $command]
  }
  kft::io::run_script $file "change list" $aliases
  if {[dict get $change_state master] eq ""} {
    kft::io::input_error config "$file: no kft_master line"
  }
  return $change_state
}

proc kft::io::change_command {command args} {
  variable change_state
  set name [lindex $args 0]
  set options [lrange $args 1 end]
  if {[llength $options] % 2} {
    error "$command $name: options come in pairs"
  }
  set required [dict get {
    kft_master {} kft_port {-direction} kft_buffer {-cell -from -to} kft_tap {-cell -from -to}
    kft_stage {-cell -after -to -at -orient} kft_tie {-cell -value -to}
    kft_class {-layer -interface -ref -offset} kft_pin {-edge -class}
  } $command]
  foreach key $required {
    if {![dict exists $options $key]} {
      error "$command $name: $key is missing"
    }
  }
  dict for {key value} $options {
    if {$key ni $required} {
      error "$command $name: unknown option $key"
    }
  }
  switch -- $command {
    kft_master {
      if {[dict get $change_state master] ne ""} {
        error "kft_master given twice"
      }
      dict set change_state master $name
    }
    kft_class {
      dict set change_state classes $name [dict create layer [dict get $options -layer] \
        interface [dict get $options -interface] ref [dict get $options -ref] \
        offset [dict get $options -offset]]
    }
    kft_pin {
      dict set change_state pins $name [dict create edge [dict get $options -edge] \
        class [dict get $options -class]]
    }
    kft_port {
      if {[dict get $options -direction] ni {input output}} {
        error "kft_port $name: direction must be input or output"
      }
      dict lappend change_state commands [list port $name $options]
    }
    kft_stage {
      set at [dict get $options -at]
      if {[llength $at] != 2 || ![string is integer -strict [lindex $at 0]]
          || ![string is integer -strict [lindex $at 1]]} {
        error "kft_stage $name: -at must be {X Y} in database units"
      }
      if {[dict get $options -orient] ni {N FN FS S}} {
        error "kft_stage $name: orientation must be N, FN, FS or S"
      }
      dict lappend change_state commands [list stage $name $options]
    }
    kft_tie {
      if {[dict get $options -value] ni {0 1}} {
        error "kft_tie $name: value must be 0 or 1"
      }
      dict lappend change_state commands [list tie $name $options]
    }
    default {
      dict lappend change_state commands [list [string range $command 4 end] $name $options]
    }
  }
  return
}

# Netlist changes

proc kft::io::signal_mterm {cell io_type} {
  set found {}
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $io_type} {
      lappend found $mterm
    }
  }
  if {[llength $found] != 1} {
    kft::io::input_error config "cell [$cell getName] needs exactly one [string tolower $io_type] pin"
  }
  return [lindex $found 0]
}

# Port of a block by the reader's name, also where the database holds it
# escaped
proc kft::io::find_bterm {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [kft::io::database_name $port]]
  }
  return $bterm
}

# Net of a port, checked against DIRECTION unless that is empty
proc kft::io::port_net {block port direction} {
  set bterm [kft::io::find_bterm $block $port]
  if {$bterm eq "NULL"} {
    kft::io::input_error port "master [$block getName] has no port $port"
  }
  if {$direction ne "" && [$bterm getIoType] ne [string toupper $direction]} {
    kft::io::input_error port "port $port of master [$block getName] is not an $direction"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc kft::io::connect_cell {block name cell_name input_net output_net} {
  set cell [[$block getDb] findMaster $cell_name]
  if {$cell eq "NULL"} {
    kft::io::input_error config "cell $cell_name of $name is in no LEF"
  }
  set output [kft::io::signal_mterm $cell OUTPUT]
  set input [expr {$input_net eq "" ? "" : [kft::io::signal_mterm $cell INPUT]}]

  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    foreach iterm [$output_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        kft::io::input_error port "net [$output_net getName] of master [$block getName] is already driven by [[$iterm getInst] getName]"
      }
    }
    set inst [odb::dbInst_create $block $cell $name]
    [$inst findITerm [$output getName]] connect $output_net
    if {$input ne ""} {
      [$inst findITerm [$input getName]] connect $input_net
    }
  } else {
    # already in the netlist, so it must be wired as the change list says
    set wired [expr {[[$inst getMaster] getName] eq $cell_name
      && [[$inst findITerm [$output getName]] getNet] eq $output_net}]
    if {$input ne "" && [[$inst findITerm [$input getName]] getNet] ne $input_net} {
      set wired 0
    }
    if {!$wired} {
      kft::io::input_error port "instance $name of master [$block getName] differs from the change list"
    }
  }
  $inst setDoNotTouch 1
  return $inst
}

# A change list with its stage commands replaced by STAGES, a list of
# {NAME AFTER TO X Y ORIENT CELL}
proc kft::io::with_stages {changes stages} {
  set commands [lmap command [dict get $changes commands] {
    expr {[lindex $command 0] eq "stage" ? [continue] : $command}
  }]
  foreach stage $stages {
    lassign $stage name after to x y orient cell
    lappend commands [list stage $name [dict create -cell $cell -after $after -to $to \
      -at [list $x $y] -orient $orient]]
  }
  return [dict replace $changes commands $commands]
}

# Stage chains by the output port they end at: port to {NAME...} in order
# from the hop's buffer. Each stage must follow the buffer that drives its
# port, or the stage before it.
proc kft::io::stage_chains {changes} {
  set drivers [dict create]
  set stages [dict create]
  foreach command [dict get $changes commands] {
    lassign $command kind name options
    if {$kind in {buffer tap}} {
      dict set drivers [dict get $options -to] $name
    } elseif {$kind eq "stage"} {
      dict lappend stages [dict get $options -to] [list $name [dict get $options -after]]
    }
  }
  set chains [dict create]
  dict for {port list} $stages {
    if {![dict exists $drivers $port]} {
      kft::io::input_error config "kft_stage [lindex $list 0 0]: no buffer drives $port"
    }
    set previous [dict get $drivers $port]
    set chain {}
    foreach entry $list {
      lassign $entry name after
      if {$after ne $previous} {
        kft::io::input_error config "kft_stage $name: it follows $after, but the stage chain of $port ends at $previous"
      }
      lappend chain $name
      set previous $name
    }
    dict set chains $port $chain
  }
  return $chains
}

proc kft::io::inner_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Adds the change list's ports and cells to the block, keeping whatever is
# already there and matches, and places the stage buffers, fixed. Returns
# {instances {...} nets {...}}.
proc kft::io::apply_netlist {block changes} {
  variable orientations
  set instances {}
  set nets {}
  set inner {}
  set chains [kft::io::stage_chains $changes]
  set die [$block getDieArea]
  foreach command [dict get $changes commands] {
    lassign $command kind name options
    switch -- $kind {
      port {
        set direction [dict get $options -direction]
        set bterm [kft::io::find_bterm $block $name]
        if {$bterm eq "NULL"} {
          if {[$block findNet $name] ne "NULL"} {
            kft::io::input_error port "master [$block getName] already has a net $name"
          }
          set net [odb::dbNet_create $block $name]
          set bterm [odb::dbBTerm_create $net $name]
          $bterm setIoType [string toupper $direction]
          $bterm setSigType SIGNAL
        }
        kft::io::port_net $block $name $direction
        lappend nets $name
      }
      buffer - tap {
        # a tap may also listen to an output of the master's own logic
        set from [kft::io::port_net $block [dict get $options -from] \
          [expr {$kind eq "buffer" ? "input" : ""}]]
        set port [dict get $options -to]
        set to [kft::io::port_net $block $port output]
        if {[dict exists $chains $port]} {
          set to [kft::io::inner_net $block "[lindex [dict get $chains $port] 0]_net"]
        }
        kft::io::connect_cell $block $name [dict get $options -cell] $from $to
        lappend instances $name
      }
      stage {
        # A stage is driven through the net named after it and drives the
        # next stage's net or, last in its chain, the port.
        set port [dict get $options -to]
        set chain [dict get $chains $port]
        set index [lsearch -exact $chain $name]
        set from [kft::io::inner_net $block "${name}_net"]
        if {$index == [llength $chain] - 1} {
          set to [kft::io::port_net $block $port output]
        } else {
          set to [kft::io::inner_net $block "[lindex $chain $index+1]_net"]
        }
        set inst [kft::io::connect_cell $block $name [dict get $options -cell] $from $to]
        lassign [dict get $options -at] x y
        set orient [lindex [dict keys [dict filter $orientations value [dict get $options -orient]]] 0]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
          $inst setPlacementStatus PLACED
        }
        $inst setOrient $orient
        $inst setLocation [expr {[$die xMin] + $x}] [expr {[$die yMin] + $y}]
        $inst setPlacementStatus FIRM
        lappend instances $name
        lappend inner "${name}_net"
      }
      tie {
        set to [kft::io::port_net $block [dict get $options -to] output]
        kft::io::connect_cell $block $name [dict get $options -cell] "" $to
        lappend instances $name
      }
    }
  }

  # dont_touch only once every cell is connected, since odb refuses
  # connections to a dont_touch net
  foreach name $nets {
    [[kft::io::find_bterm $block $name] getNet] setDoNotTouch 1
  }
  foreach name $inner {
    [$block findNet $name] setDoNotTouch 1
  }
  return [dict create instances $instances nets [concat $nets $inner]]
}

# Pin shapes

# Rectangle of a pin in the master frame: the layer's width across the
# track, pin_length deep into the partition from the edge.
proc kft::io::pin_rect {size edge position width depth} {
  lassign $size w h
  set low [expr {$position - $width / 2}]
  set high [expr {$low + $width}]
  switch -- $edge {
    W { return [list 0 $low $depth $high] }
    E { return [list [expr {$w - $depth}] $low $w $high] }
    S { return [list $low 0 $high $depth] }
    N { return [list $low [expr {$h - $depth}] $high $h] }
  }
  error "bad edge $edge"
}

# Places every pin of PINS (port to {edge E layer L pos P}, master frame)
# on the block, fixed, on the die boundary.
proc kft::io::place_pins {block pins pin_length} {
  set tech [[$block getDb] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set size [list [$die dx] [$die dy]]
  set depth [expr {round($pin_length * $dbu)}]

  dict for {port pin} $pins {
    set bterm [kft::io::find_bterm $block $port]
    if {$bterm eq "NULL"} {
      kft::io::input_error port "master [$block getName] has no port $port for its pin"
    }
    set layer [$tech findLayer [dict get $pin layer]]
    if {$layer eq "NULL"} {
      kft::io::input_error config "pin $port: no layer [dict get $pin layer]"
    }
    lassign [kft::io::pin_rect $size [dict get $pin edge] [dict get $pin pos] [$layer getWidth] $depth] \
      left bottom right top
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x0 + $left}] [expr {$y0 + $bottom}] \
      [expr {$x0 + $right}] [expr {$y0 + $top}]
    $bpin setPlacementStatus FIRM
  }
}

# Die area, fixed standard cells (the stage buffers) and pins of a block
# as DEF
proc kft::io::write_pins_def {block file} {
  variable orientations
  set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set components {}
  foreach inst [lsort -command kft::io::compare_names [$block getInsts]] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend components "- [$inst getName] [[$inst getMaster] getName] + FIXED ( $x $y )\
      [dict get $orientations [$inst getOrient]] ;"
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [list [kft::io::port_name [$bterm getName]] $bterm]
  }
  set lines {}
  foreach entry [lsort -index 0 $ports] {
    lassign $entry name bterm
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend lines "- [$bterm getName] + NET [$bterm getName] + DIRECTION [$bterm getIoType] + USE SIGNAL"
    lappend lines "  + PORT"
    lappend lines "    + LAYER [[$box getTechLayer] getName] ( [expr {[$box xMin] - $cx}] [expr {[$box yMin] - $cy}] ) ( [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $cy}] )"
    lappend lines "    + FIXED ( $cx $cy ) N ;"
  }
  set handle [open $file w]
  puts $handle "VERSION 5.8 ;"
  puts $handle "DIVIDERCHAR \"/\" ;"
  puts $handle "BUSBITCHARS \"\[\]\" ;"
  puts $handle "DESIGN [$block getName] ;"
  puts $handle "UNITS DISTANCE MICRONS $dbu ;"
  puts $handle "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
  if {[llength $components]} {
    puts $handle "COMPONENTS [llength $components] ;"
    puts $handle [join $components \n]
    puts $handle "END COMPONENTS"
  }
  puts $handle "PINS [expr {[llength $lines] / 4}] ;"
  puts $handle [join $lines \n]
  puts $handle "END PINS"
  puts $handle "END DESIGN"
  close $handle
}

proc kft::io::compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# write_verilog gives ports made through odb as escaped scalars (\bus[3] )
# while it names their nets as bus bits (bus[3]), which other readers take
# for an undeclared vector. We declare each such group as a vector again.
proc kft::io::fix_verilog {file added} {
  set groups [dict create]
  foreach port $added {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$} $port -> base index]} {
      dict lappend groups $base $index
    }
  }
  set vectors [dict create]
  set sparse {}
  dict for {base indices} $groups {
    set indices [lsort -integer -unique $indices]
    if {[lindex $indices end] - [lindex $indices 0] + 1 == [llength $indices]} {
      dict set vectors $base [list [lindex $indices end] [lindex $indices 0]]
    } else {
      lappend sparse $base
    }
  }

  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -indices {module [^(]*\(([^;]*)\);} $text -> header]} {
    error "$file: no module header"
  }

  # header list
  set entries {}
  foreach entry [split [string range $text {*}$header] ","] {
    set entry [string trim $entry]
    if {[regexp {^\\([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]$} $entry -> base] && [dict exists $vectors $base]} {
      set entry $base
    }
    if {[string index $entry 0] eq "\\" && [string index $entry end] ne " "} {
      append entry " "
    }
    if {$entry ni $entries} {
      lappend entries $entry
    }
  }
  set text [string replace $text {*}$header [join $entries ",\n    "]]

  # declarations, and references to sparse groups
  set lines {}
  set declared {}
  foreach line [split $text \n] {
    if {[regexp {^(\s*)(input|output) \\([A-Za-z_][A-Za-z0-9_$]*)\[\d+\] ;$} $line -> indent direction base]
        && [dict exists $vectors $base]} {
      if {$base ni $declared} {
        lappend declared $base
        lassign [dict get $vectors $base] msb lsb
        lappend lines "$indent$direction \[$msb:$lsb\] $base;"
      }
      continue
    }
    foreach base $sparse {
      regsub -all "(\[(\\s,{\])([kft::io::quote $base]\\\[\\d+\\\])(?=\[\\s,)}\])" $line "\\1\\\\\\2 " line
    }
    lappend lines $line
  }

  set handle [open $file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}
