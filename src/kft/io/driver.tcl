# OpenROAD entry of bin/kahoolawe-ft

lappend auto_path [file dirname [file dirname [file normalize [info script]]]]
package require kft

set arguments {}
for {set i 0} {$i < $env(KFT_ARGC)} {incr i} {
  lappend arguments $env(KFT_ARG_$i)
}
exit [kft::main $arguments]
