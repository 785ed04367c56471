lassign $argv out_dir
set macros [lrange $argv 1 end]
set view_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {
    # Drop the 0.04 ns limit on address and mask pins, which no cell meets at the slow
    # corner. The wrappers drive these pins from a buf_8 beside the macro instead.
    set text [read_text $view_dir/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all {\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;} $text "" text]
    if {$count == 0} {
        error "$macro: no 0.04 ns max_transition found in its Liberty"
    }
    write_text $out_dir/$macro.lib $text

    # Give every input pin a gate area, so that antenna repair sees the nets into the macro.
    set text [read_text $view_dir/lef/$macro.lef]
    set count [regsub -all {(\n([ \t]*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
    if {$count == 0} {
        error "$macro: no input pin found in its LEF"
    }
    write_text $out_dir/$macro.lef $text
    puts "$macro: views written to $out_dir"
}
