# Parasitics of the routed layout, extracted with the platform's rules

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(VIEW_DATABASE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_OUT)
