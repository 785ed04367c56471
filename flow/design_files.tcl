lassign $argv design_json rtl_dir
if {[file exists $design_json]} {
    package require json
    set channel [open $design_json r]
    set design [json::json2dict [read $channel]]
    close $channel
    puts [join [dict get $design files] " "]
} else {
    set files [lsort [glob -nocomplain -directory $rtl_dir *.sv]]
    set packages [lsearch -all -inline -glob $files *_pkg.sv]
    set others [lsearch -all -inline -not -glob $files *_pkg.sv]
    puts [join [concat $packages $others] " "]
}
