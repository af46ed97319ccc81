# Structural Verilog reader

namespace eval kft::io {
  variable identifier {\\\S+|[A-Za-z_][A-Za-z0-9_$]*}
}

# Modules of a structural netlist as a dictionary of module name to
# {ports {NAME...} decls {NAME {dir D range {MSB LSB}}} insts {{TYPE NAME CONNS}...}
#  assigns {{LHS RHS}...}}. CONNS is {named {PORT EXPR...}} or {positional {EXPR...}}
# and is left empty when detail is 0.
proc kft::io::read_netlist {file {detail 1}} {
  if {[catch {open $file} handle]} {
    kft::io::input_error config "netlist $file cannot be read"
  }
  set text [read $handle]
  close $handle
  if {[catch {kft::io::parse_verilog $text $detail} modules options]} {
    if {[lindex [dict get $options -errorcode] 0] eq "KFT"} {
      kft::io::input_error [lindex [dict get $options -errorcode] 2] "$file: $modules"
    }
    return -options $options $modules
  }
  return $modules
}

proc kft::io::parse_verilog {text detail} {
  variable identifier

  # comments, attributes and directives
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text "" text
  regsub -all {\(\*.*?\*\)} $text " " text
  regsub -all -line {^\s*`.*$} $text "" text
  regsub -all {\mendmodule\M} $text "endmodule;" text
  regsub -all {\s+} $text " " text

  set modules [dict create]
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    set word [lindex [split $statement " ("] 0]

    if {$word eq "module"} {
      if {![regexp "^module ($identifier) ?(#\\(.*\\))? ?(\\((.*)\\))?\$" $statement \
              -> name - - ports]} {
        kft::io::input_error config "cannot parse module header \"$statement\""
      }
      set module [kft::io::unescape $name]
      dict set modules $module [dict create ports {} decls {} insts {} assigns {}]
      set instances {}
      kft::io::parse_header modules $module $ports
      continue
    }
    if {$module eq ""} {
      kft::io::input_error config "statement outside a module \"$statement\""
    }

    switch -- $word {
      endmodule {
        dict set modules $module insts $instances
        set module ""
      }
      input - output - inout {
        kft::io::parse_declaration modules $module $statement
      }
      wire - reg - logic - tri - wand - wor - supply0 - supply1 {
        if {!$detail} {
          continue
        }
        if {[string first "=" $statement] >= 0} {
          kft::io::input_error config "module $module: net declaration with an assignment \"$statement\""
        }
        kft::io::parse_declaration modules $module $statement
      }
      assign {
        if {![regexp {^assign (.*?) ?= ?(.*)$} $statement -> lhs rhs]} {
          kft::io::input_error config "module $module: cannot parse \"$statement\""
        }
        dict with modules $module {
          lappend assigns [list $lhs $rhs]
        }
      }
      parameter - localparam - genvar - timeunit - timeprecision - specify - endspecify {
      }
      default {
        lappend instances [kft::io::parse_instance $module $statement $detail]
      }
    }
  }
  if {$module ne ""} {
    kft::io::input_error config "module $module has no endmodule"
  }
  return $modules
}

proc kft::io::unescape {name} {
  if {[string index $name 0] eq "\\"} {
    return [string range $name 1 end]
  }
  return $name
}

# OpenROAD escapes the brackets, slashes and backslashes of an escaped
# Verilog name (\done_i[0]  becomes done_i\[0\]), which the reader names
# done_i[0]. A bit of a vector port keeps plain brackets in a database.
proc kft::io::database_name {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] / \\/} $name]
}

proc kft::io::port_name {name} {
  return [string map {\\\\ \\ \\[ [ \\] ] \\/ /} $name]
}

proc kft::io::parse_header {modules_var module text} {
  upvar 1 $modules_var modules
  set text [string trim $text]
  if {$text eq ""} {
    return
  }

  # ANSI headers carry their own declarations
  if {[regexp {^(input|output|inout)\M} $text]} {
    set direction ""
    set range {}
    foreach item [split $text ","] {
      set item [string trim $item]
      if {[regexp {^(input|output|inout)\M} $item]} {
        kft::io::parse_declaration modules $module $item
        set declared [dict get $modules $module decls]
        set last [lindex [dict keys $declared] end]
        set direction [dict get $declared $last dir]
        set range [dict get $declared $last range]
        dict with modules $module {
          lappend ports $last
        }
      } else {
        set name [kft::io::unescape $item]
        dict set modules $module decls $name [dict create dir $direction range $range]
        dict with modules $module {
          lappend ports $name
        }
      }
    }
    return
  }

  foreach item [split $text ","] {
    dict with modules $module {
      lappend ports [kft::io::unescape [string trim $item]]
    }
  }
}

proc kft::io::parse_declaration {modules_var module statement} {
  upvar 1 $modules_var modules
  variable identifier
  if {![regexp {^(\w+) ?((?:(?:wire|reg|logic|signed|unsigned) ?)*)(\[ ?(-?\d+) ?: ?(-?\d+) ?\])? ?(.*)$} \
          $statement -> kind - - msb lsb names]} {
    kft::io::input_error config "module $module: cannot parse \"$statement\""
  }
  set range [expr {$msb eq "" ? {} : [list $msb $lsb]}]
  set direction [expr {$kind in {input output inout} ? $kind : "wire"}]
  foreach name [split $names ","] {
    set name [string trim $name]
    if {![regexp "^($identifier)\$" $name]} {
      kft::io::input_error config "module $module: cannot parse \"$statement\""
    }
    set name [kft::io::unescape $name]
    if {$direction eq "wire" && [dict exists $modules $module decls $name]} {
      continue
    }
    dict set modules $module decls $name [dict create dir $direction range $range]
  }
}

proc kft::io::parse_instance {module statement detail} {
  variable identifier
  if {!$detail && [regexp "^($identifier) ($identifier) ?\\(" $statement -> type name]} {
    return [list [kft::io::unescape $type] [kft::io::unescape $name] {}]
  }
  if {![regexp "^($identifier) ?(#\\(\[^()\]*(?:\\(\[^()\]*\\)\[^()\]*)*\\) ?)?($identifier) ?\\((.*)\\)\$" \
          $statement -> type - name body]} {
    kft::io::input_error config "module $module: cannot parse \"$statement\""
  }
  set connections {}
  if {$detail} {
    set body [string trim $body]
    if {[string index $body 0] eq "."} {
      set pairs {}
      foreach {- port expr} [regexp -all -inline "\\. ?($identifier) ?\\( ?(\[^()\]*?) ?\\)" $body] {
        lappend pairs [kft::io::unescape [string trim $port]] $expr
      }
      set connections [list named $pairs]
    } elseif {$body ne ""} {
      set connections [list positional [kft::io::split_top $body]]
    }
  }
  return [list [kft::io::unescape $type] [kft::io::unescape $name] $connections]
}

# Split on commas outside braces
proc kft::io::split_top {text} {
  set items {}
  set depth 0
  set start 0
  set length [string length $text]
  for {set i 0} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
      "," {
        if {$depth == 0} {
          lappend items [string trim [string range $text $start [expr {$i - 1}]]]
          set start [expr {$i + 1}]
        }
      }
    }
  }
  lappend items [string trim [string range $text $start end]]
  return $items
}

# Bits of a declared name, most significant first
proc kft::io::declared_bits {decls name} {
  if {![dict exists $decls $name] || [dict get $decls $name range] eq ""} {
    return [list $name]
  }
  lassign [dict get $decls $name range] msb lsb
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set i $msb} {1} {incr i $step} {
    lappend bits "$name\[$i\]"
    if {$i == $lsb} {
      break
    }
  }
  return $bits
}

# Bits of an expression, most significant first. A net bit is its name
# (bus[3] or scalar), a constant bit is {const 0|1|x|z}.
proc kft::io::expression_bits {expression decls} {
  variable identifier
  set tokens [regexp -all -inline \
    "$identifier|\\d*'\[sS\]?\[bBoOdDhH\] ?\[0-9a-fA-FxXzZ_?\]+|\\d+|\[\\\[\\\]\{\}:,\]|\\S" $expression]
  set index 0
  set bits [kft::io::parse_expression $tokens index $decls]
  if {$index != [llength $tokens]} {
    error "cannot parse expression \"$expression\""
  }
  return $bits
}

proc kft::io::parse_expression {tokens index_var decls} {
  upvar 1 $index_var index
  variable identifier
  set token [lindex $tokens $index]
  incr index

  # concatenation and replication
  if {$token eq "\{"} {
    if {[string is digit -strict [lindex $tokens $index]] && [lindex $tokens $index+1] eq "\{"} {
      set count [lindex $tokens $index]
      incr index
      set inner [kft::io::parse_expression $tokens index $decls]
      if {[lindex $tokens $index] ne "\}"} {
        error "unbalanced replication"
      }
      incr index
      set bits {}
      for {set i 0} {$i < $count} {incr i} {
        lappend bits {*}$inner
      }
      return $bits
    }
    set bits {}
    while 1 {
      lappend bits {*}[kft::io::parse_expression $tokens index $decls]
      set token [lindex $tokens $index]
      incr index
      if {$token eq "\}"} {
        return $bits
      }
      if {$token ne ","} {
        error "unbalanced concatenation"
      }
    }
  }

  # constants
  if {[regexp {^(\d*)'[sS]?([bBoOdDhH]) ?(.*)$} $token -> size base digits]} {
    return [kft::io::constant_bits $size $base [string map {_ ""} $digits]]
  }
  if {[string is digit -strict $token]} {
    return [kft::io::constant_bits 32 d $token]
  }

  if {![regexp "^($identifier)\$" $token]} {
    error "unexpected \"$token\""
  }
  set name [kft::io::unescape $token]
  if {[lindex $tokens $index] ne "\["} {
    return [kft::io::declared_bits $decls $name]
  }

  # bit and part selects
  set msb [lindex $tokens $index+1]
  if {[lindex $tokens $index+2] eq "\]"} {
    incr index 3
    return [list "$name\[$msb\]"]
  }
  set lsb [lindex $tokens $index+3]
  if {[lindex $tokens $index+2] ne ":" || [lindex $tokens $index+4] ne "\]"
      || ![string is integer -strict $msb] || ![string is integer -strict $lsb]} {
    error "unsupported select of $name"
  }
  incr index 5
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set i $msb} {1} {incr i $step} {
    lappend bits "$name\[$i\]"
    if {$i == $lsb} {
      break
    }
  }
  return $bits
}

proc kft::io::constant_bits {size base digits} {
  set width [dict get {b 1 o 3 h 4 d 0} [string tolower $base]]
  set bits {}
  if {$width == 0} {
    if {![string is digit -strict $digits]} {
      error "unsupported constant $digits"
    }
    foreach bit [split [kft::io::binary $digits] ""] {
      lappend bits [list const $bit]
    }
  } else {
    foreach digit [split [string tolower $digits] ""] {
      if {$digit in {x z ?}} {
        set value [string repeat [string map {? z} $digit] $width]
      } else {
        set value [format %0${width}b [scan $digit %x]]
        set value [string range $value end-[expr {$width - 1}] end]
      }
      foreach bit [split $value ""] {
        lappend bits [list const $bit]
      }
    }
  }
  if {$size eq ""} {
    set size 32
  }
  set padding [lindex $bits 0 1]
  if {$padding ni {x z}} {
    set padding 0
  }
  while {[llength $bits] < $size} {
    set bits [linsert $bits 0 [list const $padding]]
  }
  return [lrange $bits end-[expr {$size - 1}] end]
}

proc kft::io::binary {value} {
  set bits ""
  while {$value > 0} {
    set bits "[expr {$value % 2}]$bits"
    set value [expr {$value / 2}]
  }
  return [expr {$bits eq "" ? "0" : $bits}]
}
