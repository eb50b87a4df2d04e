# The metal revision's connections on the base layout, with the old wiring of every changed net removed
# BASE_ODB, EDITS, CHANGED_NETS, EDITED_DEF, ROUTE_NETS

foreach name {BASE_ODB EDITS CHANGED_NETS EDITED_DEF ROUTE_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

source $::env(EDITS)

if {[llength [$block getInsts]] != $instances} {
    puts "ERROR: the edits changed the cell count from $instances to [llength [$block getInsts]]"
    exit 1
}

# Nets left with one pin (an ID bit's own tie) keep no wiring and need no route.
set list [open $::env(CHANGED_NETS)]
set route [open $::env(ROUTE_NETS) w]
set routed 0
set cleared 0
foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [regsub -all {[][]} $name {\\&}]]
    }
    if {$net eq "NULL"} {
        puts "ERROR: changed net $name is not in the layout"
        exit 1
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $route [$net getName]
        incr routed
    } else {
        incr cleared
    }
}
close $list
close $route
puts "changed nets: $routed to route, $cleared left with one pin"
write_def $::env(EDITED_DEF)
