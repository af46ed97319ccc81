# Replay of change lists on the current floorplans (OpenROAD)

namespace eval kft::io {}

proc kft::io::read_file {file what {binary 0}} {
  if {[catch {open $file [expr {$binary ? "rb" : "r"}]} handle]} {
    kft::io::input_error config "$what $file cannot be read"
  }
  set text [read $handle]
  close $handle
  return $text
}

# Everything a replay needs from a plan's output folder and the current
# floorplans: {model M plan RESOLVED changes {MASTER CHANGES}
# pins {MASTER {PORT {edge E layer L pos P}}} stages {MASTER {{NAME AFTER
# TO X Y ORIENT CELL}...}} restaged {{master M buffer B}...} top FILE}
proc kft::io::replay_setup {config dir} {
  if {![file isdirectory $dir]} {
    kft::io::input_error config "no folder $dir"
  }
  set model [kft::read_model $config]

  set changes [dict create]
  foreach master [dict keys [dict get $model masters]] {
    set list [kft::io::read_changes [file join $dir $master.changes.tcl]]
    if {[dict get $list master] ne $master} {
      kft::io::input_error config "$dir/$master.changes.tcl is for master [dict get $list master]"
    }
    dict set changes $master $list
  }
  set plan [kft::plan_from_json [kft::io::read_file [file join $dir plan.json] plan]]
  set top [file join $dir top.v]
  if {![file readable $top]} {
    kft::io::input_error config "top netlist $top cannot be read"
  }

  # the change lists must say what the plan says
  set interfaces [dict create]
  foreach interface [dict get $plan interfaces] {
    dict set interfaces [dict get $interface id] $interface
  }
  dict for {master list} $changes {
    dict for {id class} [dict get $list classes] {
      if {![dict exists $plan classes $id]} {
        kft::io::input_error config "class $id of $master.changes.tcl is not in the plan"
      }
      set planned [dict get $plan classes $id]
      set anchor [dict get $planned anchor]
      set interface [dict get $interfaces [dict get $anchor interface]]
      set sides [list [dict get $interface a inst] [dict get $interface a edge]]
      if {[dict exists $interface b edge]} {
        lappend sides [dict get $interface b inst] [dict get $interface b edge]
      } else {
        lappend sides die
      }
      if {[dict get $class layer] ne [dict get $planned layer]
          || [dict get $class ref] ne [dict get $anchor ref]
          || [dict get $class offset] != [dict get $anchor offset]
          || [dict get $class interface] ne $sides} {
        kft::io::input_error config "class $id differs between $master.changes.tcl and plan.json"
      }
    }
    dict for {port pin} [dict get $list pins] {
      if {![dict exists $plan pins $master $port]
          || [dict get $plan pins $master $port class] ne [dict get $pin class]
          || [dict get $plan pins $master $port edge] ne [dict get $pin edge]} {
        kft::io::input_error config "pin $port of $master.changes.tcl differs from plan.json"
      }
    }
    set planned {}
    dict for {cell pass} [kft::planner::get $plan {} stages $master] {
      set after $cell
      foreach stage [dict get $pass cells] {
        lappend planned [list [dict get $stage name] $after [dict get $pass to]]
        set after [dict get $stage name]
      }
    }
    set listed {}
    foreach command [dict get $list commands] {
      lassign $command kind name options
      if {$kind eq "stage"} {
        lappend listed [list $name [dict get $options -after] [dict get $options -to]]
      }
    }
    if {[lsort $planned] ne [lsort $listed]} {
      kft::io::input_error config "the stage buffers of $master.changes.tcl differ from plan.json"
    }
  }

  set resolved [kft::resolve $model $plan]

  # Stage buffers stay at their offsets from the resolved input pins where
  # those sites are still free, or are placed again. A configuration whose
  # cells differ from the change list's would mix cells on one pass.
  set buffers [dict create]
  foreach master [dict keys $changes] {
    set listed [dict create]
    foreach command [dict get $changes $master commands] {
      lassign $command kind name options
      if {$kind in {buffer tap}} {
        dict set listed $name [dict get $options -cell]
      }
    }
    set computed [kft::planner::master_buffers $model $resolved $master]
    foreach entry $computed {
      lassign $entry kind name from to cell
      if {[dict exists $listed $name] && [dict get $listed $name] ne $cell} {
        kft::io::input_error config "$name is [dict get $listed $name] in $master.changes.tcl, but the configuration gives $cell"
      }
    }
    dict set buffers $master $computed
  }
  lassign [kft::planner::place_stages $model [dict get $resolved pins] $buffers \
    [kft::planner::get $plan {} stages]] placed restaged
  dict set resolved stages $placed
  dict set resolved notes restaged $restaged
  set stages [dict create]
  foreach master [dict keys $changes] {
    dict set stages $master [kft::planner::master_stages $model $resolved $master]
  }

  # pins of every master at its resolved positions
  set pins [dict create]
  dict for {master list} $changes {
    dict set pins $master [dict create]
    dict for {port pin} [dict get $list pins] {
      set placed [dict get $resolved pins $master $port]
      dict set pins $master $port [dict create edge [dict get $placed edge] \
        layer [dict get $placed layer] pos [dict get $placed pos]]
    }
  }

  kft::io::check_alignment $model $resolved $changes $pins $top
  return [dict create model $model plan $resolved changes $changes pins $pins stages $stages \
    restaged $restaged top $top]
}

# Both sides of every crossing, taken from the resolved pins and the planned
# top netlist, must meet on one layer at one point of the abutment.
proc kft::io::check_alignment {model plan changes pins top} {
  set layouts [dict create]
  dict for {master info} [dict get $model masters] {
    set ports [dict get $info ports]
    foreach command [dict get $changes $master commands] {
      lassign $command kind name options
      if {$kind eq "port"} {
        dict set ports $name [dict create direction [dict get $options -direction]]
      }
    }
    lassign [dict get $info size] w h
    set shapes [dict create]
    dict for {port pin} [dict get $pins $master] {
      set pos [dict get $pin pos]
      set point [dict get [list W [list 0 $pos] E [list $w $pos] S [list $pos 0] N [list $pos $h]] \
        [dict get $pin edge]]
      dict set shapes $port [list [list [dict get $pin layer] {*}$point {*}$point]]
    }
    dict for {port -} $ports {
      if {![dict exists $shapes $port]} {
        dict set shapes $port {}
      }
    }
    dict set layouts $master [dict create size [dict get $info size] ports $ports pins $shapes]
  }

  set config [dict get $model config]
  set connections [kft::io::top_connections $top [dict get $config top module] {} \
    $layouts [dict get $model instances] 1]
  set terminals [kft::io::planned_terminals $plan [dict get $connections terminals]]
  set result [kft::io::unjoined_nets $layouts [dict get $model instances] $terminals]
  if {[llength [dict get $result problems]] == 0} {
    return
  }

  # name the class of the first net that no longer meets
  lassign [lindex [dict get $result problems] 0] net reason
  set class ?
  foreach terminal [dict get $terminals $net] {
    lassign $terminal - instance port
    if {$instance eq ""} {
      continue
    }
    set master [dict get $model instances $instance master]
    if {[dict exists $plan pins $master $port class]} {
      set class [dict get $plan pins $master $port class]
      break
    }
  }
  return -code error -errorcode {KFT REPLAY partner} \
    "class $class no longer meets its partner: net $net, $reason"
}

proc kft::replay {config args} {
  set config [kft::io::config_dict $config]
  set options [kft::io::options replay $args {-changes -out} {-changes -out}]
  set setup [kft::io::replay_setup $config [dict get $options -changes]]
  set model [dict get $setup model]

  set out [dict get $options -out]
  set stage [kft::io::stage_folder $out]
  set jobs [dict create]
  set files {}
  dict for {master list} [dict get $setup changes] {
    file copy [file join [dict get $options -changes] $master.changes.tcl] $stage
    dict set jobs $master [kft::io::master_job $config $model $master \
      [file join $stage $master.changes.tcl] [dict get $setup pins $master] \
      [file join $stage $master.v] [file join $stage $master.pins.def] [dict get $setup stages $master]]
    lappend files $master.v $master.pins.def $master.dont_touch
  }
  file copy [dict get $setup top] $stage
  lappend files top.v
  if {[catch {
    set added [kft::io::run_sessions $jobs $stage]
    kft::io::write_dont_touch $stage $added
  } message options]} {
    file delete -force $stage
    return -options $options $message
  }
  kft::io::commit_folder $stage $out $files
  foreach entry [dict get $setup restaged] {
    puts "kahoolawe-ft: stages of [dict get $entry master] [dict get $entry buffer] placed again"
  }
  return $added
}

# For a hook of the hardening flow: applies master NAME's change list to the
# loaded database, with every class resolved against the floorplans and top
# DEF of CONFIG. CHANGES is the change list or the folder that holds the
# plan's outputs.
proc kft::apply_changes {changes args} {
  set options [kft::io::options apply_changes $args {-config -master} {-config -master}]
  set master [dict get $options -master]
  set dir [expr {[file isdirectory $changes] ? $changes : [file dirname $changes]}]
  set config [kft::read_config [dict get $options -config]]
  set setup [kft::io::replay_setup $config $dir]
  if {![dict exists $setup changes $master]} {
    kft::io::input_error config "no change list for master $master in $dir"
  }

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    kft::io::input_error config "apply_changes: no design is loaded"
  }
  set die [$block getDieArea]
  if {[list [$die dx] [$die dy]] ne [dict get $setup model masters $master size]} {
    kft::io::input_error config "apply_changes: the loaded die of $master differs from its floorplan in [dict get $config file]"
  }

  set changes [kft::io::with_stages [dict get $setup changes $master] [dict get $setup stages $master]]
  set added [kft::io::apply_netlist $block $changes]
  kft::io::place_pins $block [dict get $setup pins $master] \
    [dict get $setup model settings pin_length]
  return $added
}
