# Placed timing at the slow corner, with the constraints' derates and uncertainty, and the placed views.
# Fails where check_setup finds an unconstrained endpoint, a missing delay, a loop or an unclocked register.

set platform $::env(FLOW_HOME)/platforms/asap7
set srams [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*] $srams] {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/setup_ends.rpt
report_tns > $reports/summary.rpt
report_wns >> $reports/summary.rpt
report_worst_slack -max >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt

source [file join [file dirname [info script]] endpoint_counts.tcl]
report_endpoint_counts $reports/summary.rpt
report_cell_usage > $reports/cells.rpt
check_setup -verbose > $reports/check_setup.rpt
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

set check [open $reports/check_setup.rpt]
set findings [string trim [read $check]]
close $check
if {$findings ne ""} {
    error "check_setup: $findings"
}
