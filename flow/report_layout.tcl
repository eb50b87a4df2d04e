# Timing of a layout after the clock tree at one corner, with its clock trees, limits and cells.
# LAYOUT_ODB, CORNER (slow or fast), PARASITICS (placement or extracted), REPORT_DIR, SDC_FILE

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $::env(CORNER)]
set srams [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2*] $srams] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set reports $::env(REPORT_DIR)
file mkdir $reports
set corner $::env(CORNER)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths_$corner.rpt
report_tns > $reports/summary_$corner.rpt
report_wns >> $reports/summary_$corner.rpt
report_worst_slack -max >> $reports/summary_$corner.rpt
report_worst_slack -min >> $reports/summary_$corner.rpt
report_tns -min >> $reports/summary_$corner.rpt
report_clock_latency > $reports/clocks_$corner.rpt
report_clock_skew -setup >> $reports/clocks_$corner.rpt
report_clock_skew -hold >> $reports/clocks_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$corner.rpt
report_design_area >> $reports/summary_$corner.rpt
report_cell_usage -verbose > $reports/cells.rpt
