foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# VIA RESISTANCE
# The extraction rules carry no via resistance, and the technology LEF's via3 and via4 figures
# are far below the kit's. Every cut gets the kit's typical resistance per cut from its Magic
# extraction rules, at each RC corner alike.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
