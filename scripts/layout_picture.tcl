# Usage: openroad -exit scripts/layout_picture.tcl, with DEF_FILE, IMAGE_FILE and VIEW_DIR set
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# LOOK
# Supply straps and met5 are hidden, so macros, cells and signal wires show.
save_image -width 1600 \
    -display_option {Layers/met5 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
