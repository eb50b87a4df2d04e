# The patched DEF as a database for the timing reports, once its wiring is whole and free of violations
# LEF_FILES, PATCHED_DEF, THREADS, OUTPUT_ODB, REPORT_DIR

foreach name {LEF_FILES PATCHED_DEF THREADS OUTPUT_ODB REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PATCHED_DEF)

# Opens and rule violations over the whole layout
set faults [check_wiring -verbose]
set drc_report $::env(REPORT_DIR)/patched_drc.rpt
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "wiring faults: $faults"
puts "rule violations: $violations"
if {$faults || $violations} {
    puts "ERROR: the patched layout has $faults wiring faults and $violations rule violations"
    exit 1
}

write_db $::env(OUTPUT_ODB)
