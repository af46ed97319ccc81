# End-to-end check of kahoolawe-ft on the tiny chip: openroad -exit check.tcl
# Work files go to $KFT_CHECK_DIR, by default build/io/tiny of the checkout.

set case [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $case]]]
set tool [file join $root bin kahoolawe-ft]
set work [file join $root build io tiny]
if {[info exists env(KFT_CHECK_DIR)]} {
  set work [file normalize $env(KFT_CHECK_DIR)]
}
file delete -force $work
file mkdir $work

set passed 0
set failed 0
proc check {name condition {detail ""}} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
    puts "PASS  $name"
  } else {
    incr failed
    puts "FAIL  $name $detail"
  }
}

proc run {args} {
  set status [catch {exec $::tool {*}$args 2>@1} output options]
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
      set code -1
    }
  }
  return [list $code $output]
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

source [file join $root tests pin_shapes.tcl]

# Pins of a DEF as port to {layer x0 y0 x1 y1} in absolute coordinates
proc def_pins {file} {
  if {![file exists $file]} {
    return {}
  }
  return [pin_shapes [dict get [kft::read_config $::case/tiny.cfg] lef] $file]
}

proc same_pins {a b} {
  if {[dict size $a] == 0 || [dict size $a] != [dict size $b]} {
    return 0
  }
  dict for {name shapes} $a {
    if {![dict exists $b $name] || [lsort $shapes] ne [lsort [dict get $b $name]]} {
      return 0
    }
  }
  return 1
}

lappend auto_path [file join $root src kft]
package require kft
set masters {ctl hub tile}

# plan
lassign [run plan $case/tiny.cfg -out $work/plan] code output
puts $output
check "plan exits 0" {$code == 0} $code
foreach master $masters {
  foreach suffix {pins.def v sdc changes.tcl} {
    check "plan writes $master.$suffix" {[file size $work/plan/$master.$suffix] > 0}
  }
}
foreach name {top.v plan.json report.txt} {
  check "plan writes $name" {[file size $work/plan/$name] > 0}
}
check "every net is planned" {![regexp -line {^\S+\s+unplanned} [read_text $work/plan/report.txt]]}
set plan [kft::plan_from_json [read_text $work/plan/plan.json]]
set feeds 0
dict for {master slots} [dict get $plan slots] {
  incr feeds [dict size $slots]
}
check "plan has feedthroughs" {$feeds > 0}

# the planned top elaborates against the master netlists, every wire driven
proc cell_stubs {file} {
  set db [odb::dbDatabase_create]
  foreach lef [dict get [kft::read_config $::case/tiny.cfg] lef] {
    odb::read_lef $db $lef
  }
  set handle [open $file w]
  foreach lib [$db getLibs] {
    foreach cell [$lib getMasters] {
      set ports {}
      set decls {}
      set buses [dict create]
      foreach mterm [$cell getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
          dict lappend buses $base $index
          dict set directions $base $direction
        } else {
          lappend ports [$mterm getName]
          lappend decls "$direction [$mterm getName];"
        }
      }
      dict for {base indices} $buses {
        lappend ports $base
        lappend decls "[dict get $directions $base] \[[tcl::mathfunc::max {*}$indices]:0\] $base;"
      }
      puts $handle "(* blackbox *) module [$cell getName] ([join $ports {, }]); [join $decls { }] endmodule"
    }
  }
  close $handle
  odb::dbDatabase_destroy $db
}
cell_stubs $work/cells.v
set netlists [lmap master $masters {file join $work plan $master.v}]
set status [catch {exec yosys -q -p "read_verilog $work/cells.v; read_verilog $netlists $work/plan/top.v;\
  hierarchy -check -top tiny; check -assert" 2>@1} output]
check "planned top elaborates with every wire driven" {$status == 0} $output

# audit of the plan's own pins
lassign [run audit $case/tiny.cfg -masters $work/plan] code output
puts $output
check "audit of the plan exits 0" {$code == 0} $code
check "audit of the plan joins 59 nets and matches 36" \
  {[regexp -line {^kahoolawe-ft: 0 of 59 inter-partition nets not joined by touching pins$} $output] &&
   [regexp -line {^kahoolawe-ft: 0 differences from the configuration's netlist over 36 nets$} $output]}

# Bits of an expression, most significant first
proc expression_bits {expression widths} {
  set bits {}
  foreach item [split [string trim $expression " \n{}"] ,] {
    set item [string trim $item]
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $item -> name msb lsb]} {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
      }
    } elseif {[dict exists $widths $item] && [dict get $widths $item] ne {}} {
      lassign [dict get $widths $item] msb lsb
      lappend bits {*}[expression_bits "$item\[$msb:$lsb\]" {}]
    } else {
      lappend bits $item
    }
  }
  return $bits
}

# Chip port bits of a flat top netlist, the partition instances each one's
# net reaches, and the net bit on every instance port bit. An assign would
# join two nets, which this reader does not follow, so it stops instead.
proc top_connections {file masters} {
  set text [regsub -all -line {//.*$} [read_text $file] ""]
  if {[regexp {\massign\M} $text]} {
    error "$file has an assign"
  }
  set widths [dict create]
  set ports {}
  set pins [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind range msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        dict set widths $name [expr {$range eq "" ? {} : [list $msb $lsb]}]
        if {$kind ne "wire"} {
          lappend ports {*}[expression_bits $name $widths]
        }
      }
    } elseif {[regexp {^(\w+)\s+(\S+)\s*\((.*)\)$} $statement -> cell instance body] && $cell in $masters} {
      foreach {whole port expression} [regexp -all -inline {\.([^\s(]+)\s*\(([^()]*)\)} $body] {
        set bits [expression_bits $expression $widths]
        set count [llength $bits]
        if {$count == 1} {
          dict set pins $instance $port [lindex $bits 0]
          continue
        }
        for {set index 0} {$index < $count} {incr index} {
          dict set pins $instance "$port\[[expr {$count - 1 - $index}]\]" [lindex $bits $index]
        }
      }
    }
  }
  set reach [dict create]
  foreach port $ports {
    dict set reach $port {}
  }
  dict for {instance list} $pins {
    dict for {port net} $list {
      if {[dict exists $reach $net] && $instance ni [dict get $reach $net]} {
        dict lappend reach $net $instance
      }
    }
  }
  return [list reach $reach pins $pins]
}

# Every chip port bit whose net reaches one partition alone is checked
# against its host's pin. The plan's top.v takes clk through u_ctl, so clk
# counts here, while it reaches all six partitions in the chip's own top.v.
set joined_nets 0
regexp -line {^kahoolawe-ft: 0 of (\d+) inter-partition nets not joined} $output -> joined_nets
if {[catch {top_connections $work/plan/top.v $masters} connections]} {
  check "plan's top.v reads for its chip ports" 0 $connections
  set connections {reach {} pins {}}
}
set chip_ports 0
dict for {port instances} [dict get $connections reach] {
  if {[llength $instances] == 1} {
    incr chip_ports
  }
}
check "plan's top.v has chip ports with one host" {$chip_ports > 0} $chip_ports
proc chip_port_count {count} {
  return "kahoolawe-ft: $count of $::chip_ports chip ports not on a die-facing pin of their host"
}
set lines [split $output \n]
set joined_line [lsearch -regexp $lines {^kahoolawe-ft: \d+ of \d+ inter-partition nets not joined}]
check "audit of the plan finds every chip port on a die-facing pin of its host" \
  {[lsearch -exact $lines [chip_port_count 0]] >= 0 && ![regexp -line {^CHIP } $output]} [chip_port_count 0]
check "audit of the plan gives the chip port count after the joined nets" \
  {$joined_line >= 0 && [lindex $lines $joined_line+1] eq [chip_port_count 0]} [lindex $lines $joined_line+1]

# replay on the unchanged floorplans gives the plan's outputs
lassign [run replay $case/tiny.cfg -changes $work/plan -out $work/replay] code output
puts $output
check "replay exits 0" {$code == 0} $code
foreach master $masters {
  check "replayed $master.pins.def equals the plan's" \
    {[same_pins [def_pins $work/plan/$master.pins.def] [def_pins $work/replay/$master.pins.def]]}
  check "replayed $master.v equals the plan's" \
    {[file exists $work/replay/$master.v] && [read_text $work/plan/$master.v] eq [read_text $work/replay/$master.v]}
}

# the replay's own check of both sides catches a pin off its partner
set model [kft::read_model $case/tiny.cfg]
if {[catch {kft::resolve $model $plan} resolved]} {
  check "resolve of the unchanged plan" 0 $resolved
  set resolved $plan
}
set changes [dict create]
foreach master $masters {
  dict set changes $master [kft::io::read_changes $work/plan/$master.changes.tcl]
}
set pins [dict create]
dict for {master list} [dict get $resolved pins] {
  dict for {port pin} $list {
    dict set pins $master $port [dict filter $pin key edge layer pos]
  }
}
set status [catch {kft::io::check_alignment $model $resolved $changes $pins $work/plan/top.v} message]
check "alignment check passes on the plan" {$status == 0} $message
set port [lindex [dict keys [dict get $pins hub]] 0]
dict set pins hub $port pos [expr {[dict get $pins hub $port pos] + 96}]
set status [catch {kft::io::check_alignment $model $resolved $changes $pins $work/plan/top.v} message options]
check "alignment check stops on a moved pin" \
  {$status == 1 && [dict get $options -errorcode] eq {KFT REPLAY partner}} $message

# applying a change list to a loaded master, as a flow hook does
foreach lef [dict get $model config lef] {
  read_lef $lef
}
read_verilog $case/tile.v
link_design tile
read_def -floorplan_initialize $case/tile.def
if {[catch {kft::apply_changes $work/plan/tile.changes.tcl -config $case/tiny.cfg -master tile} added]} {
  check "hook applies the change list" 0 $added
  set added {instances {} nets {}}
}
write_def $work/tile.hook.def
set hooked [def_pins $work/tile.hook.def]
set planned [def_pins $work/plan/tile.pins.def]
set same 1
dict for {name shapes} $planned {
  if {![dict exists $hooked $name] || [lsort [dict get $hooked $name]] ne [lsort $shapes]} {
    set same 0
  }
}
check "hook places the plan's pins" {$same}
set block [ord::get_db_block]
set kept 1
foreach name [dict get $added instances] {
  if {![[$block findInst $name] isDoNotTouch]} {
    set kept 0
  }
}
check "hook adds dont_touch cells" {[llength [dict get $added instances]] > 0 && $kept}

# the audit reads a master from its database
file mkdir $work/hooked
write_db $work/hooked/tile.odb
foreach name {hub.pins.def ctl.pins.def top.v} {
  file copy $work/plan/$name $work/hooked/$name
}
lassign [run audit $case/tiny.cfg -masters $work/hooked] code output
puts $output
check "audit with a master database exits 0" {$code == 0 && [string match "*0 of*" $output]} $code

# a change list naming an unknown cell stops the replay
file copy $work/plan $work/badcell
set text [read_text $work/badcell/tile.changes.tcl]
write_text $work/badcell/tile.changes.tcl [regsub -all {BUFx2_ASAP7_75t_R} $text NOSUCH_CELL]
lassign [run replay $case/tiny.cfg -changes $work/badcell -out $work/badcell/out] code output
puts $output
check "replay of an unknown cell exits 2" {$code == 2 && [string match *NOSUCH_CELL* $output]} $code
check "replay of an unknown cell writes nothing" {![file exists $work/badcell/out]}

# a moved pin fails the audit
file copy $work/plan $work/moved
set text [read_text $work/moved/tile.pins.def]
set port ""
if {[regexp -indices {\n- (\w+_ft\d+_in\[0\]) [^;]*FIXED \( \d+ (\d+) \)} $text -> name y]} {
  set port [string range $text {*}$name]
  set moved [expr {[string range $text {*}$y] + 48}]
  write_text $work/moved/tile.pins.def [string replace $text {*}$y $moved]
}
check "a feedthrough pin to move" {$port ne ""}
lassign [run audit $case/tiny.cfg -masters $work/moved] code output
puts $output
check "audit of a moved pin exits 1" {$code == 1} $code
check "audit names the moved pin" {$port ne "" && [string first $port $output] >= 0}

# Chip ports on their host's pins. Each audit runs on a copy of the plan
# whose pins DEF of MASTER is replaced by TEXT.
proc pins_audit {name master text} {
  global work case
  file copy $work/plan $work/$name
  write_text $work/$name/$master.pins.def $text
  lassign [run audit $case/tiny.cfg -masters $work/$name] code output
  puts $output
  return [list $code $output]
}

# First and last character of the PINS entry of PORT
proc pin_span {text port} {
  set first [string first "\n- $port + " $text]
  if {$first < 0} {
    return {}
  }
  return [list [expr {$first + 1}] [string first ";" $text $first]]
}

proc drop_pin {text port} {
  set span [pin_span $text $port]
  if {$span eq {}} {
    return $text
  }
  set text [string replace $text [lindex $span 0] [expr {[lindex $span 1] + 1}] ""]
  regexp {PINS (\d+) ;} $text -> count
  return [regsub {PINS \d+ ;} $text "PINS [expr {$count - 1}] ;"]
}

proc host_of {port} {
  set reach [dict get $::connections reach]
  expr {[dict exists $reach $port] && [llength [dict get $reach $port]] == 1 ? [dict get $reach $port] : ""}
}

# host_go's pin turned down onto the S edge of ctl, which abuts the hub
set text [read_text $work/plan/ctl.pins.def]
set turned $text
set span [pin_span $text host_go]
if {$span ne {} && [regexp {DIEAREA \( (-?\d+) (-?\d+) \)} $text -> die_x die_y]} {
  set entry [string range $text {*}$span]
  if {[regexp {LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \)} $entry -> x0 y0 x1 y1 x y]} {
    set entry [string map [list "( $x0 $y0 ) ( $x1 $y1 )" "( $x0 [expr {-$y1}] ) ( $x1 [expr {-$y0}] )" \
      "FIXED ( $x $y )" "FIXED ( $x $die_y )"] $entry]
    set turned [string replace $text {*}$span $entry]
  }
}
check "chip_abutted: host_go's pin to move" {[host_of host_go] eq "u_ctl" && $turned ne $text}
lassign [pins_audit chip_abutted ctl $turned] code output
check "chip_abutted: audit exits 1" {$code == 1} $code
check "chip_abutted: audit names host_go off the die-facing edge" \
  {[lsearch -exact [split $output \n] "CHIP  host_go  u_ctl/host_go is not on a die-facing edge"] >= 0}
check "chip_abutted: audit counts one chip port" {[lsearch -exact [split $output \n] [chip_port_count 1]] >= 0}

# A chip port's pin left out of its host's pins DEF, a scalar of ctl and the
# top bit of the hub's mem_q, whose width the layout then no longer shows
foreach {name master port} {chip_unpinned ctl rst_n chip_bus_unpinned hub mem_q[1]} {
  set text [read_text $work/plan/$master.pins.def]
  set dropped [drop_pin $text $port]
  set host [host_of $port]
  check "$name: $port's pin to remove" {$host eq "u_$master" && $dropped ne $text}
  lassign [pins_audit $name $master $dropped] code output
  check "$name: audit exits 1" {$code == 1} $code
  check "$name: audit names $port without a pin" \
    {[lsearch -exact [split $output \n] "CHIP  $port  no pin on $host/$port"] >= 0}
  check "$name: audit counts one chip port" {[lsearch -exact [split $output \n] [chip_port_count 1]] >= 0}
}

# The top bit of a feedthrough input bus of the tile left out of its pins
# DEF. The port keeps the width that tile.v in the plan folder gives it, so
# the audit lists the net on that bit at every tile rather than stopping on
# a width mismatch.
set text [read_text $work/plan/tile.pins.def]
set bus ""
set top_bit 0
foreach {whole name bit} [regexp -all -inline -line {^- (\w+_ft\d+_in)\[(\d+)\] } $text] {
  if {$bit > $top_bit} {
    set bus $name
    set top_bit $bit
  }
}
set port "$bus\[$top_bit\]"
set dropped [drop_pin $text $port]
set reached [dict create]
dict for {instance list} [dict get $connections pins] {
  dict for {pin net} $list {
    dict lappend reached $net $instance
  }
}
set expected {}
dict for {instance list} [dict get $connections pins] {
  if {[dict exists $list $port] && [llength [lsort -unique [dict get $reached [dict get $list $port]]]] > 1} {
    lappend expected "NET  [dict get $list $port]  no pin on $instance/$port"
  }
}
check "bus_unpinned: the top bit of a tile feedthrough bus to remove" \
  {$bus ne "" && $dropped ne $text && [llength $expected] > 0} $port
lassign [pins_audit bus_unpinned tile $dropped] code output
set listed [regexp -all -inline -line {^NET  .*$} $output]
check "bus_unpinned: audit exits 1, not 2" {$code == 1} $code
check "bus_unpinned: audit names every net on $port without a pin" \
  {[llength $expected] > 0 && [lsort $listed] eq [lsort $expected]} $listed
check "bus_unpinned: audit counts those nets alone as not joined" \
  {[regexp -line "^kahoolawe-ft: [llength $expected] of $joined_nets inter-partition nets not joined by touching pins\$" $output]}
check "bus_unpinned: audit finds every chip port on its host" {[lsearch -exact [split $output \n] [chip_port_count 0]] >= 0}

# Every die-facing edge of the tiny chip lies on the die boundary. Here u_t3
# is lifted clear of the die top, its east edge just past host_go's pin, so
# ctl's N edge faces u_t3 across a gap on its west part and the die beyond
# the gap on the rest. The nets of u_t3 lose their abutments, so the exit
# status alone shows nothing.
file mkdir $work/overhang
foreach path [glob -directory $case *.v *.def *.cfg *.sdc] {
  file copy $path $work/overhang
}
file copy $work/plan $work/overhang/plan
set top [read_text $case/top.def]
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $top -> die_width die_height
regexp {\n- u_ctl ctl \+ FIXED \( (\d+) \d+ \) N ;} $top -> ctl_x
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [read_text $case/tile.def] -> tile_x0 tile_y0 tile_x1 tile_y1
set ctl_pins [def_pins $work/plan/ctl.pins.def]
set east ""
if {[dict exists $ctl_pins host_go]} {
  lassign [lindex [dict get $ctl_pins host_go] 0] layer x0 y0 x1 y1
  set east [expr {$ctl_x + $x1 - [lindex [dict get $ctl_pins die] 0] + 36}]
}
set lifted $top
set expected {}
if {$east ne ""} {
  set west [expr {$east - ($tile_x1 - $tile_x0)}]
  set bottom [expr {$die_height + 1000}]
  set lifted [string map [list "( 0 0 ) ( $die_width $die_height )" "( 0 0 ) ( $die_width [expr {$bottom + $tile_y1 - $tile_y0}] )" \
    "- u_t3 tile + FIXED ( 44928 0 ) FN ;" "- u_t3 tile + FIXED ( $west $bottom ) FN ;"] $top]
  dict for {port instances} [dict get $connections reach] {
    if {$instances ne "u_ctl" || ![dict exists $ctl_pins $port]} {
      continue
    }
    lassign [lindex [dict get $ctl_pins $port] 0] layer x0 y0 x1 y1
    set offset [expr {$ctl_x - [lindex [dict get $ctl_pins die] 0]}]
    if {$x1 + $offset > $west && $x0 + $offset < $east} {
      lappend expected "CHIP  $port  u_ctl/$port is not on a die-facing edge"
    }
  }
}
write_text $work/overhang/top.def $lifted
check "overhang: u_t3 lifted over host_go's pin" \
  {$lifted ne $top && [string first "- u_t3 tile + FIXED ( 44928 0 )" $lifted] < 0 && [llength $expected] >= 1 &&
   "CHIP  host_go  u_ctl/host_go is not on a die-facing edge" in $expected} $expected
lassign [run audit $work/overhang/tiny.cfg -masters $work/overhang/plan] code output
puts $output
set listed [regexp -all -inline -line {^CHIP  .*$} $output]
check "overhang: audit exits 1" {$code == 1} $code
check "overhang: audit names host_go, whose band crosses u_t3" \
  {[lsearch -exact $listed "CHIP  host_go  u_ctl/host_go is not on a die-facing edge"] >= 0} $listed
check "overhang: audit lists no pin on the die-facing part of the edge" \
  {[lsort $listed] eq [lsort $expected]} $listed
check "overhang: audit counts those chip ports" \
  {[lsearch -exact [split $output \n] [chip_port_count [llength $expected]]] >= 0}

# A tie put in place of a driven input passes the pin check, because the
# net it cut joins one partition only, but not the comparison with the
# configuration's netlist.
file copy $work/plan $work/tied
set text [read_text $work/tied/top.v]
set planted [string map [list ".rdy_i(rdy__u_ctl)" ".rdy_i(kft_tie_planted_out)" \
  "\nendmodule" "\n  wire kft_tie_planted_out;\n  TIELOx1_ASAP7_75t_R kft_tie_planted (.L(kft_tie_planted_out));\nendmodule"] $text]
check "a driven input to tie" {$planted ne $text && [string first kft_tie_planted_out $planted] >= 0}
write_text $work/tied/top.v $planted
lassign [run audit $case/tiny.cfg -masters $work/tied] code output
puts $output
check "audit of a tied input exits 1" {$code == 1} $code
check "audit sees every pin joined" {[string match "*0 of * not joined*" $output]}
check "audit names the tie on the driven input" \
  {[regexp -line {^NET  rdy  u_ctl/rdy_i is tied by top cell kft_tie_planted while u_hub/rdy_o drives it} $output]}
check "audit names the driver cut off" {[regexp -line {^NET  rdy  u_hub/rdy_o does not reach u_ctl/rdy_i$} $output]}

# Without the plan's top netlist the configuration's own is audited, and
# the feedthrough inputs it leaves undriven are listed.
file copy $work/plan $work/original
file delete $work/original/top.v
lassign [run audit $case/tiny.cfg -masters $work/original] code output
check "audit against the configuration's netlist exits 1" {$code == 1} $code
check "audit lists an undriven feedthrough input" \
  {[regexp -line {^PORT  u_t\d/\S+_ft0_in\S*  input of the layout} $output]}

# Audits of a plan folder whose top.v has the strings of MAP replaced, after
# checking that each of them is there exactly once
proc planted_audit {name map} {
  global work case
  file copy $work/plan $work/$name
  set text [read_text $work/$name/top.v]
  set found 1
  foreach {from to} $map {
    set first [string first $from $text]
    if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
      set found 0
    }
  }
  check "$name: the plant applies" {$found}
  write_text $work/$name/top.v [string map $map $text]
  lassign [run audit $case/tiny.cfg -masters $work/$name] code output
  puts $output
  check "$name: audit exits 1" {$code == 1} $code
  return $output
}

# u_t1's master tie, which holds the unused slot input of u_t0, put in
# place of the load data into u_t0's own input
set output [planted_audit tied_master [list \
  ".ld_i({ld_t0__u_t0\[1\], ld_t0__u_t0\[0\]})" ".ld_i({ld_t0__u_t0\[1\], kft_u_t1_ld_i_ft0_in_tie\[0\]})"]]
check "tied_master: names the master tie on the driven input" \
  {[regexp -line {^NET  ld_t0\[0\]  u_t0/ld_i\[0\] is tied by u_t1/ld_i_ft0_in_tie\[0\] while u_hub/ld_o\[0\] drives it} $output]}
check "tied_master: names the driver cut off" \
  {[regexp -line {^NET  ld_t0\[0\]  u_hub/ld_o\[0\] does not reach u_t0/ld_i\[0\]$} $output]}

# A tie cell added on a wire that u_t2 drives, beside its driver
set output [planted_audit tied_wire [list "\nendmodule" \
  "\n  TIELOx1_ASAP7_75t_R kft_tie_planted (.L(done_t2__u_ctl));\nendmodule"]]
check "tied_wire: names both drivers of the wire" \
  {[regexp -line {^NET  done_t2__u_ctl  is driven by (u_t2/done_o and top cell kft_tie_planted|top cell kft_tie_planted and u_t2/done_o) in the audited top netlist$} $output]}
check "tied_wire: names the tie on the driven input" \
  {[regexp -line {^NET  done_t2  u_ctl/done_i\[2\] is tied by top cell kft_tie_planted while u_t2/done_o drives it} $output]}
check "tied_wire: the driver still reaches its sink" {![regexp {does not reach} $output]}

# u_t3's op_i[0] dropped from the broadcast, which reaches u_t3 through
# u_t2's tap, and left on a wire of its own
set output [planted_audit dropped [list \
  ".op_i({op__u_t3\[3\], op__u_t3\[2\], op__u_t3\[1\], op__u_t3\[0\]})" \
  ".op_i({op__u_t3\[3\], op__u_t3\[2\], op__u_t3\[1\], kft_dropped})" \
  "\nendmodule" "\n  wire kft_dropped;\nendmodule"]]
check "dropped: names the sink the broadcast misses" \
  {[regexp -line {^NET  op\[0\]  u_ctl/op_o\[0\] does not reach u_t3/op_i\[0\]$} $output]}
check "dropped: names the undriven wire" \
  {[regexp -line {^NET  kft_dropped  has no driver in the audited top netlist but reaches u_t3/op_i\[0\]$} $output]}

# The same sink moved onto the neighboring bit of the broadcast
set output [planted_audit swapped [list \
  ".op_i({op__u_t3\[3\], op__u_t3\[2\], op__u_t3\[1\], op__u_t3\[0\]})" \
  ".op_i({op__u_t3\[3\], op__u_t3\[2\], op__u_t3\[1\], op__u_t3\[1\]})"]]
check "swapped: names the sink that bit 0 misses" \
  {[regexp -line {^NET  op\[0\]  u_ctl/op_o\[0\] does not reach u_t3/op_i\[0\]$} $output]}
check "swapped: names the sink that bit 1 reaches as well" \
  {[regexp -line {^NET  op\[1\]  u_ctl/op_o\[1\] also reaches u_t3/op_i\[0\]$} $output]}

# A wire renamed wherever it appears connects as before, so it passes
file copy $work/plan $work/renamed
set text [read_text $work/renamed/top.v]
write_text $work/renamed/top.v [string map {op__u_t3 kft_renamed} $text]
lassign [run audit $case/tiny.cfg -masters $work/renamed] code output
puts $output
check "renamed: audit of a renamed wire exits 0" \
  {[string first op__u_t3 $text] >= 0 && $code == 0 && [string match "*0 differences*" $output]} $code

# Nets that cross no abutment. u_t1's st_o[0] comes back into its own
# ld_i[0], the hub's st_i bit it fed takes a new chip input, and a chip
# input is wired to a chip output with no partition between them.
file mkdir $work/loops
foreach path [glob -directory $case *.v *.def *.cfg *.sdc] {
  file copy $path $work/loops
}
set text [read_text $work/loops/top.v]
set applied 1
foreach {from to} {
  "mem_d, mem_q);" "mem_d, mem_q, echo_in, echo_out, st_spare);"
  "  output [1:0] mem_q;\n" "  output [1:0] mem_q;\n  input echo_in;\n  output echo_out;\n  input st_spare;\n  wire loop_t1;\n\n  assign echo_out = echo_in;\n"
  "st_t1[1], st_t1[0], st_t0" "st_t1[1], st_spare, st_t0"
  ".ld_i(ld_t1), .st_o(st_t1)" ".ld_i({ld_t1[1], loop_t1}), .st_o({st_t1[1], loop_t1})"
} {
  set first [string first $from $text]
  if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
    set applied 0
  }
  set text [string map [list $from $to] $text]
}
write_text $work/loops/top.v $text
check "loops: every edit applies once" {$applied}

lassign [run plan $work/loops/tiny.cfg -out $work/loops/plan] code output
puts $output
check "loops: plan exits 0" {$code == 0} $code
set report ""
if {[file exists $work/loops/plan/report.txt]} {
  set report [read_text $work/loops/plan/report.txt]
}
check "loops: the report leaves the tile loop unplanned" \
  {[regexp -line {^loop_t1  unplanned  REASON  joins two ports of u_t1$} $report]}
check "loops: the report leaves the chip port wire unplanned" \
  {[regexp -line {^echo_(in|out)  unplanned  REASON  joins chip ports only$} $report]}

# Neither the order of the two ports nor the chip port that names the
# joined net is fixed, so either is accepted.
set tile_loop {^NET  loop_t1  joins (ld_i\[0\] and st_o\[0\]|st_o\[0\] and ld_i\[0\]) of u_t1, which needs a top-level wire$}
set port_wire {^NET  echo_(in|out)  joins chip port (echo_in and chip port echo_out|echo_out and chip port echo_in) alone, which needs a top-level wire$}

lassign [run audit $work/loops/tiny.cfg -masters $work/loops/plan] code output
puts $output
check "loops: audit of the plan exits 1" {$code == 1} $code
check "loops: audit of the plan lists the tile loop" {[regexp -line $tile_loop $output]}
check "loops: audit of the plan lists the chip port wire" {[regexp -line $port_wire $output]}
check "loops: audit of the plan counts those two nets alone as not joined" \
  {[regexp -line {^kahoolawe-ft: 2 of \d+ inter-partition nets not joined by touching pins$} $output]}
check "loops: audit of the plan finds the netlist unchanged" \
  {[regexp -line {^kahoolawe-ft: 0 differences from the configuration's netlist over \d+ nets$} $output]}

# The floorplans have no pins, so every net is counted there. Each of the
# loop's ports lacks a pin as well, and either line lists it.
lassign [run audit $work/loops/tiny.cfg] code output
check "loops: audit of the floorplans exits 1" {$code == 1} $code
check "loops: audit of the floorplans lists the tile loop" \
  {[regexp -line $tile_loop $output] || [regexp -line {^NET  loop_t1  no pin on u_t1/(ld_i|st_o)\[0\]$} $output]}
check "loops: audit of the floorplans lists the chip port wire" {[regexp -line $port_wire $output]}
check "loops: audit of the floorplans counts every net as not joined" \
  {[regexp -line {^kahoolawe-ft: (\d+) of (\d+) inter-partition nets not joined} $output -> missed nets] && $missed == $nets && $nets > 2}

# reshaped column: the hub/ctl split rises and the pins facing it follow
lassign [run replay $case/reshape/tiny.cfg -changes $work/plan -out $work/reshape] code output
puts $output
check "replay of the reshaped column exits 0" {$code == 0} $code
lassign [run audit $case/reshape/tiny.cfg -masters $work/reshape] code output
puts $output
check "audit of the reshaped column exits 0" {$code == 0} $code
set moved_pins 0
dict for {name shapes} [def_pins $work/plan/ctl.pins.def] {
  if {$name ne "die" && [dict exists [def_pins $work/reshape/ctl.pins.def] $name]
      && $shapes ne [dict get [def_pins $work/reshape/ctl.pins.def] $name]} {
    incr moved_pins
  }
}
check "ctl pins moved with the split" {$moved_pins > 0}

# A split that rises 8.64 um leaves the tile's ctl-facing group, hung from the
# die top, too short a stretch, so the replay stops on its first class
lassign [run replay $case/shrink/tiny.cfg -changes $work/plan -out $work/shrink] code output
puts $output
check "replay of a too short stretch exits 2" {$code == 2} $code
check "replay of a too short stretch names a ctl class" {[string match "*class ctl:*" $output]}
check "replay of a too short stretch writes nothing" {![file exists $work/shrink]}

# a macro moved over the tile's pins stops the replay
file mkdir $work/shadow
foreach name {tiny.cfg top.def hub.def ctl.def} {
  file copy $case/reshape/$name $work/shadow/$name
}
foreach name {top.v chip.sdc tile.v hub.v ctl.v} {
  file copy $case/$name $work/shadow/$name
}
write_text $work/shadow/tiny.cfg [string map {../ ""} [read_text $case/reshape/tiny.cfg]]
set tile [read_text $case/tile.def]
write_text $work/shadow/tile.def [string map {"FIXED ( 1728 540 ) N" "FIXED ( 4858 22000 ) N"} $tile]
lassign [run replay $work/shadow/tiny.cfg -changes $work/plan -out $work/shadow/out] code output
puts $output
check "replay into a shadow exits 2" {$code == 2} $code
check "replay into a shadow names the class" {[string match "*class*" $output]}
check "replay into a shadow writes nothing" {![file exists $work/shadow/out]}

# bad input stops the plan and writes nothing
file mkdir $work/turned
foreach name {tiny.cfg top.v chip.sdc tile.v hub.v ctl.v tile.def hub.def ctl.def} {
  file copy $case/$name $work/turned/$name
}
write_text $work/turned/top.def [string map {"( 0 0 ) N" "( 0 0 ) E"} [read_text $case/top.def]]
lassign [run plan $work/turned/tiny.cfg -out $work/turned/out] code output
puts $output
check "plan of a turned instance exits 2" {$code == 2} $code
check "plan of a turned instance names it" {[string match "*u_t0*" $output]}
check "plan of a turned instance writes nothing" {![file exists $work/turned/out]}

# every reader error names its object and kind
proc variant {name file from to} {
  global case work
  set dir $work/bad/$name
  file mkdir $dir
  foreach path [glob -directory $case *.v *.def *.cfg *.sdc *.lib] {
    file copy $path $dir
  }
  set text [read_text $dir/$file]
  check "bad input $name applies" {[string first $from $text] >= 0}
  write_text $dir/$file [string map [list $from $to] $text]
  return $dir/tiny.cfg
}
foreach {name file from to kind object} {
  turned top.def "( 0 0 ) N" "( 0 0 ) E" orientation u_t0
  no_port top.v ".done_o(done_t0)" ".done_o(done_t0), .bogus(rdy)" port bogus
  open_port top.v ", .done_o(done_t3)" "" port done_o
  width top.v ".ld_i(ld_t2)" ".ld_i(ld_t2[0])" port ld_i
  two_drivers top.v ".st_o(st_t1)" ".st_o(st_t0)" port st_t0
  constant top.v ".ld_i(ld_t2)" ".ld_i(2'b01)" port ld_i
  missing_file tiny.cfg "hub.v" "hub_missing.v" config hub_missing.v
  unplaced_macro tile.def "+ FIXED ( 1728 540 ) N" "" config rf
  track_start tile.def "TRACKS Y 12 DO 720 STEP 48 LAYER M4 ;" "TRACKS Y 12 DO 720 STEP 48 LAYER M4 ;\nTRACKS Y 36 DO 720 STEP 48 LAYER M4 ;" config "layer M4"
  track_pitch hub.def "TRACKS Y 2012 DO 360 STEP 48 LAYER M4 ;" "TRACKS Y 2012 DO 360 STEP 48 LAYER M4 ;\nTRACKS Y 2012 DO 180 STEP 96 LAYER M4 ;" config "layer M4"
  track_count ctl.def "TRACKS X 12 DO 288 STEP 48 LAYER M5 ;" "TRACKS X 12 DO 288 STEP 48 LAYER M5 ;\nTRACKS X 12 DO 200 STEP 48 LAYER M5 ;" config "layer M5"
  track_pitch_vertical tile.def "TRACKS X 12 DO 216 STEP 48 LAYER M5 ;" "TRACKS X 12 DO 216 STEP 48 LAYER M5 ;\nTRACKS X 12 DO 108 STEP 96 LAYER M5 ;" config "layer M5"
  unknown_cell tile.v "AND2x2_ASAP7_75t_R" "AND2x9_NOSUCH" config AND2x9_NOSUCH
  clock_port chip.sdc "get_ports clk" "get_ports clock" config clock
  unknown_host tiny.cfg "host clk u_ctl" "host clk u_nobody" config u_nobody
  inverter_buffer tiny.cfg "host clk u_ctl" "host clk u_ctl\noption buffer INVx1_ASAP7_75t_R" config INVx1_ASAP7_75t_R
  inverter_clock_buffer tiny.cfg "host clk u_ctl" "host clk u_ctl\noption clock_buffer INVx2_ASAP7_75t_R" config INVx2_ASAP7_75t_R
  no_function tiny.cfg "\nliberty " "\nliberty buffer_no_function.lib " config BUFx2_ASAP7_75t_R
  commented_buffer tiny.cfg "\nliberty " "\nliberty buffer_commented.lib " config BUFx2_ASAP7_75t_R
  nested_function tiny.cfg "\nliberty " "\nliberty buffer_nested_function.lib " config BUFx2_ASAP7_75t_R
  next_cell tiny.cfg "\nliberty " "\nliberty buffer_next_cell.lib " config BUFx2_ASAP7_75t_R
  no_output tiny.cfg "\nliberty " "\nliberty buffer_no_output.lib " config BUFx2_ASAP7_75t_R
} {
  set config [variant $name $file $from $to]
  set status [catch {kft::read_model $config} message options]
  check "bad input $name stops the reader as $kind" \
    {$status == 1 && [dict get $options -errorcode] eq [list KFT INPUT $kind]} $message
  check "bad input $name is named" {$status == 1 && [string first $object $message] >= 0} $message
}

# track patterns the reader accepts, with the tracks of the plain floorplan
set reference [kft::read_model $case/tiny.cfg]
foreach {name file from to master layer} {
  track_twice tile.def "TRACKS Y 12 DO 720 STEP 48 LAYER M4 ;" "TRACKS Y 12 DO 720 STEP 48 LAYER M4 ;\nTRACKS Y 12 DO 720 STEP 48 LAYER M4 ;" tile M4
  track_twice_vertical hub.def "TRACKS X 1012 DO 288 STEP 48 LAYER M5 ;" "TRACKS X 1012 DO 288 STEP 48 LAYER M5 ;\nTRACKS X 1012 DO 288 STEP 48 LAYER M5 ;" hub M5
  track_across tile.def "TRACKS X 9 DO 288 STEP 36 LAYER M4 ;" "TRACKS X 9 DO 288 STEP 36 LAYER M4 ;\nTRACKS X 30 DO 100 STEP 100 LAYER M4 ;" tile M4
  track_across_vertical ctl.def "TRACKS Y 12 DO 360 STEP 48 LAYER M5 ;" "TRACKS Y 12 DO 360 STEP 48 LAYER M5 ;\nTRACKS Y 30 DO 100 STEP 100 LAYER M5 ;" ctl M5
  track_interleaved tile.def "TRACKS Y 45 DO 128 STEP 270 LAYER M2 ;" "TRACKS Y 45 DO 128 STEP 270 LAYER M2 ;\nTRACKS Y 81 DO 128 STEP 270 LAYER M2 ;" tile M2
} {
  set config [variant $name $file $from $to]
  set status [catch {kft::read_model $config} message]
  check "input $name reads" {$status == 0} $message
  if {$status == 0} {
    set tracks [lsort -stride 2 [dict get $message masters $master tracks $layer]]
    check "input $name keeps the $layer tracks of $master" \
      {$tracks eq [lsort -stride 2 [dict get $reference masters $master tracks $layer]]} $tracks
  }
}

# Every cell of the LEF with pins A and Y alone is in the INVBUF Liberty, so a
# buffer that no Liberty defines needs a small Liberty of our own in place of
# the configured ones.
set liberty ""
regexp {\nliberty [^\n]*\\\n[^\n]*\n} [read_text $case/tiny.cfg] liberty
set config [variant unlisted_buffer tiny.cfg $liberty \
  "\nliberty buffer_function.lib\noption buffer BUFx4_ASAP7_75t_R\n"]
set status [catch {kft::read_model $config} message options]
check "bad input unlisted_buffer stops the reader as config" \
  {$status == 1 && [dict get $options -errorcode] eq {KFT INPUT config}} $message
check "bad input unlisted_buffer is named" \
  {$status == 1 && [string first BUFx4_ASAP7_75t_R $message] >= 0} $message

# buffers the reader accepts
foreach {name from to} [list \
  buffer_function "\nliberty " "\nliberty buffer_function.lib " \
  bare_function "\nliberty " "\nliberty buffer_bare_function.lib " \
  late_function "\nliberty " "\nliberty buffer_late_function.lib " \
  input_groups "\nliberty " "\nliberty buffer_input_groups.lib " \
  no_liberty $liberty "\n" \
  no_liberty_inverter $liberty "\noption buffer INVx1_ASAP7_75t_R\n"] {
  set config [variant $name tiny.cfg $from $to]
  set status [catch {kft::read_model $config} message]
  check "input $name reads" {$status == 0} $message
}

# gzip Liberty, made here from the plain files
foreach {name source accepted} {
  gzip_function buffer_late_function.lib 1
  gzip_inverter buffer_next_cell.lib 0
} {
  set config [variant $name tiny.cfg "\nliberty " "\nliberty $source.gz "]
  set handle [open [file dirname $config]/$source.gz wb]
  puts -nonewline $handle [zlib gzip [read_text $case/$source]]
  close $handle
  file delete [file dirname $config]/$source
  set status [catch {kft::read_model $config} message options]
  if {$accepted} {
    check "input $name reads" {$status == 0} $message
  } else {
    check "bad input $name stops the reader as config" \
      {$status == 1 && [dict get $options -errorcode] eq {KFT INPUT config}} $message
    check "bad input $name is named" \
      {$status == 1 && [string first BUFx2_ASAP7_75t_R $message] >= 0} $message
  }
}

# Stage buffers. The same chip with rows of ASAP7 sites in every floorplan
# and stages of at most 5 um, so the passes through the tiles and the
# column get stage buffers that the plan places.
file mkdir $work/staged
foreach path [glob -directory $case *.v *.def *.cfg *.sdc] {
  file copy $path $work/staged
}
write_text $work/staged/tiny.cfg "[read_text $case/tiny.cfg]option stage_length 5\n"
foreach master $masters {
  set text [read_text $work/staged/$master.def]
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  set rows {}
  for {set k 0} {$y0 + ($k + 1) * 270 <= $y1} {incr k} {
    lappend rows "ROW ROW_$k asap7sc7p5t $x0 [expr {$y0 + $k * 270}] [expr {$k % 2 ? "FS" : "N"}] DO [expr {($x1 - $x0) / 54}] BY 1 STEP 54 0 ;"
  }
  regsub {(DIEAREA [^;]*;\n)} $text "\\1[join $rows \n]\n" text
  write_text $work/staged/$master.def $text
}
lassign [run plan $work/staged/tiny.cfg -out $work/staged/plan] code output
puts $output
check "staged: plan exits 0" {$code == 0} $code

# every kft_stage is a fixed component of the pins DEF, an instance of the
# netlist and kept as written
proc stage_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  lmap line [split [read_text $file] \n] {
    expr {[string match "kft_stage *" $line] ? $line : [continue]}
  }
}
proc quoted {text} {
  regsub -all {[][\\.*+?(){}^$|]} $text {\\&}
}
set stages 0
set placed 1
set built 1
foreach master $masters {
  set dir $work/staged/plan
  if {![file exists $dir/$master.pins.def] || ![file exists $dir/$master.v] || ![file exists $dir/$master.dont_touch]} {
    set placed 0
    set built 0
    continue
  }
  set def [read_text $dir/$master.pins.def]
  regexp {DIEAREA \( (-?\d+) (-?\d+) \)} $def -> ox oy
  set netlist [read_text $dir/$master.v]
  set kept [split [read_text $dir/$master.dont_touch] \n]
  foreach line [stage_lines $dir/$master.changes.tcl] {
    incr stages
    set name [lindex $line 1]
    set options [lrange $line 2 end]
    lassign [dict get $options -at] x y
    set component "- $name BUFx2_ASAP7_75t_R + FIXED ( [expr {$ox + $x}] [expr {$oy + $y}] ) [dict get $options -orient] ;"
    if {[string first $component $def] < 0} {
      set placed 0
      puts "no component '$component' in $master.pins.def"
    }
    if {![regexp "BUFx2_ASAP7_75t_R\\s+\\\\?[quoted $name]\\s" $netlist] || "inst $name" ni $kept} {
      set built 0
      puts "$name is not an instance of $master.v kept in $master.dont_touch"
    }
  }
}
check "staged: the plan has stage buffers" {$stages > 0} $stages
check "staged: every stage is a fixed component of its pins DEF at its place" {$stages > 0 && $placed}
check "staged: every stage is an instance of its netlist, kept as written" {$stages > 0 && $built}
set status [catch {exec yosys -q -p "read_verilog $work/cells.v; read_verilog [lmap master $masters {file join $work staged plan $master.v}]\
  $work/staged/plan/top.v; hierarchy -check -top tiny; check -assert" 2>@1} output]
check "staged: planned top elaborates with every wire driven" {$status == 0} $output
lassign [run audit $work/staged/tiny.cfg -masters $work/staged/plan] code output
puts $output
check "staged: audit of the plan exits 0" {$code == 0} $code

# the replay on the same floorplans builds the same stages
proc component_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  lsort [regexp -all -inline -line {^- kft_\S+ .*;$} [read_text $file]]
}
lassign [run replay $work/staged/tiny.cfg -changes $work/staged/plan -out $work/staged/replay] code output
puts $output
check "staged: replay exits 0" {$code == 0} $code
foreach master $masters {
  set planned [component_lines $work/staged/plan/$master.pins.def]
  check "staged: replayed $master.pins.def has the plan's stage buffers" \
    {[component_lines $work/staged/replay/$master.pins.def] eq $planned} $planned
  check "staged: replayed $master.v equals the plan's" \
    {[file exists $work/staged/replay/$master.v] && [file exists $work/staged/plan/$master.v] &&
     [read_text $work/staged/plan/$master.v] eq [read_text $work/staged/replay/$master.v]}
}

# Passes that need stages on floorplans without rows stop the plan
file mkdir $work/rowless
foreach path [glob -directory $case *.v *.def *.sdc] {
  file copy $path $work/rowless
}
write_text $work/rowless/tiny.cfg "[read_text $case/tiny.cfg]option stage_length 5\n"
lassign [run plan $work/rowless/tiny.cfg -out $work/rowless/out] code output
puts $output
check "rowless: plan exits 2" {$code == 2} $code
check "rowless: the message names a stage buffer" {[regexp {kft_\S+_s1\M} $output]} $output
check "rowless: plan writes nothing" {![file exists $work/rowless/out]}

# A stage buffer moved by two rows, no longer fixed or left out is listed
# with its master and cell
foreach name {moved_stage unfixed_stage missing_stage} {
  if {![file isdirectory $work/staged/plan]} {
    check "$name: a staged plan to change" 0
    continue
  }
  file copy $work/staged/plan $work/staged/$name
  set text [read_text $work/staged/$name/tile.pins.def]
  set cell ""
  if {[regexp -indices {\n- (kft_\S+_s\d+\S*) BUFx2_ASAP7_75t_R \+ FIXED \( (-?\d+) (-?\d+) \)} $text -> span xs ys]} {
    set cell [string range $text {*}$span]
    if {$name eq "moved_stage"} {
      set text [string replace $text {*}$ys [expr {[string range $text {*}$ys] + 540}]]
    } elseif {$name eq "unfixed_stage"} {
      set at [string first "+ FIXED" $text [lindex $span 1]]
      set text [string replace $text $at [expr {$at + 6}] "+ PLACED"]
    } else {
      set start [expr {[lindex $span 0] - 2}]
      set text [string replace $text $start [string first "\n" $text [lindex $span 1]] ""]
      regexp {COMPONENTS (\d+) ;} $text -> count
      regsub {COMPONENTS \d+ ;} $text "COMPONENTS [expr {$count - 1}] ;" text
    }
    write_text $work/staged/$name/tile.pins.def $text
  }
  check "$name: a stage buffer of tile to change" {$cell ne ""}
  lassign [run audit $work/staged/tiny.cfg -masters $work/staged/$name] code output
  puts $output
  check "$name: audit exits 1" {$code == 1} $code
  check "$name: audit names the master and the cell" \
    {$cell ne "" && [regexp -line "tile.*[quoted $cell]|[quoted $cell].*tile" $output]} $output
}

# Escaped scalar ports. The tile declares its st_o bits as \st_o[0] and
# \st_o[1], as write_verilog gives ports made through OpenDB, and the top
# connects them by those names.
file mkdir $work/escaped
foreach path [glob -directory $case *.v *.def *.cfg *.sdc] {
  file copy $path $work/escaped
}
set edits {
  tile.v {module tile (clk, op_i, ld_i, st_o, done_o);} {module tile (clk, op_i, ld_i, \st_o[0] , \st_o[1] , done_o);}
  tile.v {output [1:0] st_o;} {output \st_o[0] ;
  output \st_o[1] ;}
  tile.v {.QN(st_o[0])} {.QN(\st_o[0] )}
  tile.v {.QN(st_o[1])} {.QN(\st_o[1] )}
}
foreach index {0 1 2 3} {
  lappend edits top.v ".st_o(st_t$index)" [format {.\st_o[0] (st_t%1$d[0]), .\st_o[1] (st_t%1$d[1])} $index]
}
set applied 1
foreach {file from to} $edits {
  set text [read_text $work/escaped/$file]
  set first [string first $from $text]
  if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
    set applied 0
  }
  write_text $work/escaped/$file [string map [list $from $to] $text]
}
check "escaped: every edit applies once" {$applied}

lassign [run plan $work/escaped/tiny.cfg -out $work/escaped/plan] code output
puts $output
check "escaped: plan exits 0" {$code == 0} $code
set planned [def_pins $work/escaped/plan/tile.pins.def]
check "escaped: the pins DEF spells the ports st_o\\\[0\\\] and st_o\\\[1\\\], as DEF does" \
  {[dict exists $planned {st_o\[0\]}] && [dict exists $planned {st_o\[1\]}]} [dict keys $planned]
set status [catch {exec yosys -q -p "read_verilog $work/cells.v;\
  read_verilog [lmap master $masters {file join $work escaped plan $master.v}] $work/escaped/plan/top.v;\
  hierarchy -check -top tiny; check -assert" 2>@1} output]
check "escaped: planned top elaborates with every wire driven" {$status == 0} $output

lassign [run replay $work/escaped/tiny.cfg -changes $work/escaped/plan -out $work/escaped/replay] code output
puts $output
check "escaped: replay exits 0" {$code == 0} $code
foreach master $masters {
  check "escaped: replayed $master.pins.def equals the plan's" \
    {[same_pins [def_pins $work/escaped/plan/$master.pins.def] [def_pins $work/escaped/replay/$master.pins.def]]}
  check "escaped: replayed $master.v equals the plan's" \
    {[file exists $work/escaped/replay/$master.v] && [file exists $work/escaped/plan/$master.v] &&
     [read_text $work/escaped/plan/$master.v] eq [read_text $work/escaped/replay/$master.v]}
}

lassign [run audit $work/escaped/tiny.cfg -masters $work/escaped/plan] code output
puts $output
check "escaped: audit of the plan exits 0" {$code == 0} $code

# Tile databases are written by a second OpenROAD, since this one holds the
# tile of the hook check. Each folder gets the plan's other layouts and top.v.
proc escaped_database {name netlist commands} {
  global work root
  set dir $work/escaped/$name
  file mkdir $dir
  foreach file {hub.pins.def ctl.pins.def top.v} {
    file copy $work/escaped/plan/$file $dir
  }
  set script [list [list lappend auto_path [file join $root src kft]] {package require kft}]
  foreach lef [dict get [kft::read_config $work/escaped/tiny.cfg] lef] {
    lappend script [list read_lef $lef]
  }
  lappend script [list read_verilog $netlist] {link_design tile} \
    [list read_def -floorplan_initialize $work/escaped/tile.def] {*}$commands [list write_db $dir/tile.odb]
  write_text $work/escaped/$name.tcl "[join $script \n]\n"
  set openroad openroad
  if {[info exists ::env(KFT_OPENROAD)]} {
    set openroad $::env(KFT_OPENROAD)
  }
  set status [catch {exec $openroad -no_init -no_splash -exit $work/escaped/$name.tcl 2>@1} output]
  check "escaped: $name: tile.odb is written" {$status == 0 && [file exists $dir/tile.odb]} \
    [join [lsearch -all -inline -regexp [split $output \n] {(?i)error}] "; "]
  lassign [run audit $work/escaped/tiny.cfg -masters $dir] code output
  puts $output
  return [list $code $output]
}

# OpenROAD reads \st_o[0] as the port st_o\[0\], and its DEF reader skips a
# pin that is named st_o[0], so the plan's pins DEF must go in as it is.
set text [read_text $work/escaped/plan/tile.pins.def]
lassign [escaped_database database $work/escaped/plan/tile.v \
  [list [list read_def -floorplan_initialize $work/escaped/plan/tile.pins.def]]] code output
check "escaped: audit of the planned database exits 0" \
  {$code == 0 && [string match "*: 0 of * not joined*" $output] && [string match "*: 0 differences*" $output]} $code

lassign [escaped_database hooked $work/escaped/tile.v \
  [list [list kft::apply_changes $work/escaped/plan/tile.changes.tcl -config $work/escaped/tiny.cfg -master tile]]] code output
check "escaped: audit of the hooked database exits 0" \
  {$code == 0 && [string match "*: 0 of * not joined*" $output] && [string match "*: 0 differences*" $output]} $code

# st_o[0] one M4 track up in the database
set moved ""
if {[regexp -indices {\n- st_o\\\[0\\\] [^;]*FIXED \( \d+ (\d+) \)} $text -> y]} {
  set moved [string replace $text {*}$y [expr {[string range $text {*}$y] + 48}]]
}
check "escaped: a st_o\[0\] pin to move" {$moved ne ""}
write_text $work/escaped/tile.moved.pins.def $moved
lassign [escaped_database moved $work/escaped/plan/tile.v \
  [list [list read_def -floorplan_initialize $work/escaped/tile.moved.pins.def]]] code output
check "escaped: audit of the moved pin exits 1" {$code == 1} $code
check "escaped: audit names the moved port st_o\[0\]" \
  {[regexp -line {^NET  \S+  .*\mu_t\d/st_o\[0\] does not touch } $output]}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
