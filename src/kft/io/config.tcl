# Configuration reader

namespace eval kft::io {}

proc kft::io::input_error {kind message} {
  return -code error -errorcode [list KFT INPUT $kind] $message
}

# Runs the Tcl script FILE in a safe interpreter, after PRELUDE, with
# ALIASES (command to handler prefix) as its only commands beyond the safe
# core. An error names the file and line.
proc kft::io::run_script {file what aliases {prelude ""}} {
  if {[catch {open $file} handle]} {
    kft::io::input_error config "$what $file cannot be read"
  }
  set text [read $handle]
  close $handle

  set safe [interp create -safe]
  $safe eval $prelude
  dict for {command target} $aliases {
    $safe alias $command {*}$target
  }
  set failed [$safe eval [list catch $text ::message ::options]]
  if {$failed} {
    set message [$safe eval {set ::message}]
    set line [$safe eval {dict get $::options -errorline}]
  }
  interp delete $safe
  if {$failed} {
    kft::io::input_error config "$file:$line: $message"
  }
}

proc kft::read_config {file} {
  set file [file normalize $file]
  variable ::kft::io::config_state [dict create file $file dir [file dirname $file] \
    lef {} liberty {} top {} sdc {} masters {} hosts {} options {}]
  set aliases [dict create]
  foreach command {lef liberty top sdc master host option} {
    dict set aliases $command [list kft::io::config_command $command]
  }
  kft::io::run_script $file configuration $aliases [list array set env [array get ::env]]

  set config $config_state
  unset config_state
  if {[llength [dict get $config lef]] == 0} {
    kft::io::input_error config "$file: no lef given"
  }
  if {[dict get $config top] eq ""} {
    kft::io::input_error config "$file: no top given"
  }
  if {[dict size [dict get $config masters]] == 0} {
    kft::io::input_error config "$file: no master given"
  }
  return $config
}

proc kft::io::config_path {path} {
  variable config_state
  set full [file normalize [file join [dict get $config_state dir] $path]]
  if {![file readable $full]} {
    error "file $path cannot be read"
  }
  return $full
}

proc kft::io::config_command {command args} {
  variable config_state
  switch -- $command {
    lef - liberty {
      if {[llength $args] == 0} {
        error "$command needs at least one file"
      }
      foreach path $args {
        dict lappend config_state $command [kft::io::config_path $path]
      }
    }
    top {
      set options [kft::io::options top $args {-verilog -def -module} {-verilog -def -module}]
      dict set config_state top [dict create \
        verilog [kft::io::config_path [dict get $options -verilog]] \
        def [kft::io::config_path [dict get $options -def]] \
        module [dict get $options -module]]
    }
    sdc {
      if {[llength $args] != 1} {
        error "sdc needs one file"
      }
      dict set config_state sdc [kft::io::config_path [lindex $args 0]]
    }
    master {
      set name [lindex $args 0]
      if {$name eq "" || [string match -* $name]} {
        error "master needs a name"
      }
      if {[dict exists $config_state masters $name]} {
        error "master $name given twice"
      }
      set options [kft::io::options "master $name" [lrange $args 1 end] {-verilog -def} {-verilog -def}]
      dict set config_state masters $name [dict create \
        verilog [kft::io::config_path [dict get $options -verilog]] \
        def [kft::io::config_path [dict get $options -def]]]
    }
    host {
      if {[llength $args] != 2} {
        error "host needs a port and an instance"
      }
      dict set config_state hosts [lindex $args 0] [lindex $args 1]
    }
    option {
      if {[llength $args] != 2} {
        error "option needs a name and a value"
      }
      lassign $args name value
      if {![dict exists $::kft::planner::defaults $name]} {
        error "unknown option $name"
      }
      if {$name in {clock_reference block_environment} && $value ne ""} {
        set value [file normalize [file join [dict get $config_state dir] $value]]
      }
      kft::io::check_setting $name $value
      dict set config_state options $name $value
    }
  }
  return
}

# Option pairs of a command, checked against the allowed and required keys
proc kft::io::options {what arguments allowed required} {
  if {[llength $arguments] % 2} {
    kft::io::input_error config "$what: options come in pairs"
  }
  foreach {key value} $arguments {
    if {$key ni $allowed} {
      kft::io::input_error config "$what: unknown option $key"
    }
  }
  foreach key $required {
    if {![dict exists $arguments $key]} {
      kft::io::input_error config "$what: $key is missing"
    }
  }
  return $arguments
}

proc kft::io::check_setting {name value} {
  switch -- $name {
    pin_pitch {
      if {![string is integer -strict $value] || $value < 1} {
        error "option pin_pitch must be a positive number of tracks"
      }
    }
    pin_spread {
      if {![string is integer -strict $value] || $value < 1} {
        error "option pin_spread must be a whole number of pitches, at least 1"
      }
    }
    pin_length - shadow_depth - edge_margin - clock_margin - output_reserve {
      if {![string is double -strict $value] || $value < 0} {
        error "option $name must be a number not below zero"
      }
    }
    corner_ratio - stage_length {
      if {![string is double -strict $value] || $value <= 0} {
        error "option $name must be a positive number"
      }
    }
    pin_layers {
      if {[catch {dict size $value}] || [dict size $value] == 0} {
        error "option pin_layers must map edges to layers"
      }
      dict for {edge layers} $value {
        if {$edge ni {W E S N} || [llength $layers] == 0} {
          error "option pin_layers: bad entry $edge"
        }
      }
    }
    buffer - clock_buffer {
      if {[catch {llength $value} count] || $count > 1 || ($name eq "buffer" && $count == 0)} {
        error "option $name must name one cell"
      }
    }
    tie_high - tie_low {
      if {[llength $value] != 2} {
        error "option $name needs a cell and its output pin"
      }
    }
    hop_delay - hop_wire - tap_delay - clock_hop_delay - clock_hop_wire - clock_stage_delay {
      set optional [expr {$name eq "clock_stage_delay"}]
      if {$optional && $value eq ""} {
        return
      }
      if {[catch {dict get $value max} max] || [catch {dict get $value min} min]
          || ![string is double -strict $max] || ![string is double -strict $min]} {
        error "option $name needs max and min[expr {$optional ? ", or nothing" : ""}]"
      }
    }
    hold_reserve {
      if {$value ne "" && (![string is double -strict $value] || $value < 0)} {
        error "option hold_reserve must be a number not below zero, or nothing"
      }
    }
    clock_reference - block_environment {
      if {$value ne "" && ![file readable $value]} {
        error "option $name: cannot read $value"
      }
    }
  }
}

# Settings of the configuration over the planner's defaults
proc kft::io::settings {config} {
  return [dict merge [dict create {*}$::kft::planner::defaults] [dict get $config options]]
}

# A configuration given as a dictionary or as its file
proc kft::io::config_dict {config} {
  if {[catch {dict exists $config masters} found] == 0 && $found} {
    return $config
  }
  return [kft::read_config $config]
}
