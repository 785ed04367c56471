lassign $argv design_json field
package require json
set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel

switch $field {
    rtl {
        puts [join [dict get $design files] " "]
    }
    defines {
        set defines {}
        if {[dict exists $design defines]} {
            dict for {name value} [dict get $design defines] {
                lappend defines $name=$value
            }
        }
        puts [join $defines " "]
    }
    sdc {
        puts [join [dict get $design flow sdc] " "]
    }
    default {
        error "unknown field $field: rtl, defines or sdc"
    }
}
