# Structural top netlist with the masters as black boxes (run by yosys -c)

yosys -import
set arguments [list --top $::env(TOP) -D SYNTHESIS]
foreach module {lane lsu seq} {
    lappend arguments --blackboxed-module $module
}
read_slang {*}$arguments {*}$::env(TOP_FILES)
hierarchy -top $::env(TOP)
select -module $::env(TOP)
write_verilog -noattr -selected $::env(OUT).raw

# Each master is synthesized with the top's values, so the instances drop their
# parameter lists, which OpenROAD's reader does not take.
set file [open $::env(OUT).raw]
set text [read $file]
close $file
regsub -all {\s*#\(\s*(\.\w+\([^()]*\),?\s*)*\)} $text "" text
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
file delete $::env(OUT).raw
