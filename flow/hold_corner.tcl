# Hold of a routed layout at one corner, on given extracted wires, in a session of its own as the
# sign-off reads it
# HOLD_CORNER (SS, TT or FF), HOLD_LIBS, HOLD_DATABASE, HOLD_SDC, HOLD_SPEF, HOLD_ENDPOINTS

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

# Worst endpoints, one path each
set paths [find_timing_paths -path_delay min -group_path_count $::env(HOLD_ENDPOINTS) -endpoint_path_count 1 \
    -sort_by_slack]
if {![llength $paths]} {
    error "no hold check at $::env(HOLD_CORNER)"
}
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 $::env(HOLD_ENDPOINTS)-1]

# Setup beside it, since hold repair can take setup slack
set setup [lmap path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {get_property $path slack}]
if {![llength $setup]} {
    error "no setup check at $::env(HOLD_CORNER)"
}
puts [format "Hold at %s: worst %.2f ps, setup worst %.2f ps" $::env(HOLD_CORNER) [lindex $rows 0 0] \
    [tcl::mathfunc::min {*}$setup]]
foreach row $rows {
    lassign $row slack endpoint startpoint
    puts [format "  %8.2f ps  %s from %s" $slack $endpoint $startpoint]
}
