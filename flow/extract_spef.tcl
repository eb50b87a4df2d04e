# Parasitics of a routed DEF by OpenROAD's extractor, as the sign-off reads them
# EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_CUTS (cut layer and ohms, in pairs), EXTRACT_RULES, EXTRACT_SPEF

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances come from the layout database that wrote the DEF, because the technology LEF has none.
foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
