# Loads the tool's package, so a planted fault that breaks parsing shows as no build
lappend auto_path [file join [pwd] src kft]
package require kft
foreach file [glob src/kft/plan/*.tcl src/kft/io/*.tcl] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![info complete $text]} {
        puts "incomplete Tcl in $file"
        exit 1
    }
}
