# Timing of a layout at one corner on extracted wires against the ECO's budget: LAYOUT_ODB, CORNER, REPORT_DIR

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set srams [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2\[12\]*] $srams] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
source eco/sample_share.sdc
read_sdc constraints/func.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set reports $::env(REPORT_DIR)
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths_$corner.rpt
report_tns > $reports/summary_$corner.rpt
report_wns >> $reports/summary_$corner.rpt
report_worst_slack -max >> $reports/summary_$corner.rpt
report_worst_slack -min >> $reports/summary_$corner.rpt
report_tns -min >> $reports/summary_$corner.rpt
report_design_area >> $reports/summary_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$corner.rpt

# Sample interface
set sample_outputs [get_ports {smp_valid smp_data[*]}]
set sample_input [get_ports smp_ready]
set table [open $reports/sample_slack_$corner.rpt w]
puts $table "port setup_ps hold_ps"
foreach port [concat $sample_input [get_ports smp_valid] [get_ports smp_data*]] {
    puts $table [format "%s %.1f %.1f" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $table
report_checks -path_delay max -to $sample_outputs -digits 1 -fields {slew cap} > $reports/sample_paths_$corner.rpt
report_checks -path_delay max -from $sample_input -digits 1 -fields {slew cap} >> $reports/sample_paths_$corner.rpt
report_checks -path_delay min -to $sample_outputs -digits 1 >> $reports/sample_paths_$corner.rpt
report_checks -path_delay min -from $sample_input -digits 1 >> $reports/sample_paths_$corner.rpt
