# Nets and routes over the partition graph

namespace eval kft::planner {}

# Checked endpoints of every net bit. Returns net to {driver {I P} sinks
# {{I P}...} bus B bit K status S reason R}, where a chip port is {{} PORT}.
proc kft::planner::check_nets {model} {
  set nets [dict create]
  set seen [dict create]
  set ports [get $model {} ports]
  foreach name [lsort -dictionary [dict keys [dict get $model nets]]] {
    set net [dict get $model nets $name]
    set driver [dict get $net driver]
    set sinks [get $net {} sinks]
    set bus [get $net $name bus]
    set bit [get $net {} bit]
    foreach terminal [linsert $sinks 0 $driver] role [linsert [lrepeat [llength $sinks] sink] 0 driver] {
      lassign $terminal inst port
      if {$inst eq ""} {
        if {![dict exists $ports $port]} {
          input_error port "net $name names chip port $port, which the chip lacks"
        }
        set want [expr {$role eq "driver" ? "input" : "output"}]
        if {[dict get $ports $port direction] ne $want} {
          input_error port "net $name: chip port $port is no chip $want"
        }
        continue
      }
      if {![dict exists $model instances $inst]} {
        input_error port "net $name names instance $inst, which the top lacks"
      }
      set master [dict get $model instances $inst master]
      if {![dict exists $model masters $master ports $port]} {
        input_error port "net $name names port $port of $inst, which master $master lacks"
      }
      set want [expr {$role eq "driver" ? "output" : "input"}]
      if {[dict get $model masters $master ports $port direction] ne $want} {
        input_error port "net $name: port $port of $inst ($master) is no $want"
      }
      if {[dict exists $seen $inst $port]} {
        input_error port "port $port of $inst is on nets [dict get $seen $inst $port] and $name"
      }
      dict set seen $inst $port $name
    }
    dict set nets $name [dict create driver $driver sinks $sinks bus $bus bit $bit status planned reason {}]
  }
  foreach inst [lsort -dictionary [dict keys [dict get $model instances]]] {
    set master [dict get $model instances $inst master]
    foreach port [lsort -dictionary [dict keys [dict get $model masters $master ports]]] {
      if {![dict exists $seen $inst $port]} {
        input_error port "port $port of $inst ($master) has no net"
      }
    }
  }
  return $nets
}

# Instances a net must reach, its root and its chip ports
proc kft::planner::net_terminals {model name net} {
  set ports [get $model {} ports]
  if {[llength [dict get $net sinks]] == 0} {
    return [dict create unplanned "has no sink"]
  }
  set instances {}
  foreach terminal [linsert [dict get $net sinks] 0 [dict get $net driver]] {
    if {[lindex $terminal 0] ne ""} {
      lappend instances [lindex $terminal 0]
    }
  }
  set reached [lsort -unique $instances]
  set chip {}
  foreach terminal [linsert [dict get $net sinks] 0 [dict get $net driver]] {
    lassign $terminal inst port
    if {$inst ne ""} {
      continue
    }
    set host [get $ports {} $port host]
    if {$host eq ""} {
      if {[llength $reached] == 1} {
        set host [lindex $reached 0]
      } elseif {[llength $reached] == 0} {
        return [dict create unplanned "joins chip ports only"]
      } else {
        input_error config "chip port $port reaches [llength $reached] partitions and has no host"
      }
    } elseif {![dict exists $model instances $host]} {
      input_error config "chip port $port has host $host, which the top lacks"
    }
    lappend chip [list $port $host [expr {$terminal eq [dict get $net driver] ? "in" : "out"}]]
    lappend instances $host
  }
  set instances [lsort -unique $instances]
  set driver [dict get $net driver]
  if {[lindex $driver 0] ne ""} {
    set root [lindex $driver 0]
  } else {
    set root [lindex [lsearch -inline -exact -index 0 $chip [lindex $driver 1]] 1]
  }

  # Two ports of one instance on one net would need a top wire between them
  set counts [dict create]
  foreach terminal [linsert [dict get $net sinks] 0 $driver] {
    if {[lindex $terminal 0] ne ""} {
      dict incr counts [lindex $terminal 0]
    }
  }
  dict for {inst count} $counts {
    if {$count > 1} {
      return [dict create unplanned "joins two ports of $inst"]
    }
  }
  if {[llength $reached] == 0} {
    return [dict create unplanned "joins chip ports only"]
  }
  return [dict create root $root instances $instances chip $chip unplanned {}]
}

proc kft::planner::graph {interfaces} {
  set adjacent [dict create]
  dict for {id interface} $interfaces {
    set b [dict get $interface b inst]
    if {$b eq "die"} {
      continue
    }
    set a [dict get $interface a inst]
    dict lappend adjacent $a [list $b $id]
    dict lappend adjacent $b [list $a $id]
  }
  return $adjacent
}

proc kft::planner::distances {adjacent source} {
  set distance [dict create $source 0]
  set queue [list $source]
  while {[llength $queue]} {
    set next {}
    foreach node $queue {
      foreach link [get $adjacent {} $node] {
        set other [lindex $link 0]
        if {![dict exists $distance $other]} {
          dict set distance $other [expr {[dict get $distance $node] + 1}]
          lappend next $other
        }
      }
    }
    set queue $next
  }
  return $distance
}

# Every shortest path between two instances, as lists of interface links
proc kft::planner::shortest_paths {adjacent source target limit} {
  set distance [distances $adjacent $target]
  if {![dict exists $distance $source]} {
    return {}
  }
  set paths [list [list $source {}]]
  set done {}
  while {[llength $paths]} {
    set next {}
    foreach path $paths {
      lassign $path node edges
      if {$node eq $target} {
        lappend done $edges
        continue
      }
      set d [dict get $distance $node]
      foreach link [lsort -index 1 [get $adjacent {} $node]] {
        lassign $link other id
        if {[get $distance -1 $other] == $d - 1 && [llength $next] < $limit} {
          lappend next [list $other [linsert $edges end [list $node $other $id]]]
        }
      }
    }
    set paths $next
  }
  return $done
}

proc kft::planner::connected {adjacent nodes} {
  set inside [dict create]
  foreach node $nodes {
    dict set inside $node 1
  }
  set start [lindex $nodes 0]
  set reached [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set node [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach link [get $adjacent {} $node] {
      set other [lindex $link 0]
      if {[dict exists $inside $other] && ![dict exists $reached $other]} {
        dict set reached $other 1
        lappend queue $other
      }
    }
  }
  return [expr {[dict size $reached] == [llength $nodes]}]
}

# Spanning trees of the subgraph on NODES, at most LIMIT of them
proc kft::planner::spanning_trees {adjacent nodes limit} {
  set inside [dict create]
  foreach node $nodes {
    dict set inside $node 1
  }
  set edges {}
  foreach node $nodes {
    foreach link [get $adjacent {} $node] {
      lassign $link other id
      if {[dict exists $inside $other] && [string compare $node $other] < 0} {
        lappend edges [list $node $other $id]
      }
    }
  }
  set edges [lsort -index 2 $edges]
  set trees {}
  spanning_step $nodes $edges 0 {} $limit trees
  return $trees
}

proc kft::planner::spanning_step {nodes edges index chosen limit trees_var} {
  upvar 1 $trees_var trees
  if {[llength $trees] >= $limit} {
    return
  }
  if {[llength $chosen] == [llength $nodes] - 1} {
    lappend trees $chosen
    return
  }
  if {$index >= [llength $edges]} {
    return
  }
  set edge [lindex $edges $index]
  lassign $edge u v
  # take the edge when it joins two parts
  set parts [dict create]
  foreach node $nodes {
    dict set parts $node $node
  }
  foreach e $chosen {
    set parts [merge_parts $parts [lindex $e 0] [lindex $e 1]]
  }
  if {[find_part $parts $u] ne [find_part $parts $v]} {
    spanning_step $nodes $edges [expr {$index + 1}] [linsert $chosen end $edge] $limit trees
  }
  # leave it out when the rest can still span
  set rest [concat $chosen [lrange $edges [expr {$index + 1}] end]]
  foreach e $rest {
    set parts [merge_parts $parts [lindex $e 0] [lindex $e 1]]
  }
  set root [find_part $parts [lindex $nodes 0]]
  foreach node $nodes {
    if {[find_part $parts $node] ne $root} {
      return
    }
  }
  spanning_step $nodes $edges [expr {$index + 1}] $chosen $limit trees
}

proc kft::planner::find_part {parts node} {
  while {[dict get $parts $node] ne $node} {
    set node [dict get $parts $node]
  }
  return $node
}

proc kft::planner::merge_parts {parts u v} {
  set a [find_part $parts $u]
  set b [find_part $parts $v]
  if {$a ne $b} {
    dict set parts $b $a
  }
  return $parts
}

proc kft::planner::combinations {list k} {
  if {$k == 0} {
    return [list {}]
  }
  set result {}
  for {set i 0} {$i <= [llength $list] - $k} {incr i} {
    foreach rest [combinations [lrange $list [expr {$i + 1}] end] [expr {$k - 1}]] {
      lappend result [linsert $rest 0 [lindex $list $i]]
    }
  }
  return $result
}

# Partitions that are not terminals. Beyond 16 of them only those within
# SLACK links of a shortest path between two terminals are tried, to keep
# the search small.
proc kft::planner::spare_partitions {adjacent terminals slack} {
  set others {}
  foreach node [lsort [dict keys $adjacent]] {
    if {$node ni $terminals} {
      lappend others $node
    }
  }
  if {[llength $others] <= 16} {
    return $others
  }
  set table [dict create]
  foreach t $terminals {
    dict set table $t [distances $adjacent $t]
  }
  set keep {}
  foreach node $others {
    set near 0
    foreach t1 $terminals {
      foreach t2 $terminals {
        if {$t1 ne $t2 && [dict exists $table $t1 $node] && [dict exists $table $t2 $node]
            && [dict get $table $t1 $node] + [dict get $table $t2 $node] <= [dict get $table $t1 $t2] + $slack} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend keep $node
    }
  }
  return $keep
}

# Every smallest tree over the terminals (capped), each a list of {u v id}
proc kft::planner::smallest_trees {adjacent terminals limit {root ""}} {
  if {$root ne ""} {
    set terminals [linsert [lsearch -all -inline -exact -not $terminals $root] 0 $root]
  }
  if {[llength $terminals] <= 1} {
    return [list {}]
  }
  if {[llength $terminals] == 2} {
    return [shortest_paths $adjacent {*}$terminals $limit]
  }
  set others [spare_partitions $adjacent $terminals 0]
  for {set k 0} {$k <= [llength $others]} {incr k} {
    set trees {}
    set star [path_tree $adjacent $terminals]
    if {[llength $star] == [llength $terminals] + $k - 1} {
      lappend trees $star
    }
    foreach extra [combinations $others $k] {
      set nodes [concat $terminals $extra]
      if {[connected $adjacent $nodes]} {
        lappend trees {*}[spanning_trees $adjacent $nodes [expr {$limit - [llength $trees]}]]
        if {[llength $trees] >= $limit} {
          break
        }
      }
    }
    if {[llength $trees]} {
      return $trees
    }
  }
  return {}
}

# Trees over the terminals with EXTRA links more than the smallest ones, in
# which every leaf is a terminal, so a partition that is not a terminal is
# always passed through
proc kft::planner::detour_trees {adjacent terminals extra limit {root ""}} {
  if {$root ne ""} {
    set terminals [linsert [lsearch -all -inline -exact -not $terminals $root] 0 $root]
  }
  set smallest [smallest_trees $adjacent $terminals 1]
  if {[llength $terminals] <= 1 || ![llength $smallest]} {
    return {}
  }
  set count [expr {[llength [lindex $smallest 0]] + $extra - [llength $terminals] + 1}]
  set others [spare_partitions $adjacent $terminals $extra]

  set trees {}
  foreach steiner [combinations $others $count] {
    set nodes [concat $terminals $steiner]
    if {![connected $adjacent $nodes]} {
      continue
    }
    foreach tree [spanning_trees $adjacent $nodes $limit] {
      set degree [dict create]
      foreach edge $tree {
        dict incr degree [lindex $edge 0]
        dict incr degree [lindex $edge 1]
      }
      set bare 0
      foreach node $steiner {
        if {[dict get $degree $node] < 2} {
          set bare 1
        }
      }
      if {!$bare} {
        lappend trees $tree
        if {[llength $trees] >= $limit} {
          return $trees
        }
      }
    }
  }
  return $trees
}

# Spanning trees of the subgraph on NODES whose every node lies at most
# DEPTH links from ROOT, at most LIMIT of them. Levels are laid out from
# the root, and every node picks its parent on the level above. The
# subsets of a wide level are many, so the work is bounded.
proc kft::planner::shallow_trees {adjacent nodes root depth limit} {
  set remaining [lsort [lsearch -all -inline -exact -not $nodes $root]]
  set trees {}
  set budget 20000
  shallow_step $adjacent [list $root] $remaining $depth {} $limit trees budget
  return $trees
}

proc kft::planner::shallow_step {adjacent level remaining depth edges limit trees_var budget_var} {
  upvar 1 $trees_var trees $budget_var budget
  if {[llength $trees] >= $limit || [incr budget -1] < 0} {
    return
  }
  if {![llength $remaining]} {
    lappend trees [lsort -index 2 $edges]
    return
  }
  if {$depth == 0} {
    return
  }

  # every node left must still be reached within the depth
  set left [dict create]
  foreach node $remaining {
    dict set left $node 1
  }
  set reached [dict create]
  set queue $level
  for {set step 0} {$step < $depth && [llength $queue]} {incr step} {
    set next {}
    foreach node $queue {
      foreach link [get $adjacent {} $node] {
        set other [lindex $link 0]
        if {[dict exists $left $other] && ![dict exists $reached $other]} {
          dict set reached $other 1
          lappend next $other
        }
      }
    }
    set queue $next
  }
  if {[dict size $reached] < [llength $remaining]} {
    return
  }

  # parents on this level of every node that can hang below it
  set parents [dict create]
  foreach node $level {
    foreach link [lsort -index 1 [get $adjacent {} $node]] {
      lassign $link other id
      if {[dict exists $left $other]} {
        dict lappend parents $other [list $node $id]
      }
    }
  }
  set below [lsort [dict keys $parents]]

  # subsets of the next level, the fullest first
  set count [llength $below]
  for {set mask [expr {(1 << $count) - 1}]} {$mask > 0 && $budget > 0} {incr mask -1} {
    incr budget -1
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
      if {$mask & (1 << $i)} {
        lappend chosen [lindex $below $i]
      }
    }
    set rest [lmap node $remaining {expr {$node in $chosen ? [continue] : $node}}]
    set links [list $edges]
    foreach node $chosen {
      set grown {}
      foreach partial $links {
        foreach parent [dict get $parents $node] {
          lassign $parent up id
          set edge [expr {[string compare $up $node] < 0 ? [list $up $node $id] : [list $node $up $id]}]
          lappend grown [linsert $partial end $edge]
        }
      }
      set links [lrange $grown 0 [expr {$limit - 1}]]
    }
    foreach partial $links {
      shallow_step $adjacent $chosen $rest [expr {$depth - 1}] $partial $limit trees budget
      if {[llength $trees] >= $limit || $budget <= 0} {
        return
      }
    }
  }
}

# Union of shortest paths from the first terminal to the others, each
# path taken through the nearest partition already in the tree
proc kft::planner::path_tree {adjacent terminals} {
  set root [lindex $terminals 0]
  set distance [distances $adjacent $root]
  set inside [dict create $root 1]
  set edges {}
  foreach target [lsort -command [list kft::planner::by_distance $distance] [lrange $terminals 1 end]] {
    set node $target
    while {![dict exists $inside $node]} {
      dict set inside $node 1
      set step {}
      foreach link [lsort -index 0 [get $adjacent {} $node]] {
        lassign $link other id
        if {[get $distance -1 $other] == [dict get $distance $node] - 1} {
          if {$step eq "" || [dict exists $inside $other]} {
            set step [list $other $id]
            if {[dict exists $inside $other]} {
              break
            }
          }
        }
      }
      lassign $step other id
      lappend edges [list $node $other $id]
      set node $other
    }
  }
  return $edges
}

proc kft::planner::by_distance {distance a b} {
  set d [expr {[dict get $distance $a] - [dict get $distance $b]}]
  if {$d} {
    return $d
  }
  return [string compare $a $b]
}

# Children of every node of a tree rooted at ROOT: node to {{child id}...}
proc kft::planner::root_tree {root edges} {
  set links [dict create]
  foreach edge $edges {
    lassign $edge u v id
    dict lappend links $u [list $v $id]
    dict lappend links $v [list $u $id]
  }
  set parent [dict create $root {}]
  set children [dict create]
  set order [list $root]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    dict set children $node {}
    foreach link [lsort -dictionary -index 0 [get $links {} $node]] {
      lassign $link other id
      if {![dict exists $parent $other]} {
        dict set parent $other [list $node $id]
        dict lappend children $node [list $other $id]
        lappend order $other
      }
    }
  }
  return [dict create parent $parent children $children order $order]
}

# The master edge of an instance on an interface
proc kft::planner::iface_edge {interfaces id inst} {
  set interface [dict get $interfaces $id]
  if {[dict get $interface a inst] eq $inst} {
    return [dict get $interface a edge]
  }
  return [dict get $interface b edge]
}

# Master-frame stretch of an interface on one instance, less the margin
proc kft::planner::iface_span {model interfaces id inst} {
  set interface [dict get $interfaces $id]
  set margin [um $model [dict get [settings $model] edge_margin]]
  set edge [iface_edge $interfaces $id $inst]
  lassign [along $model $inst $edge] a sigma
  set lo [expr {[dict get $interface lo] + $margin - $a}]
  set hi [expr {[dict get $interface hi] - $margin - $a}]
  if {$sigma < 0} {
    return [list [expr {-$hi}] [expr {-$lo}]]
  }
  return [list $lo $hi]
}

# Edges and stretches that one route asks of master ports: key
# MASTER|PORTBUS|in or |out to {edge E lo L hi H}
proc kft::planner::route_demands {model interfaces unit route} {
  set demands {}
  set tree [root_tree [dict get $route root] [dict get $route edges]]
  foreach net [dict get $unit nets] {
    set info [dict get $unit info $net]
    set ports [dict create]
    foreach sink [dict get $info sinks] {
      lassign $sink inst port
      if {$inst ne ""} {
        dict set ports $inst [list in $port]
      }
    }
    lassign [dict get $info driver] inst port
    if {$inst ne ""} {
      dict set ports $inst [list out $port]
    }
    dict for {inst role} $ports {
      lassign $role direction port
      set master [dict get $model instances $inst master]
      if {$direction eq "in"} {
        set via [lindex [dict get $tree parent $inst] 1]
        if {$via eq ""} {
          set via [get $route {} die_in]
        }
        set ids [list $via]
      } else {
        set ids [lmap child [dict get $tree children $inst] {lindex $child 1}]
        foreach out [get $route {} die_out] {
          if {[lindex $out 0] eq $inst} {
            lappend ids [lindex $out 1]
          }
        }
        if {[llength $ids] != 1} {
          continue
        }
      }
      set id [lindex $ids 0]
      if {$id eq ""} {
        continue
      }
      lassign [iface_span $model $interfaces $id $inst] lo hi
      lappend demands [list "$master|$port|$direction" [iface_edge $interfaces $id $inst] $lo $hi $inst]
    }
  }
  return $demands
}

proc kft::planner::demands_fit {state demands} {
  foreach demand $demands {
    lassign $demand key edge lo hi
    if {$lo > $hi} {
      return [list 0 $key]
    }
    if {[dict exists $state $key]} {
      lassign [dict get $state $key] e0 l0 h0
      if {$e0 ne $edge || max($lo, $l0) > min($hi, $h0)} {
        return [list 0 $key]
      }
      dict set state $key [list $edge [expr {max($lo, $l0)}] [expr {min($hi, $h0)}]]
    } else {
      dict set state $key [list $edge $lo $hi]
    }
  }
  return [list 1 {}]
}

proc kft::planner::demands_add {state demands} {
  foreach demand $demands {
    lassign $demand key edge lo hi
    if {[dict exists $state $key]} {
      lassign [dict get $state $key] e0 l0 h0
      dict set state $key [list $edge [expr {max($lo, $l0)}] [expr {min($hi, $h0)}]]
    } else {
      dict set state $key [list $edge $lo $hi]
    }
  }
  return $state
}

# Smallest trees of a clock or the reset release that the capped list
# may lack, the shallowest first: for the partitions of every smallest
# tree, the spanning trees of growing depth from the root
proc kft::planner::shallow_extra {adjacent instances root trees limit} {
  set seen [dict create]
  set sets {}
  foreach tree $trees {
    dict set seen [lsort [lmap edge $tree {lindex $edge 2}]] 1
    set nodes [list $root]
    foreach edge $tree {
      lappend nodes [lindex $edge 0] [lindex $edge 1]
    }
    set nodes [lsort -unique $nodes]
    if {$nodes ni $sets} {
      lappend sets $nodes
    }
  }
  set extra {}
  foreach nodes $sets {
    set inside [dict create]
    foreach node $nodes {
      dict set inside $node 1
    }
    set within [dict filter $adjacent script {node links} {dict exists $inside $node}]
    set reach [distances $within $root]
    set depth 0
    foreach inst $instances {
      set depth [expr {max($depth, [get $reach 0 $inst])}]
    }
    for {} {$depth < [llength $nodes] && [llength $extra] < $limit} {incr depth} {
      foreach tree [shallow_trees $within $nodes $root $depth $limit] {
        set key [lsort [lmap edge $tree {lindex $edge 2}]]
        if {![dict exists $seen $key] && [llength $extra] < $limit} {
          dict set seen $key 1
          lappend extra $tree
        }
      }
    }
  }
  return $extra
}

# Every choice of die-facing stretch for the chip ports of a unit
proc kft::planner::die_choices {interfaces unit limit} {
  set kept [dict get $unit kept]
  if {$kept ne ""} {
    return [list [dict create die_in [dict get $kept die_in] die_out [dict get $kept die_out]]]
  }
  set choices [list [dict create die_in {} die_out {}]]
  foreach chip [dict get $unit terminals chip] {
    lassign $chip port host direction
    set options [lsort [dict keys [dict filter $interfaces script {id interface} {
      expr {[dict get $interface a inst] eq $host && [dict get $interface b inst] eq "die"}
    }]]]
    if {[llength $options] == 0} {
      input_error gap "chip port $port is on $host, which does not face the die"
    }
    set next {}
    foreach choice $choices {
      foreach id $options {
        if {$direction eq "in"} {
          lappend next [dict replace $choice die_in $id]
        } else {
          lappend next [dict replace $choice die_out [linsert [dict get $choice die_out] end [list $host $id $port]]]
        }
      }
    }
    set choices [lrange $next 0 [expr {$limit - 1}]]
  }
  return $choices
}

# Routes for every net bit. Buses are routed as units, and units that share
# a master port are chosen together so that every master port keeps one
# edge and one stretch at every site.
proc kft::planner::route_nets {model geometry nets previous} {
  set interfaces [dict get $geometry interfaces]
  set shadows [dict get $geometry shadows]
  set adjacent [graph $interfaces]
  set limit 256

  set capacity [dict create]
  dict for {id interface} $interfaces {
    dict set capacity $id [interface_capacity $model $interface $shadows]
  }
  set load [dict create]

  # Clock nets are ranked by their estimated arrival, and nets that reach
  # every partition (the reset release) by the depth of their deepest site.
  set clock_ports [lmap clock [dict keys [get $model {} clocks]] {dict get $model clocks $clock port}]
  set everywhere [lsort [dict keys [dict get $model instances]]]
  set exchange [exchanging_sites $nets]

  # units of bits with the same bus and terminals
  set units [dict create]
  set routes [dict create]
  dict for {name net} $nets {
    set terminals [net_terminals $model $name $net]
    if {[dict get $terminals unplanned] ne ""} {
      dict set nets $name status unplanned
      dict set nets $name reason [dict get $terminals unplanned]
      continue
    }
    set kept [get $previous {} $name]
    set key [list [dict get $net bus] [dict get $terminals root] [dict get $terminals instances] \
      [dict get $terminals chip] $kept]
    if {![dict exists $units $key]} {
      dict set units $key [dict create nets {} info {} terminals $terminals kept $kept \
        width 0 bus [dict get $net bus] timed 0 clock 0 exchange {} joined {}]
    }
    lassign [dict get $net driver] inst port
    if {$inst eq "" && $port in $clock_ports} {
      set sites [dict get $terminals instances]
      set pairs [lmap pair $exchange {expr {[lindex $pair 0] in $sites && [lindex $pair 1] in $sites ? $pair : [continue]}}]
      dict set units $key timed 1
      dict set units $key clock 1
      dict set units $key exchange $pairs
    } elseif {[dict get $terminals instances] eq $everywhere} {
      dict set units $key timed 1
    }
    dict update units $key unit {
      dict lappend unit nets $name
      dict set unit info $name $net
      dict incr unit width
    }
  }

  # A new bit joins the kept bits of its bus when it has their terminals
  # and its ports are bits of the same master port buses, because the kept
  # route then serves it too. Without this a widened bus could leave its
  # new bits on another route and another edge.
  set kept_units [dict create]
  dict for {key unit} $units {
    if {[dict get $unit kept] eq ""} {
      continue
    }
    set least [lindex [lsort -dictionary [lmap {name net} [dict get $unit info] {connectivity $net}]] 0]
    dict for {name net} [dict get $unit info] {
      set shape [unit_shape $model $key $net]
      set entry [list $least $key]
      if {![dict exists $kept_units $shape]} {
        dict set kept_units $shape $entry
      } elseif {$entry ne [dict get $kept_units $shape]} {
        dict set kept_units $shape [lindex [lsort -dictionary -index 0 [list $entry [dict get $kept_units $shape]]] 0]
      }
    }
  }
  dict for {key unit} $units {
    if {[dict get $unit kept] ne ""} {
      continue
    }
    dict for {name net} [dict get $unit info] {
      set shape [unit_shape $model $key $net]
      if {![dict exists $kept_units $shape]} {
        continue
      }
      set target [lindex [dict get $kept_units $shape] 1]
      dict update units $target kept_unit {
        dict lappend kept_unit nets $name
        dict set kept_unit info $name $net
        dict incr kept_unit width
        dict lappend kept_unit joined $name
      }
      dict update units $key rest {
        dict set rest nets [lsearch -all -inline -exact -not [dict get $rest nets] $name]
        dict unset rest info $name
        dict incr rest width -1
      }
    }
    if {[dict get $units $key width] == 0} {
      dict unset units $key
    }
  }

  # candidates of every unit
  set candidates [dict create]
  dict for {key unit} $units {
    lassign [unit_candidates $interfaces $adjacent $unit $limit] choices list
    dict set units $key choices $choices
    dict set candidates $key $list
  }

  # units that share a master port bus are chosen together
  set owner [dict create]
  set group_of [dict create]
  dict for {key unit} $units {
    dict set group_of $key $key
  }
  dict for {key unit} $units {
    dict for {name net} [dict get $unit info] {
      foreach terminal [linsert [dict get $net sinks] 0 [dict get $net driver]] {
        lassign $terminal inst port
        if {$inst eq ""} {
          continue
        }
        set tag "[dict get $model instances $inst master]|[lindex [split_bit $port] 0]"
        if {[dict exists $owner $tag]} {
          set a [find_part $group_of [dict get $owner $tag]]
          set b [find_part $group_of $key]
          if {$a ne $b} {
            dict set group_of $b $a
          }
        } else {
          dict set owner $tag $key
        }
      }
    }
  }

  # Groups and their units go in the order of their connections, which a
  # rename of top nets leaves as it was
  set order_of [dict create]
  dict for {key unit} $units {
    set least [lindex [lsort -dictionary [lmap {name net} [dict get $unit info] {connectivity $net}]] 0]
    dict set order_of $key [list $least $key]
  }
  set groups [dict create]
  foreach entry [lsort -dictionary -index 0 [dict values $order_of]] {
    set key [lindex $entry 1]
    dict lappend groups [find_part $group_of $key] $key
  }

  # Groups without a choice go first, so the spare capacity that breaks
  # ties later already counts them.
  set fixed {}
  set free {}
  dict for {head members} $groups {
    set choice 0
    foreach key $members {
      if {[llength [dict get $candidates $key]] > 1} {
        set choice 1
      }
    }
    if {$choice} {
      lappend free $members
    } else {
      lappend fixed $members
    }
  }

  foreach members [concat $fixed $free] {
    set before $load
    set offered $candidates
    while 1 {
      # Kept units go first, so that a new unit, not a kept one, is left
      # over when no combination serves them all.
      set members [concat \
        [lmap key $members {expr {[dict get $units $key kept] ne "" ? $key : [continue]}}] \
        [lmap key $members {expr {[dict get $units $key kept] eq "" ? $key : [continue]}}]]
      set chosen [choose_group $model $interfaces $units $candidates $members capacity load]
      set split [joined_left_over $units $chosen]

      # Without a combination of shortest routes, a peer conflict stops the
      # planner. Otherwise every unit that is not kept is offered the trees
      # one and two links longer, and the group takes its cheapest
      # combination.
      if {![llength $split] && [peer_check $model $units $chosen]} {
        foreach key $members {
          set unit [dict get $units $key]
          if {[dict get $unit kept] ne ""} {
            continue
          }
          set terminals [dict get $unit terminals]
          set instances [dict get $terminals instances]
          set root [dict get $terminals root]
          foreach extra {1 2} {
            foreach edges [detour_trees $adjacent $instances $extra $limit $root] {
              foreach choice [dict get $unit choices] {
                dict lappend candidates $key [dict merge [dict create root $root edges $edges] $choice]
              }
            }
          }
        }
        set load $before
        set chosen [cheapest_group $model $interfaces $units $candidates $members capacity load]
        set split [joined_left_over $units $chosen]
        if {![llength $split]} {
          peer_check $model $units $chosen
        }
      }
      if {![llength $split]} {
        break
      }

      # The group is chosen again with each widened unit's new bits as a
      # unit of their own, so that no new bit costs a kept one its route.
      set load $before
      set candidates $offered
      foreach key $split {
        set unit [dict get $units $key]
        set names [dict get $unit joined]
        set rest [lmap name [dict get $unit nets] {expr {$name in $names ? [continue] : $name}}]
        set info [dict create]
        foreach name $names {
          dict set info $name [dict get $unit info $name]
        }
        dict set units $key [dict replace $unit nets $rest info [dict remove [dict get $unit info] {*}$names] \
          width [llength $rest] joined {}]
        set new [lreplace $key 4 4 joined]
        set unit [dict replace $unit nets $names info $info width [llength $names] kept {} joined {}]
        lassign [unit_candidates $interfaces $adjacent $unit $limit] choices list
        dict set units $new [dict replace $unit choices $choices]
        dict set candidates $new $list
        dict set offered $new $list
        lappend members $new
      }
    }

    dict for {key route} $chosen {
      if {[dict exists $route conflict]} {
        lassign [split [lindex [dict get $route conflict] 0] |] master bus
        foreach name [dict get $units $key nets] {
          dict set nets $name status unplanned
          dict set nets $name reason "no route gives $master port $bus one edge at every site"
        }
        continue
      }
      foreach name [dict get $units $key nets] {
        dict set routes $name $route
      }
    }
  }
  return [dict create nets $nets routes $routes capacity $capacity load $load]
}

# Die choices and candidate routes of a unit
proc kft::planner::unit_candidates {interfaces adjacent unit limit} {
  set terminals [dict get $unit terminals]
  set instances [dict get $terminals instances]
  set root [dict get $terminals root]
  set reach [distances $adjacent $root]
  foreach inst $instances {
    if {![dict exists $reach $inst]} {
      input_error gap "net [lindex [dict get $unit nets] 0] must cross from $root to $inst, which do not touch any chain of partitions"
    }
  }
  if {[dict get $unit kept] ne ""} {
    set trees [list [dict get $unit kept edges]]
  } else {
    set trees [smallest_trees $adjacent $instances $limit $root]
    if {[dict get $unit timed]} {
      set trees [concat $trees [shallow_extra $adjacent $instances $root $trees $limit]]
    }
  }
  set choices [die_choices $interfaces $unit $limit]
  set list {}
  foreach edges $trees {
    foreach choice $choices {
      lappend list [dict merge [dict create root $root edges $edges] $choice]
    }
  }
  return [list $choices $list]
}

# Kept units with new bits, once a group's choice leaves any kept unit
# over. The widened unit may win its route and push out another kept one,
# so every widened unit of the group is split then.
proc kft::planner::joined_left_over {units chosen} {
  set lost 0
  set widened {}
  dict for {key route} $chosen {
    set unit [dict get $units $key]
    if {[dict exists $route conflict] && [dict get $unit kept] ne ""} {
      set lost 1
    }
    if {[llength [dict get $unit joined]]} {
      lappend widened $key
    }
  }
  return [expr {$lost ? $widened : {}}]
}

# A unit key without its kept route, with the master port bus and role
# of every partition terminal of the net
proc kft::planner::unit_shape {model key net} {
  set ports {}
  lassign [dict get $net driver] inst port
  if {$inst ne ""} {
    lappend ports [list $inst out [lindex [split_bit $port] 0]]
  }
  foreach sink [dict get $net sinks] {
    lassign $sink inst port
    if {$inst ne ""} {
      lappend ports [list $inst in [lindex [split_bit $port] 0]]
    }
  }
  return [list {*}[lrange $key 0 3] [lsort $ports]]
}

# Stops the planner when a unit left over meets its own peer. Returns
# whether any unit was left over.
proc kft::planner::peer_check {model units chosen} {
  set late 0
  dict for {key route} $chosen {
    if {![dict exists $route conflict]} {
      continue
    }
    lassign [split [lindex [dict get $route conflict] 0] |] master bus
    if {[peer_conflict $model [dict get $units $key] $master]} {
      input_error peer "port $bus of master $master meets its own peer across different master edges at different sites ([lindex [dict get $route conflict] 1])"
    }
    set late 1
  }
  return $late
}

# The group's combination of least cost, where a unit may also be left
# over. Costs are compared in turn: bits of kept units left over, bits left
# over, bits times the links added to a smallest tree, and bits times the
# feed hops in masters placed more than once. Each unit's routes are tried
# cheapest first and then in rank order, and of combinations with equal cost
# the first found is taken.
proc kft::planner::cheapest_group {model interfaces units candidates members capacity_var load_var} {
  upvar 1 $capacity_var capacity $load_var load
  set copies [master_copies $model]

  set options [dict create]
  set first [dict create]
  set floor [dict create]
  foreach key $members {
    set unit [dict get $units $key]
    set width [dict get $unit width]
    set instances [dict get $unit terminals instances]
    set list [rank_candidates $model $interfaces $unit [dict get $candidates $key] $capacity $load]
    set least [tcl::mathfunc::min {*}[lmap route $list {llength [dict get $route edges]}]]

    # one route for every set of demands, the cheapest
    set best [dict create]
    set rank 0
    foreach route $list {
      set need [route_demands $model $interfaces $unit $route]
      if {$rank == 0} {
        dict set first $key $need
      }
      if {[lindex [demands_fit {} $need] 0]} {
        set feeds 0
        set nodes [list [dict get $route root]]
        foreach edge [dict get $route edges] {
          lappend nodes [lindex $edge 0] [lindex $edge 1]
        }
        foreach node [lsort -unique $nodes] {
          if {$node ni $instances && [dict get $copies [dict get $model instances $node master]] > 1} {
            incr feeds
          }
        }
        set cost [list 0 0 [expr {$width * ([llength [dict get $route edges]] - $least)}] [expr {$width * $feeds}]]
        set signature [lsort [lmap demand $need {lrange $demand 0 3}]]
        if {![dict exists $best $signature] || [cost_less $cost [lindex [dict get $best $signature] 0]]} {
          dict set best $signature [list $cost $rank $need $route]
        }
      }
      incr rank
    }
    set list [lsort -integer -index 1 [dict values $best]]
    set list [lsort -command cost_order $list]
    set kept [expr {[dict get $unit kept] ne ""}]
    lappend list [list [list [expr {$kept * $width}] $width 0 0] $rank {} {}]
    dict set options $key $list
    set low {}
    foreach part {0 1 2 3} {
      lappend low [tcl::mathfunc::min {*}[lmap option $list {lindex $option 0 $part}]]
    }
    dict set floor $key $low
  }

  # The least cost still to come after each unit bounds the search.
  set bound [list {0 0 0 0}]
  foreach key [lreverse $members] {
    set bound [linsert $bound 0 [cost_add [lindex $bound 0] [dict get $floor $key]]]
  }
  set search [dict create best {} best_cost {} budget 20000]
  cheapest_step $members 0 {} {0 0 0 0} {} $options $bound search

  set chosen [dict create]
  set state {}
  foreach key $members index [dict get $search best] {
    set option [lindex [dict get $options $key] $index]
    set need [lindex $option 2]
    set state [demands_add $state $need]
    dict set chosen $key [lindex $option 3]
  }

  # A search cut short can leave over a unit that still fits. A unit left
  # over names the port that its best ranked route finds taken.
  foreach key $members {
    if {[dict get $chosen $key] ne ""} {
      continue
    }
    foreach option [lrange [dict get $options $key] 0 end-1] {
      if {[lindex [demands_fit $state [lindex $option 2]] 0]} {
        set state [demands_add $state [lindex $option 2]]
        dict set chosen $key [lindex $option 3]
        break
      }
    }
  }
  foreach key $members {
    if {[dict get $chosen $key] ne ""} {
      continue
    }
    set bad [lindex [demands_fit $state [dict get $first $key]] 1]
    dict set chosen $key [left_over $state $bad]
  }
  add_loads $chosen $units load
  return $chosen
}

# Entry of a unit left over, naming the port it finds taken
proc kft::planner::left_over {state port} {
  set where ""
  if {[dict exists $state $port]} {
    set where "edge [lindex [dict get $state $port] 0] at other sites"
  }
  return [dict create conflict [list $port $where]]
}

# Interface loads of the chosen routes
proc kft::planner::add_loads {chosen units load_var} {
  upvar 1 $load_var load
  dict for {key route} $chosen {
    if {[dict exists $route conflict]} {
      continue
    }
    set width [dict get $units $key width]
    foreach edge [dict get $route edges] {
      dict incr load [lindex $edge 2] $width
    }
  }
}

proc kft::planner::cheapest_step {members position chosen cost state options bound search_var} {
  upvar 1 $search_var search
  if {$position >= [llength $members]} {
    if {[dict get $search best_cost] eq "" || [cost_less $cost [dict get $search best_cost]]} {
      dict set search best $chosen
      dict set search best_cost $cost
    }
    return
  }
  set key [lindex $members $position]
  set index 0
  foreach option [dict get $options $key] {
    dict incr search budget -1
    if {[dict get $search budget] < 0 && [dict get $search best_cost] ne ""} {
      return
    }
    lassign $option extra rank need
    set total [cost_add $cost $extra]
    set best [dict get $search best_cost]
    if {$best eq "" || [cost_less [cost_add $total [lindex $bound [expr {$position + 1}]]] $best]} {
      if {[lindex [demands_fit $state $need] 0]} {
        cheapest_step $members [expr {$position + 1}] [linsert $chosen end $index] $total \
          [demands_add $state $need] $options $bound search
      }
    }
    incr index
  }
}

proc kft::planner::cost_add {a b} {
  lmap x $a y $b {expr {$x + $y}}
}

proc kft::planner::cost_less {a b} {
  foreach x $a y $b {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

proc kft::planner::cost_order {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

# Driver and sinks of a net bit as INST/PORT, the driver first
proc kft::planner::connectivity {net} {
  set sinks [lsort -dictionary [lmap sink [dict get $net sinks] {join $sink /}]]
  return [list [join [dict get $net driver] /] {*}$sinks]
}

proc kft::planner::peer_conflict {model unit master} {
  dict for {name net} [dict get $unit info] {
    set masters {}
    foreach terminal [linsert [dict get $net sinks] 0 [dict get $net driver]] {
      if {[lindex $terminal 0] ne ""} {
        lappend masters [dict get $model instances [lindex $terminal 0] master]
      }
    }
    if {[llength [lsearch -all -exact $masters $master]] > 1} {
      return 1
    }
  }
  return 0
}

# Order of the candidates of one unit. A clock goes by its estimated
# arrival, the reset release by links and then the depth of its deepest
# site, any other net by links. Ties go to the most spare capacity on the
# fullest interface, then to the interface names.
proc kft::planner::rank_candidates {model interfaces unit list capacity load} {
  set width [dict get $unit width]
  set sites [dict get $unit terminals instances]
  set clock [dict get $unit clock]
  set copies [master_copies $model]
  set least [tcl::mathfunc::min {*}[lmap route $list {llength [dict get $route edges]}]]

  set ranked {}
  foreach route $list {
    set spare 1000000000
    set ids {}
    set used [lmap edge [dict get $route edges] {lindex $edge 2}]
    if {[dict get $route die_in] ne ""} {
      lappend used [dict get $route die_in]
    }
    foreach out [dict get $route die_out] {
      lappend used [lindex $out 1]
    }
    foreach id $used {
      lappend ids $id
      set spare [expr {min($spare, [dict get $capacity $id] - [get $load 0 $id] - $width)}]
    }

    # Links beyond the fewest come first for every net. A clock's smallest
    # trees all have as many links, so for a clock this only puts the
    # detour trees last.
    set links [expr {[llength [dict get $route edges]] - $least}]
    if {$clock} {
      set arrival [clock_estimate $model $interfaces $route]
      set latest 0.0
      foreach site $sites {
        set latest [expr {max($latest, [dict get $arrival $site])}]
      }
      set spread 0.0
      foreach pair [dict get $unit exchange] {
        set spread [expr {max($spread, abs([dict get $arrival [lindex $pair 0]] - [dict get $arrival [lindex $pair 1]]))}]
      }
      set keys [list $links [expr {round($latest)}] [expr {round($spread)}] \
        [repeated_tap_slots $model $interfaces $route $copies]]
    } else {
      set depth 0
      if {[dict get $unit timed]} {
        set depth [max_depth $route $sites]
      }
      set keys [list $links $depth 0 0]
    }
    lappend ranked [list {*}$keys $spare [join [lsort $ids] " "] $route]
  }
  set ranked [lsort -index 5 $ranked]
  set ranked [lsort -integer -decreasing -index 4 $ranked]
  foreach index {3 2 1 0} {
    set ranked [lsort -integer -index $index $ranked]
  }
  return [lmap entry $ranked {lindex $entry 6}]
}

# Links from the root of a route to the deepest of SITES
proc kft::planner::max_depth {route sites} {
  set tree [root_tree [dict get $route root] [dict get $route edges]]
  set level [dict create [dict get $route root] 0]
  foreach node [dict get $tree order] {
    foreach child [dict get $tree children $node] {
      dict set level [lindex $child 0] [expr {[dict get $level $node] + 1}]
    }
  }
  set depth 0
  foreach site $sites {
    set depth [expr {max($depth, [get $level 0 $site])}]
  }
  return $depth
}

proc kft::planner::master_copies {model} {
  set copies [dict create]
  dict for {inst info} [dict get $model instances] {
    dict incr copies [dict get $info master]
  }
  return $copies
}

# Pairs of sites that exchange data: one drives a net
# and the other holds a sink of it
proc kft::planner::exchanging_sites {nets} {
  set pairs [dict create]
  dict for {name net} $nets {
    set driver [lindex [dict get $net driver] 0]
    if {$driver eq ""} {
      continue
    }
    foreach sink [dict get $net sinks] {
      set site [lindex $sink 0]
      if {$site ne "" && $site ne $driver} {
        dict set pairs [lsort [list $driver $site]] 1
      }
    }
  }
  return [dict keys $pairs]
}

# Middle of an interface's stretch in the chip frame, in database units
proc kft::planner::iface_middle {interfaces id} {
  set interface [dict get $interfaces $id]
  set middle [expr {([dict get $interface lo] + [dict get $interface hi]) / 2.0}]
  if {[dict get $interface axis] eq "x"} {
    return [list [dict get $interface at] $middle]
  }
  return [list $middle [dict get $interface at]]
}

# Estimated slow clock arrival of every site of a clock route, before pins
# exist. Each hop runs from the middle of the stretch it enters by to the
# middle of the stretch it leaves by and costs c+ of that length.
proc kft::planner::clock_estimate {model interfaces route} {
  set settings [settings $model]
  set dbu [dict get $model dbu]
  set root [dict get $route root]
  set tree [root_tree $root [dict get $route edges]]
  set entry [dict create $root [dict get $route die_in]]
  set arrival [dict create $root 0.0]
  foreach node [dict get $tree order] {
    lassign [iface_middle $interfaces [dict get $entry $node]] x0 y0
    foreach child [dict get $tree children $node] {
      lassign $child other id
      lassign [iface_middle $interfaces $id] x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set cost [dict get [pair_cost $settings $length clock] max]
      dict set arrival $other [expr {[dict get $arrival $node] + $cost}]
      dict set entry $other $id
    }
  }
  return $arrival
}

# Distinct pairs of entry and exit master edge of a route's hops in masters
# placed more than once
proc kft::planner::repeated_tap_slots {model interfaces route copies} {
  set root [dict get $route root]
  set tree [root_tree $root [dict get $route edges]]
  set slots [dict create]
  foreach node [dict get $tree order] {
    set master [dict get $model instances $node master]
    if {[dict get $copies $master] < 2} {
      continue
    }
    set via [lindex [dict get $tree parent $node] 1]
    if {$via eq ""} {
      set via [dict get $route die_in]
    }
    set in [expr {$via eq "" ? "" : [iface_edge $interfaces $via $node]}]
    foreach child [dict get $tree children $node] {
      dict set slots [list $master $in [iface_edge $interfaces [lindex $child 1] $node]] 1
    }
  }
  return [dict size $slots]
}

proc kft::planner::choose_group {model interfaces units candidates members capacity_var load_var} {
  upvar 1 $capacity_var capacity $load_var load
  set ordered {}
  set demands [dict create]
  foreach key $members {
    set unit [dict get $units $key]
    set list [rank_candidates $model $interfaces $unit [dict get $candidates $key] $capacity $load]
    dict set ordered $key $list
    set index 0
    foreach route $list {
      dict set demands $key $index [route_demands $model $interfaces $unit $route]
      incr index
    }
  }

  # depth-first search over the candidates, with a bound on the work
  set budget 20000
  set result [choose_step $members 0 {} $ordered $demands budget]
  set chosen [dict create]
  if {$result ne "none"} {
    foreach key $members index $result {
      dict set chosen $key [lindex [dict get $ordered $key] $index]
    }
  } else {
    # keep what fits and name the port that does not
    set state {}
    foreach key $members {
      set found 0
      set first_conflict {}
      set index 0
      foreach route [dict get $ordered $key] {
        set need [dict get $demands $key $index]
        lassign [demands_fit $state $need] ok bad
        if {$ok} {
          set state [demands_add $state $need]
          dict set chosen $key $route
          set found 1
          break
        }
        if {$first_conflict eq ""} {
          set first_conflict $bad
        }
        incr index
      }
      if {!$found} {
        dict set chosen $key [left_over $state $first_conflict]
      }
    }
  }
  add_loads $chosen $units load
  return $chosen
}

proc kft::planner::choose_step {members position state ordered demands budget_var} {
  upvar 1 $budget_var budget
  if {$position >= [llength $members]} {
    return {}
  }
  set key [lindex $members $position]
  set count [llength [dict get $ordered $key]]
  for {set index 0} {$index < $count} {incr index} {
    if {[incr budget -1] < 0} {
      return none
    }
    set need [dict get $demands $key $index]
    if {![lindex [demands_fit $state $need] 0]} {
      continue
    }
    set rest [choose_step $members [expr {$position + 1}] [demands_add $state $need] $ordered $demands budget]
    if {$rest ne "none"} {
      return [linsert $rest 0 $index]
    }
  }
  return none
}
