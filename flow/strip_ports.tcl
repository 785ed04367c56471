lassign $argv source_file target_file
set ports [lrange $argv 2 end]
set channel [open $source_file r]
set text [read $channel]
close $channel

# The port list runs from the first "(" after "module" to the first ");".
set head_start [string first "(" $text [string first "module" $text]]
set head_end [string first ");" $text $head_start]
set names {}
foreach name [split [string range $text [expr {$head_start + 1}] [expr {$head_end - 1}]] ","] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend names $name
    }
}
set text "[string range $text 0 $head_start][join $names {, }][string range $text $head_end end]"

# Each removed output is declared as a wire instead.
foreach port $ports {
    set pattern "\n(\[ \t\]*)output(\[ \t\]+\[^;\]*\[ \t\])[string map {[ \\[ ] \\]} $port];"
    if {[regsub -all $pattern $text "\n\\1wire\\2$port;" text] != 1} {
        error "$source_file: output $port is not declared once"
    }
}

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
