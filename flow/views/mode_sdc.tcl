# Constraints of one mode, written out as read on this layout

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
read_constraints
write_sdc -no_timestamp $::env(VIEW_OUT)
