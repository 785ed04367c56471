# Usage: openroad -exit scripts/layout_picture.tcl, with DEF_FILE, IMAGE_FILE and VIEW_DIR set,
# PICTURE_NETS=clock for a picture of the clock nets alone, and PICTURE_AREA as below
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# LOOK
# Supply straps and met5 are hidden, so macros, cells and signal wires show.
set options {
    -display_option {Layers/met5 false}
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
}

# The clock picture keeps the macros and the clock wires, with other nets and the cells'
# own li1 shapes hidden.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "clock"} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Reset false} \
        -display_option {Layers/li1 false}
}
# An area in um (PICTURE_AREA = "x1 y1 x2 y2") shows where a change went, beside the
# same area of the layout before it.
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
