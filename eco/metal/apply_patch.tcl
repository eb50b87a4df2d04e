# The metal revision's connections on the base layout, with the old wiring of every changed net removed
# but for the nets that keep it and gain a branch
# BASE_ODB, EDITS, CHANGED_NETS, BRANCH_NETS, EDITED_DEF, ROUTE_NETS, BRANCHES

foreach name {BASE_ODB EDITS CHANGED_NETS BRANCH_NETS EDITED_DEF ROUTE_NETS BRANCHES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [regsub -all {[][]} $name {\\&}]]
    }
    return $net
}

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lsort $names]
}

# Nets that keep their wiring and only gain pins: their pins before the edits
set list [open $::env(BRANCH_NETS)]
set branch_nets [split [string trim [read $list]] "\n"]
close $list
set branch_pins {}
foreach name $branch_nets {
    if {$name eq ""} {
        continue
    }
    set net [find_net $block $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "ERROR: branch net $name is not a wired net of the layout"
        exit 1
    }
    dict set branch_pins $name [pin_names $net]
}

source $::env(EDITS)

if {[llength [$block getInsts]] != $instances} {
    puts "ERROR: the edits changed the cell count from $instances to [llength [$block getInsts]]"
    exit 1
}

# A branch net keeps its wiring, and its new pins are listed for the router.
set branches [open $::env(BRANCHES) w]
set index 0
dict for {name before} $branch_pins {
    set net [find_net $block $name]
    set after [pin_names $net]
    set lost {}
    foreach pin $before {
        if {$pin ni $after} {
            lappend lost $pin
        }
    }
    set gained {}
    foreach pin $after {
        if {$pin ni $before} {
            lappend gained {*}$pin
        }
    }
    if {[llength $lost] || ![llength $gained]} {
        puts "ERROR: branch net $name lost [llength $lost] pins and gained [expr {[llength $gained] / 2}]"
        exit 1
    }
    puts $branches [join [list [$net getName] metal_branch_$index {*}$gained]]
    incr index
}
close $branches

# Nets left with one pin (an ID bit's own tie) keep no wiring and need no route.
set list [open $::env(CHANGED_NETS)]
set route [open $::env(ROUTE_NETS) w]
set routed 0
set cleared 0
foreach name [split [string trim [read $list]] "\n"] {
    if {[dict exists $branch_pins $name]} {
        continue
    }
    set net [find_net $block $name]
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
puts "changed nets: $routed to route, $index to branch, $cleared left with one pin"
write_def $::env(EDITED_DEF)
