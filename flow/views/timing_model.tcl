# Liberty model of the block at one corner, on the extracted wires
# Each corner is written in a session of its own. With several corners loaded, the fast model takes
# the slow clock-to-output, which would hide hold misses at the top.

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEW_DATABASE)

# The clock ports are left undriven, because the top counts its own driver into the clock arrival.
set ::timing_view 1
read_spef $::env(VIEW_SPEF)
read_constraints

# The port loads that the constraints set are timed right only once the wires are read again.
read_spef $::env(VIEW_SPEF)

report_wns
report_worst_slack -min
write_timing_model -library_name ittiri_cfr_$corner $::env(VIEW_OUT)
