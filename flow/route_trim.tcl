# Leaf trim of the clk tree on extracted wires, then the resized cells legalized and their nets routed again

global_route -start_incremental
# Extracted wires are written and read back as SPEF, as the final report does, so that every corner
# reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
read_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
source [file join [file dirname [info script]] clock_trim.tcl]
detailed_placement
global_route -end_incremental
if {[dict size $resized]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trim.rpt -verbose 1
}
