# Timing of the metal revision's new paths at one corner: into and out of the flag's register and into
# the read data register of bit 13, after the whole layout's own reports
# LAYOUT_ODB, CORNER, PARASITICS, REPORT_DIR, SDC_FILE, CLOCK_ESTIMATE_LAYERS, FLAG_REGISTER

source [file join [file dirname [info script]] .. .. flow report_layout.tcl]

set flag [get_cells $::env(FLAG_REGISTER)]
set read_register [get_cells {u_regs.mailbox_read_data[13]$_DFFE_PP_}]
if {[llength $flag] != 1 || [llength $read_register] != 1} {
    puts "ERROR: the flag or the read data register is not in the layout"
    exit 1
}
set output $reports/patch_paths_$corner.rpt
set fields {slew cap fanout}
report_checks -path_delay max -to [get_pins -of_objects $flag -filter "direction == input"] -fields $fields -digits 1 > $output
report_checks -path_delay min -to [get_pins -of_objects $flag -filter "direction == input"] -fields $fields -digits 1 >> $output
report_checks -path_delay max -to [get_pins -of_objects $read_register -filter "direction == input"] -fields $fields -digits 1 >> $output
report_checks -path_delay min -to [get_pins -of_objects $read_register -filter "direction == input"] -fields $fields -digits 1 >> $output
report_checks -path_delay max -from $flag -fields $fields -digits 1 >> $output
report_checks -path_delay min -from $flag -fields $fields -digits 1 >> $output
puts "patch paths: $output"
