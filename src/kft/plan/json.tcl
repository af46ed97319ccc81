# plan.json

package require json

namespace eval kft::planner {
  # Types: str, num, numstr (a number or an empty string), tcl (any value
  # as a string), {list T}, {map T} (object with any keys), {obj F T ...}
  variable hop_type {obj inst str master str kind str slot str in str out {list str} to {list str} from str}
  variable plan_type [list obj \
    version num \
    settings {obj pin_layers {map {list str}} pin_pitch num pin_spread num pin_length num shadow_depth num
      edge_margin num buffer str clock_buffer str tie_high {list str} tie_low {list str} hop_delay {map num} hop_wire {map num} tap_delay {map num}
      stage_length num clock_hop_delay {map num} clock_hop_wire {map num} clock_stage_delay {map num} corner_ratio num hold_reserve num output_reserve num clock_margin num clock_reference str block_environment str} \
    interfaces {list {obj id str a {obj inst str edge str} b {obj inst str edge str}
      axis str at num lo num hi num}} \
    nets [list map [list obj status str reason str bus str bit numstr path {list str} \
      hops [list list $hop_type] driver {list str} sinks {list {list str}} \
      route {obj root str edges {list {list str}} die_in str die_out {list {list str}}}]] \
    slots {map {map {obj kind str bus str index num width num bits {list numstr}
      entry {obj port str edge str} exits {list {obj port str edge str}} buffer str
      users {list {list str}}}}} \
    classes {map {obj layer str members {list {obj master str port str}}
      anchor {obj interface str ref str offset num} chip num}} \
    pins {map {map {obj edge str layer str class str pos num}}} \
    stages {map {map {obj from str to str length num buffer str cells {list {obj name str offset {list num} orient str}}}}} \
    ties {obj masters {list {obj master str port str value num}}
      top {list {obj inst str port str cell str x num y num net str}}} \
    budgets {map budget} \
    notes {obj dedicated {list {obj net str inst str}} warnings {list str} spread num
      restaged {list {obj master str buffer str}}
      previous {obj nets {obj kept num planned num}
        masters {map {obj kept num moved {list str} added {list str} removed {list str}}}}}]
}

proc kft::planner::json_value {type value indent} {
  set kind [lindex $type 0]
  set inner "$indent  "
  switch -- $kind {
    str - tcl {
      return [json_string $value]
    }
    num {
      if {[string is double -strict $value]} {
        return $value
      }
      return [json_string $value]
    }
    numstr {
      if {[string is integer -strict $value]} {
        return $value
      }
      return [json_string $value]
    }
    list {
      if {[llength $value] == 0} {
        return {[]}
      }
      set parts [lmap item $value {json_value [lindex $type 1] $item $inner}]
      if {[lindex $type 1 0] in {str num numstr list}} {
        return "\[[join $parts {, }]\]"
      }
      return "\[\n$inner[join $parts ",\n$inner"]\n$indent\]"
    }
    map {
      if {[dict size $value] == 0} {
        return "{}"
      }
      set parts {}
      dict for {key item} $value {
        lappend parts "[json_string $key]: [json_value [lindex $type 1] $item $inner]"
      }
      return "{\n$inner[join $parts ",\n$inner"]\n$indent}"
    }
    budget {
      set parts {}
      dict for {key item} $value {
        if {$key eq "feed"} {
          lappend parts "[json_string $key]: [json_value {map {obj max num min num}} $item $inner]"
        } else {
          lappend parts "[json_string $key]: [json_value {obj max num min num} $item $inner]"
        }
      }
      if {[llength $parts] == 0} {
        return "{}"
      }
      return "{\n$inner[join $parts ",\n$inner"]\n$indent}"
    }
    obj {
      set parts {}
      foreach {field field_type} [lrange $type 1 end] {
        if {[dict exists $value $field]} {
          lappend parts "[json_string $field]: [json_value $field_type [dict get $value $field] $inner]"
        }
      }
      if {[llength $parts] == 0} {
        return "{}"
      }
      if {[llength $parts] <= 8 && [string length [join $parts]] < 100} {
        return "{[join $parts {, }]}"
      }
      return "{\n$inner[join $parts ",\n$inner"]\n$indent}"
    }
  }
  error "unknown JSON type $type"
}

proc kft::planner::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t \r \\r} $text]\""
}

proc kft::plan_to_json {plan} {
  variable ::kft::planner::plan_type
  return "[kft::planner::json_value $plan_type $plan {}]\n"
}

proc kft::plan_from_json {text} {
  if {[catch {json::json2dict $text} plan]} {
    kft::planner::input_error config "plan.json cannot be parsed: $plan"
  }
  if {[catch {dict get $plan version} version] || $version != 1} {
    kft::planner::input_error config "plan.json is not a version 1 plan"
  }
  return $plan
}

proc kft::write_plan_json {plan file} {
  kft::planner::write_file $file [kft::plan_to_json $plan]
}

proc kft::planner::write_file {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}
