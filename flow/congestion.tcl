# Global route of the placed design, without timing: overflow at the channel mouths and beside the M7 bands

read_db $::env(PLACED_ODB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
