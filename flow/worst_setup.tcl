# The worst setup endpoints of a final layout at SS, on the sign-off run's extracted wires
# LAYOUT_ODB, SPEF, SDC_FILE, REPORT

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*] \
        $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# One path for each of the ten worst endpoints
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $::env(REPORT)
