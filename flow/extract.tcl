read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CONTACT RESISTANCE
# The technology LEF gives the cuts no resistance, so the kit's typical contact and via
# resistances in ohms are set here, as sign-off's extraction sets them.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
foreach {corner rc} $::env(EXTRACT_CORNERS) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
