# Routing of the changed nets of a metal-only change, with every other wire held as it is
# LEF_FILES, EDITED_DEF, NET_LIST, MIN_LAYER, MAX_LAYER, THREADS, OUTPUT_DEF, REPORT_DIR, GUIDE_MARGIN

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

foreach name {LEF_FILES EDITED_DEF NET_LIST MIN_LAYER MAX_LAYER THREADS OUTPUT_DEF REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set guide_margin [expr {[info exists ::env(GUIDE_MARGIN)] ? $::env(GUIDE_MARGIN) : 2}]
set reports $::env(REPORT_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

# Design
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(EDITED_DEF)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

# Changed nets
# The list holds names as the DEF writes them, escapes and all.
set changed {}
set list_file [open $::env(NET_LIST)]
foreach line [split [read $list_file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet [regsub -all {\\(.)} $name {\1}]]
    if {$net eq "NULL"} {
        fail "changed net $name is not in the design"
    }
    if {[$net isSpecial]} {
        fail "changed net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        fail "changed net $name still has wiring: remove it from the edited DEF"
    }
    dict set changed [$net getName] $net
}
close $list_file
if {[dict size $changed] == 0} {
    fail "$::env(NET_LIST) lists no net"
}
puts "changed nets: [dict size $changed]"

# Every other wired net as special wiring, shape for shape
# The router moves and reroutes wires of ordinary nets near its work, whatever their wire type or
# dont_touch, but takes special wiring as fixed, so each held net's wire becomes special boxes.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_boxes 0
set unwired {}
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unwired [$net getName]
        }
        $net setSpecial
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "held nets: $held, as $held_boxes special boxes"
if {[llength $unwired]} {
    fail "[llength $unwired] unlisted nets with several pins have no wiring, such as [lrange $unwired 0 9]"
}

# Global route of the changed nets alone
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_route -verbose

# Guides widened by GUIDE_MARGIN gcells on each side, for the detours that the held wires force
set die [$block getDieArea]
set pitch [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set margin [expr {$guide_margin * $pitch}]
set guides 0
dict for {name net} $changed {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] [$guide isConnectedToTerm] \
            [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
            [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]]
        odb::dbGuide_destroy $guide
    }
    if {![llength $boxes]} {
        fail "global route left $name without a guide"
    }
    foreach box $boxes {
        lassign $box layer via_layer congested to_term x_min y_min x_max y_max
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
        $guide setIsConnectedToTerm $to_term
    }
    incr guides [llength $boxes]
}
puts "guides: $guides, widened by $margin on each side"

# Detailed route
set drc_report $reports/route_patch_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
    -no_timing -verbose 1

# Checks: no cell added, every changed net routed and whole, no violation left
set failures 0
if {[llength [$block getInsts]] != $instances_before} {
    puts "FAIL cells: [llength [$block getInsts]] after routing, $instances_before before"
    incr failures
}
if {![file exists $drc_report]} {
    fail "the router wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router violations: $violations"
if {$violations} {
    puts "FAIL router violations: $violations, see $drc_report"
    incr failures
}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        puts "FAIL unrouted: $name"
        incr failures
    }
}
set faults [check_wiring -verbose]
puts "wiring faults: $faults"
if {$faults} {
    puts "FAIL wiring faults: $faults"
    incr failures
}
if {$failures} {
    fail "$failures checks failed"
}

write_def $::env(OUTPUT_DEF)
