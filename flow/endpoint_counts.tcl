# Endpoints failing setup and within 50 ps of failing, appended to a summary report
proc report_endpoint_counts {report} {
    set failing 0
    set near 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50] {
        incr near
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    set summary [open $report a]
    puts $summary "endpoints failing $failing, within 50 ps $near"
    close $summary
}
