# Model reader (OpenROAD)

namespace eval kft::io {
  variable orientations {R0 N MY FN MX FS R180 S}
}

proc kft::read_model {config} {
  set config [kft::io::config_dict $config]
  set settings [kft::io::settings $config]

  set masters [dict create]
  set cells [dict create]
  dict for {name files} [dict get $config masters] {
    set floorplan [kft::io::read_floorplan $config $name [dict get $files def] $settings cells]
    set netlist [kft::io::read_master_netlist $name [dict get $files verilog] $cells]
    dict set masters $name [dict merge $floorplan $netlist]
    set dbu [dict get $floorplan dbu]
    dict unset masters $name dbu
  }

  # feedthrough cells, with their sizes for the stage sites
  set buffer_cells [dict create]
  set options [dict create]
  foreach name {buffer clock_buffer} {
    set cell [dict get $settings $name]
    if {$cell eq ""} {
      continue
    }
    if {![dict exists $cells $cell] || [dict get $cells $cell block]} {
      kft::io::input_error config "option $name: $cell is no standard cell of the LEFs"
    }
    if {[dict get $cells $cell inputs] ne "A" || [dict get $cells $cell outputs] ne "Y"} {
      kft::io::input_error config "option $name: $cell must have the signal input A and the output Y alone"
    }
    dict set options $name $cell
    dict set buffer_cells $cell [dict create width [dict get $cells $cell width] \
      height [dict get $cells $cell height]]
  }
  if {[llength [dict get $config liberty]]} {
    kft::io::check_buffer_functions [dict get $config liberty] $options
  }

  set file [dict get $config top def]
  set placement [kft::io::read_top_def $file [dict get $config lef] $masters]
  if {[dict size [dict get $placement cells]]} {
    set name [lindex [dict keys [dict get $placement cells]] 0]
    kft::io::input_error config "top DEF $file: instance $name is of [dict get $placement cells $name], which is not a master"
  }
  set connectivity [kft::io::read_top_netlist $config $masters [dict get $placement instances]]

  set clocks [dict create]
  if {[dict get $config sdc] ne ""} {
    set clocks [kft::io::read_clocks [dict get $config sdc] [dict get $connectivity ports]]
  }

  return [dict create \
    dbu $dbu \
    die [dict get $placement die] \
    masters $masters \
    instances [dict get $placement instances] \
    nets [dict get $connectivity nets] \
    ports [dict get $connectivity ports] \
    clocks $clocks \
    cells $buffer_cells \
    settings $settings \
    config $config]
}

# Buffer functions, each from the first Liberty file that has the cell
#
# An inverter has the same pins as a buffer, so only its function tells it
# apart, and a feedthrough through one would invert the net. Each file is
# read once for all the options. Groups are matched brace by brace, so the
# function of Y counts only where it is an attribute of the pin group itself,
# before or after its timing and power groups.
proc kft::io::check_buffer_functions {files options} {
  foreach file $files {
    if {![dict size $options]} {
      return
    }
    set text [kft::io::read_file $file Liberty 1]
    if {[string match *.gz $file] && [catch {zlib gunzip $text} text]} {
      kft::io::input_error config "Liberty $file cannot be unpacked"
    }
    set stripped 0
    dict for {option cell} $options {
      if {[string first $cell $text] < 0} {
        continue
      }
      if {!$stripped} {
        regsub -all {/\*.*?\*/} $text " " text
        set stripped 1
      }
      set start [regexp -inline -indices -- "\\ycell\\s*\\(\\s*\"?[regsub -all {\W} $cell {\\&}]\"?\\s*\\)\\s*\\\{" $text]
      if {$start eq ""} {
        continue
      }
      set body [kft::io::liberty_attributes [kft::io::liberty_body $text [lindex $start 0 1]] pin]
      set function ""
      foreach {y pin} $body {
        if {$y eq "Y"} {
          set function [kft::io::liberty_function $pin]
        }
      }
      if {$function eq ""} {
        kft::io::input_error config "option $option: Liberty $file gives $cell no function for Y"
      }
      if {[string map {" " "" "(" "" ")" ""} $function] ne "A"} {
        kft::io::input_error config "option $option: $cell is no buffer, its Y is \"$function\" in Liberty $file"
      }
      dict unset options $option
    }
  }
  dict for {option cell} $options {
    kft::io::input_error config "option $option: $cell is in no Liberty file of the configuration"
  }
}

# The text inside the Liberty group whose opening brace is at FROM, up to the
# brace that closes it, with quoted strings passed over; "" if it never closes.
proc kft::io::liberty_body {text from} {
  set depth 0
  set n [string length $text]
  for {set i $from} {$i < $n} {incr i} {
    switch -- [string index $text $i] {
      "\{" {
        incr depth
      }
      "\}" {
        if {[incr depth -1] == 0} {
          return [string range $text [expr {$from + 1}] [expr {$i - 1}]]
        }
      }
      "\"" {
        set i [string first "\"" $text [expr {$i + 1}]]
        if {$i < 0} {
          return ""
        }
      }
    }
  }
  return ""
}

# The groups named KIND directly inside BODY, nested ones left out:
# {NAME TEXT ...}, the name without its quotes.
proc kft::io::liberty_attributes {body kind} {
  set groups {}
  set from 0
  while {[regexp -indices -start $from -- {\{|\}|"} $body at]} {
    set i [lindex $at 0]
    switch -- [string index $body $i] {
      "\"" {
        set end [string first "\"" $body [expr {$i + 1}]]
        set from [expr {$end < 0 ? [string length $body] : $end + 1}]
        continue
      }
      "\}" {
        set from [expr {$i + 1}]
        continue
      }
    }
    set inner [kft::io::liberty_body $body $i]
    set head [string range $body $from [expr {$i - 1}]]
    if {[regexp -- "\\y${kind}\\s*\\(\\s*\"?(\[^\"\\s)\]*)\"?\\s*\\)\\s*\$" $head -> name]} {
      lappend groups $name $inner
    }
    set from [expr {$i + [string length $inner] + 2}]
  }
  return $groups
}

# The function attribute of a pin group, its own, not a nested group's
proc kft::io::liberty_function {pin} {
  set own ""
  set from 0
  while {[regexp -indices -start $from -- {\{|"} $pin at]} {
    set i [lindex $at 0]
    if {[string index $pin $i] eq "\""} {
      set end [string first "\"" $pin [expr {$i + 1}]]
      if {$end < 0} {
        break
      }
      append own [string range $pin $from $end]
      set from [expr {$end + 1}]
      continue
    }
    append own [string range $pin $from [expr {$i - 1}]] " "
    set from [expr {$i + [string length [kft::io::liberty_body $pin $i]] + 2}]
  }
  append own [string range $pin $from end]
  if {[regexp -- {\yfunction\s*:\s*(?:"([^"]*)"|([^;\s]+))} $own -> quoted bare]} {
    return [expr {$quoted ne "" ? $quoted : $bare}]
  }
  return ""
}

# Databases

proc kft::io::create_db {lefs} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    if {[catch {odb::read_lef $db $lef} message]} {
      odb::dbDatabase_destroy $db
      kft::io::input_error config "LEF $lef: $message"
    }
  }
  if {[$db getTech] eq "NULL"} {
    odb::dbDatabase_destroy $db
    kft::io::input_error config "the first LEF must be the technology LEF"
  }
  return $db
}

proc kft::io::read_def_block {db file what} {
  if {[catch {odb::read_def [$db getTech] $file} chip] || $chip eq "NULL"} {
    odb::dbDatabase_destroy $db
    kft::io::input_error config "$what DEF $file cannot be read: $chip"
  }
  return [$chip getBlock]
}

# A new database with the layout of FILE, a DEF read over the LEFs or an
# OpenDB file that brings its own. Returns {DB BLOCK}.
proc kft::io::open_block {lefs file what} {
  if {![string match *.odb $file]} {
    set db [kft::io::create_db $lefs]
    return [list $db [kft::io::read_def_block $db $file $what]]
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
    odb::dbDatabase_destroy $db
    kft::io::input_error config "$what: $file cannot be read: $message"
  }
  return [list $db [[$db getChip] getBlock]]
}

proc kft::io::rect {box {dx 0} {dy 0}} {
  return [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
               [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
}

# Master floorplans

proc kft::io::read_floorplan {config master file settings cells_var} {
  upvar 1 $cells_var cells
  lassign [kft::io::open_block [dict get $config lef] $file "master $master"] db block
  set dbu [[$db getTech] getDbUnitsPerMicron]

  # cell sizes for the area figure, and signal pins for the buffer checks
  if {[dict size $cells] == 0} {
    foreach lib [$db getLibs] {
      foreach cell [$lib getMasters] {
        set inputs {}
        set outputs {}
        foreach mterm [$cell getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          switch -- [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
          }
        }
        dict set cells [$cell getName] [dict create \
          area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}] \
          block [$cell isBlock] width [$cell getWidth] height [$cell getHeight] \
          inputs $inputs outputs $outputs]
      }
    }
  }

  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set size [list [$die dx] [$die dy]]
  if {[$die dx] <= 0 || [$die dy] <= 0} {
    odb::dbDatabase_destroy $db
    kft::io::input_error config "master $master: $file has no die area"
  }

  # tracks
  # Pins are put at start + k step of one pattern per layer, so a pin layer
  # whose preferred direction has patterns of different start or pitch is
  # refused rather than planned on the first of them. Other layers keep their
  # first pattern, since ASAP7's M2 alone has seven.
  set pin_layers [concat {*}[dict values [dict get $settings pin_layers]]]
  set tracks [dict create]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set direction H
      set axis Y
      set offset $y0
    } else {
      set direction V
      set axis X
      set offset $x0
    }
    set patterns {}
    for {set k 0} {$k < [$grid getNumGridPatterns$axis]} {incr k} {
      set pattern [$grid getGridPattern$axis $k]
      if {$pattern ni $patterns} {
        lappend patterns $pattern
      }
    }
    set count [llength $patterns]
    if {$count > 1 && [$layer getName] in $pin_layers} {
      set name [$layer getName]
      odb::dbDatabase_destroy $db
      kft::io::input_error config "master $master: layer $name of $file has $count different TRACKS $axis patterns, and the planner places pins on one"
    }
    if {$count > 0} {
      lassign [lindex $patterns 0] start lines step
      set start [expr {$start - $offset}]
      dict set tracks [$layer getName] [dict create direction $direction start $start step $step count $lines]
    }
  }

  # placement rows
  variable orientations
  set rows {}
  foreach row [$block getRows] {
    if {[$row getDirection] ne "HORIZONTAL" || ![dict exists $orientations [$row getOrient]]} {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] x y
    lappend rows [dict create origin [list [expr {$x - $x0}] [expr {$y - $y0}]] \
      orient [dict get $orientations [$row getOrient]] site [list [$site getWidth] [$site getHeight]] \
      step [$row getSpacing] count [$row getSiteCount]]
  }

  # macros with halos
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      set name [$inst getName]
      odb::dbDatabase_destroy $db
      kft::io::input_error config "master $master: macro $name is not placed in $file"
    }
    set halo {0 0 0 0}
    set box [$inst getHalo]
    if {$box ne "NULL"} {
      set halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend obstacles [dict create name [$inst getName] kind macro \
      rect [kft::io::rect [$inst getBBox] $x0 $y0] halo $halo]
  }

  # placement and routing blockages
  set index 0
  foreach blockage [$block getBlockages] {
    lappend obstacles [dict create name placement_blockage_$index kind blockage \
      rect [kft::io::rect [$blockage getBBox] $x0 $y0] halo {0 0 0 0}]
    incr index
  }
  set index 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $pin_layers} {
      lappend obstacles [dict create name routing_blockage_$index kind blockage \
        rect [kft::io::rect $box $x0 $y0] halo {0 0 0 0} layer [[$box getTechLayer] getName]]
    }
    incr index
  }

  odb::dbDatabase_destroy $db
  return [dict create dbu $dbu size $size origin [list $x0 $y0] tracks $tracks rows $rows \
    obstacles $obstacles]
}

# Master netlists

proc kft::io::read_master_netlist {master file cells} {
  set modules [kft::io::read_netlist $file 0]
  set ports [kft::io::declared_ports $modules $master $file 1]
  set area [kft::io::module_area $modules $master $cells {}]
  return [dict create ports $ports area [expr {round($area * 1000) / 1000.0}]]
}

# Port bits of a master as its own netlist declares them: PORT to
# {direction D port P}, with P the declared port that holds the bit. An
# escaped scalar (\x[0] ) is its own port P, never bit 0 of a vector x. The
# planner passes strict to refuse any port that is not an input or an output,
# while the audit takes every direction as written.
proc kft::io::declared_ports {modules master file strict} {
  if {![dict exists $modules $master]} {
    kft::io::input_error config "master $master: $file has no module $master"
  }
  set module [dict get $modules $master]

  set ports [dict create]
  foreach port [dict get $module ports] {
    if {![dict exists $module decls $port]} {
      kft::io::input_error port "master $master: port $port has no direction in $file"
    }
    set direction [dict get $module decls $port dir]
    if {$strict && $direction ni {input output}} {
      kft::io::input_error port "master $master: port $port is $direction, only input and output are supported"
    }
    set range [dict get $module decls $port range]
    if {$range ne "" && [lindex $range 0] < [lindex $range 1]} {
      kft::io::input_error port "master $master: port $port is declared \[[join $range :]\] in $file, and only descending ranges are supported"
    }
    foreach bit [kft::io::declared_bits [dict get $module decls] $port] {
      if {[dict exists $ports $bit]} {
        kft::io::input_error port "master $master: ports $port and [dict get $ports $bit port] both have a bit named $bit in $file"
      }
      dict set ports $bit [dict create direction $direction port $port]
    }
  }

  # The top netlist's writer takes a base name as one vector or as escaped
  # scalars throughout, so it cannot be both.
  dict for {bit info} $ports {
    lassign [kft::planner::split_bit $bit] base index
    if {[dict get $info port] eq $bit && $index ne ""
        && [dict exists $module decls $base] && [dict get $module decls $base range] ne ""} {
      kft::io::input_error port "master $master: escaped port $bit and vector port $base share a name in $file, which is not supported"
    }
  }
  return $ports
}

proc kft::io::module_area {modules module cells stack} {
  if {$module in $stack} {
    kft::io::input_error config "module $module instantiates itself"
  }
  set area 0.0
  foreach inst [dict get $modules $module insts] {
    set type [lindex $inst 0]
    if {[dict exists $modules $type]} {
      set area [expr {$area + [kft::io::module_area $modules $type $cells [linsert $stack 0 $module]]}]
    } elseif {[dict exists $cells $type]} {
      if {![dict get $cells $type block]} {
        set area [expr {$area + [dict get $cells $type area]}]
      }
    } else {
      kft::io::input_error config "module $module: cell $type of [lindex $inst 1] is in no LEF"
    }
  }
  return $area
}

# Top DEF

proc kft::io::read_top_def {file lefs masters} {
  variable orientations
  set db [kft::io::create_db $lefs]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]

  # partitions as abstract blocks of their floorplan size
  set lib [odb::dbLib_create $db kft_partitions $tech]
  dict for {name master} $masters {
    if {[$db findMaster $name] ne "NULL"} {
      odb::dbDatabase_destroy $db
      kft::io::input_error config "master $name is also a LEF macro"
    }
    set cell [odb::dbMaster_create $lib $name]
    $cell setWidth [lindex [dict get $master size] 0]
    $cell setHeight [lindex [dict get $master size] 1]
    $cell setType BLOCK
    $cell setFrozen
  }
  set block [kft::io::read_def_block $db $file top]

  set die [kft::io::rect [$block getDieArea]]
  set instances [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} {
      dict set cells $name $master
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      odb::dbDatabase_destroy $db
      kft::io::input_error config "instance $name is not placed in $file"
    }
    set orient [$inst getOrient]
    if {![dict exists $orientations $orient]} {
      odb::dbDatabase_destroy $db
      set orient [dict get {R90 W R270 E MXR90 FW MYR90 FE} $orient]
      kft::io::input_error orientation "instance $name is turned ($orient) in $file, only N, FN, FS and S are supported"
    }

    # DEF places the lower-left corner of the placed box
    set box [$inst getBBox]
    dict set instances $name [dict create master $master \
      origin [list [$box xMin] [$box yMin]] orient [dict get $orientations $orient]]
  }
  odb::dbDatabase_destroy $db
  return [dict create dbu $dbu die $die instances $instances cells $cells]
}

# Top netlist

# Ports and net terminals of the top netlist. Every net bit maps to a list
# of {ROLE INSTANCE PORT}, where ROLE is input (drives the net), output or
# cell (an instance that is not a partition, allowed only with top_cells).
proc kft::io::top_connections {file name hosts masters instances top_cells} {
  set modules [kft::io::read_netlist $file 1]
  if {![dict exists $modules $name]} {
    kft::io::input_error config "top netlist $file has no module $name"
  }
  set module [dict get $modules $name]
  set decls [dict get $module decls]

  # chip ports
  set ports [dict create]
  foreach port [dict get $module ports] {
    set direction [dict get $decls $port dir]
    if {$direction ni {input output}} {
      kft::io::input_error port "chip port $port is $direction, only input and output are supported"
    }
    foreach bit [kft::io::declared_bits $decls $port] {
      dict set ports $bit [dict create direction $direction host {}]
    }
  }
  dict for {port instance} $hosts {
    if {![dict exists $instances $instance]} {
      kft::io::input_error config "host of $port: no instance $instance"
    }
    set bits [lsearch -all -inline -exact [dict keys $ports] $port]
    lappend bits {*}[lsearch -all -inline -glob [dict keys $ports] "$port\\\[*\\\]"]
    if {[llength $bits] == 0} {
      kft::io::input_error config "host: no chip port $port"
    }
    foreach bit $bits {
      dict set ports $bit host $instance
    }
  }

  # aliases from assign statements
  set alias [dict create]
  foreach assignment [dict get $module assigns] {
    lassign $assignment lhs rhs
    if {[catch {
      set left [kft::io::expression_bits $lhs $decls]
      set right [kft::io::expression_bits $rhs $decls]
    } message]} {
      kft::io::input_error config "top netlist: assign $lhs: $message"
    }
    if {[llength $left] != [llength $right]} {
      kft::io::input_error port "top netlist: assign $lhs has [llength $left] bits but $rhs has [llength $right]"
    }
    foreach a $left b $right {
      if {[lindex $b 0] eq "const" || [lindex $a 0] eq "const"} {
        kft::io::input_error port "top netlist: $a is assigned a constant, which the top cannot carry"
      }
      set a [kft::io::alias_root $alias $a]
      set b [kft::io::alias_root $alias $b]
      if {$a eq $b} {
        continue
      }
      if {[dict exists $ports $a]} {
        dict set alias $b $a
      } else {
        dict set alias $a $b
      }
    }
  }

  # terminals of every net bit
  set terminals [dict create]
  dict for {port info} $ports {
    set net [kft::io::alias_root $alias $port]
    dict lappend terminals $net [list [dict get $info direction] {} $port]
  }
  set seen [dict create]
  set bits_of [dict create]
  foreach inst [dict get $module insts] {
    lassign $inst type instance connections
    if {![dict exists $masters $type]} {
      if {!$top_cells} {
        kft::io::input_error config "top netlist: instance $instance is of $type, which is not a master"
      }
      foreach {port expression} [lindex $connections 1] {
        if {[catch {kft::io::expression_bits $expression $decls} bits] == 0} {
          foreach bit $bits {
            if {[lindex $bit 0] ne "const"} {
              dict lappend terminals [kft::io::alias_root $alias $bit] [list cell $instance $port]
            }
          }
        }
      }
      continue
    }
    if {![dict exists $instances $instance]} {
      kft::io::input_error config "instance $instance is not placed in the top DEF"
    }
    if {[dict get $instances $instance master] ne $type} {
      kft::io::input_error config "instance $instance is $type in the top netlist but [dict get $instances $instance master] in the top DEF"
    }
    dict set seen $instance 1

    set master_ports [dict get $masters $type ports]
    if {![dict exists $bits_of $type]} {
      dict set bits_of $type [kft::io::port_index $master_ports]
    }
    set pairs [kft::io::named_connections $modules $type $master_ports $instance $connections]
    set connected [dict create]
    foreach {port expression} $pairs {
      if {![dict exists $bits_of $type $port]} {
        kft::io::input_error port "instance $instance: master $type has no port $port[kft::io::port_hint $master_ports $port]"
      }
      set port_bits [dict get $bits_of $type $port]
      if {[string trim $expression] eq ""} {
        continue
      }
      if {[catch {kft::io::expression_bits $expression $decls} bits]} {
        kft::io::input_error config "instance $instance port $port: $bits"
      }
      set port_bits [kft::io::order_bits $port_bits]
      if {[llength $bits] != [llength $port_bits]} {
        kft::io::input_error port "instance $instance: port $port of master $type has [llength $port_bits] bits but is connected to [llength $bits]"
      }
      foreach port_bit $port_bits bit $bits {
        if {[lindex $bit 0] eq "const"} {
          kft::io::input_error port "instance $instance: port $port_bit is tied to a constant in the top netlist"
        }
        set direction [dict get $master_ports $port_bit direction]
        dict lappend terminals [kft::io::alias_root $alias $bit] [list \
          [expr {$direction eq "input" ? "output" : "input"}] $instance $port_bit]
        dict set connected $port_bit 1
      }
    }
    foreach port_bit [dict keys $master_ports] {
      if {![dict exists $connected $port_bit]} {
        kft::io::input_error port "instance $instance: port $port_bit of master $type has no net"
      }
    }
  }
  foreach instance [dict keys $instances] {
    if {![dict exists $seen $instance]} {
      kft::io::input_error config "instance $instance of the top DEF is not in the top netlist"
    }
  }
  return [dict create ports $ports terminals $terminals]
}

proc kft::io::read_top_netlist {config masters instances} {
  set file [dict get $config top verilog]
  set connections [kft::io::top_connections $file [dict get $config top module] \
    [dict get $config hosts] $masters $instances 0]
  set ports [dict get $connections ports]
  set terminals [dict get $connections terminals]

  # drivers and sinks
  set nets [dict create]
  foreach net [lsort -dictionary [dict keys $terminals]] {
    set driver {}
    set sinks {}
    foreach terminal [dict get $terminals $net] {
      lassign $terminal role instance port
      # a chip input and a partition output both drive the net
      if {$role eq "input"} {
        if {$driver ne ""} {
          kft::io::input_error port "net $net has two drivers ([join $driver .] and [join [list $instance $port] .])"
        }
        set driver [list $instance $port]
      } else {
        lappend sinks [list $instance $port]
      }
    }
    if {$driver eq ""} {
      kft::io::input_error port "net $net has no driver"
    }
    if {[regexp {^(.*)\[(-?\d+)\]$} $net -> bus bit] == 0} {
      set bus $net
      set bit {}
    }
    dict set nets $net [dict create bus $bus bit $bit driver $driver sinks $sinks]
  }
  return [dict create nets $nets ports $ports]
}

proc kft::io::alias_root {alias name} {
  while {[dict exists $alias $name]} {
    set name [dict get $alias $name]
  }
  return $name
}

proc kft::io::quote {text} {
  return [regsub -all {[][\\.*+?^$(){}|]} $text {\\&}]
}

# Port bits most significant first, as Verilog connects them
proc kft::io::order_bits {bits} {
  if {[llength $bits] < 2} {
    return $bits
  }
  return [lsort -command kft::io::compare_bits $bits]
}

proc kft::io::compare_bits {a b} {
  regexp {\[(-?\d+)\]$} $a -> i
  regexp {\[(-?\d+)\]$} $b -> j
  return [expr {$j - $i}]
}

# Bits of every port that a named connection can give, port to bits. A bit
# read from a master netlist belongs to its declared port alone. A bit known
# only by name, from a layout or a change list, is taken both as a scalar and
# as a bit of its vector, because nothing says which it is.
proc kft::io::port_index {master_ports} {
  set index [dict create]
  dict for {bit info} $master_ports {
    if {[dict exists $info port]} {
      dict lappend index [dict get $info port] $bit
      continue
    }
    dict lappend index $bit $bit
    lassign [kft::planner::split_bit $bit] base index_of_bit
    if {$index_of_bit ne ""} {
      dict lappend index $base $bit
    }
  }
  return $index
}

# What a master declares under names like PORT, for the error on a port it
# lacks
proc kft::io::port_hint {master_ports port} {
  if {[dict exists $master_ports $port port]} {
    return ", only bit $port of its port [dict get $master_ports $port port]"
  }
  set scalars {}
  dict for {bit info} $master_ports {
    if {[dict exists $info port] && [dict get $info port] eq $bit
        && [regexp "^[kft::io::quote $port]\\\[-?\\d+\\\]\$" $bit]} {
      lappend scalars $bit
    }
  }
  if {[llength $scalars]} {
    return ", only the escaped scalar ports [join $scalars {, }]"
  }
  return ""
}

proc kft::io::named_connections {modules type master_ports instance connections} {
  lassign $connections style list
  if {$style ne "positional"} {
    return $list
  }

  # positional connections follow the order of the master's header
  set names {}
  dict for {bit info} $master_ports {
    if {[dict exists $info port]} {
      set base [dict get $info port]
    } else {
      regsub {\[-?\d+\]$} $bit "" base
    }
    if {$base ni $names} {
      lappend names $base
    }
  }
  if {[llength $list] > [llength $names]} {
    kft::io::input_error port "instance $instance: [llength $list] connections for [llength $names] ports of $type"
  }
  set pairs {}
  foreach expression $list name [lrange $names 0 [llength $list]-1] {
    lappend pairs $name $expression
  }
  return $pairs
}

# Clocks from the chip SDC

proc kft::io::read_clocks {file ports} {
  variable sdc_clocks [dict create]
  variable sdc_scale 1.0
  kft::io::run_script $file SDC \
    {create_clock kft::io::sdc_create_clock set_units kft::io::sdc_set_units} {
      proc unknown {args} {return ""}
      proc get_ports {args} {return [lindex $args end]}
    }

  dict for {name clock} $sdc_clocks {
    set port [dict get $clock port]
    if {$port ne "" && ![dict exists $ports $port]} {
      kft::io::input_error config "$file: clock $name is on $port, which is no chip port"
    }
  }
  return $sdc_clocks
}

proc kft::io::sdc_set_units {args} {
  variable sdc_scale
  if {[dict exists $args -time]} {
    set unit [string tolower [dict get $args -time]]
    set scale [dict get {ps 1.0 1ps 1.0 ns 1000.0 1ns 1000.0 us 1e6 1us 1e6} $unit]
    set sdc_scale $scale
  }
}

proc kft::io::sdc_create_clock {args} {
  variable sdc_clocks
  variable sdc_scale
  set name ""
  set period ""
  set sources {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name { set name [lindex $args [incr i]] }
      -period { set period [lindex $args [incr i]] }
      -waveform - -comment { incr i }
      -add {}
      default { lappend sources {*}$word }
    }
  }
  if {![string is double -strict $period] || $period <= 0} {
    error "create_clock needs a positive -period"
  }
  if {[llength $sources] > 1} {
    error "create_clock on more than one port ($sources) is not supported"
  }
  set port [lindex $sources 0]
  if {$name eq ""} {
    set name $port
  }
  dict set sdc_clocks $name [dict create period [expr {$period * $sdc_scale}] port $port]
  return $name
}
