lassign $argv source_file target_file pin_name table_names shift
if {$shift eq ""} {
    puts stderr "usage: shift_arc.tcl VIEW.lib BAD.lib PIN TABLES SHIFT_NS"
    exit 2
}

set channel [open $source_file]
set lines [split [read $channel] \n]
close $channel

# PIN AND ITS LATE GROUP
set pin_at [lsearch -exact $lines "    pin(\"$pin_name\") \{"]
if {$pin_at < 0} {
    puts stderr "no pin $pin_name in $source_file"
    exit 1
}

# The view keeps its early times in the groups with an sdf_cond, so the late group is the
# one without it.
set group_at -1
set last [llength $lines]
for {set index $pin_at} {$index < $last && [lindex $lines $index] ne "    \}"} {incr index} {
    set line [lindex $lines $index]
    if {$line eq "      timing() \{"} {
        set start $index
        set conditional 0
    } elseif {[string match "*sdf_cond :*" $line]} {
        set conditional 1
    } elseif {$line eq "      \}" && [info exists start]} {
        if {!$conditional} {
            set group_at $start
            break
        }
        unset start
    }
}
if {$group_at < 0} {
    puts stderr "$pin_name has no timing group without an sdf_cond"
    exit 1
}

# TABLES
foreach table_name $table_names {
    set table_at -1
    for {set index $group_at} {$index < $last && [lindex $lines $index] ne "      \}"} {incr index} {
        if {[regexp "^ +$table_name\\(" [lindex $lines $index]]} {
            set table_at $index
            break
        }
    }
    if {$table_at < 0} {
        puts stderr "the late group of $pin_name has no $table_name table"
        exit 1
    }
    set shifted 0
    for {set index [expr {$table_at + 1}]} {$index < $last} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} break
        set values [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}]
        lset lines $index "$head[join $values ,]$tail"
        incr shifted [llength $values]
        if {[string match "*);" $line]} break
    }
    if {!$shifted} {
        puts stderr "the $table_name table of $pin_name holds no values"
        exit 1
    }
    puts "$pin_name $table_name: $shifted values shifted by $shift ns"
}

set channel [open $target_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "written to $target_file"
