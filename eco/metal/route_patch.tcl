# Routing of the changed nets of a metal-only change, with every other wire held as it is
# LEF_FILES, EDITED_DEF, NET_LIST, MIN_LAYER, MAX_LAYER, THREADS, OUTPUT_DEF, REPORT_DIR, GUIDE_MARGIN,
# and BRANCHES where some nets keep their wiring and gain a branch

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

# Branches: the new pins of a net that keeps its wiring, with the net's pin nearest them, on a net of their
# own. The net's wiring is held like any other, so the branch reaches the shared pin beside the old via,
# at the spacing of another net, and the splice adds its wire to the net.
proc find_named {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [regsub -all {\\(.)} $name {\1}]]
    }
    return $object
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_boxes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

set branches 0
set shared_pins {}
if {[info exists ::env(BRANCHES)] && $::env(BRANCHES) ne ""} {
    set branch_file [open $::env(BRANCHES)]
    set branch_lines [split [string trim [read $branch_file]] "\n"]
    close $branch_file
    foreach line $branch_lines {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} {
            continue
        }
        if {[llength $words] < 4 || [llength $words] % 2} {
            fail "bad branch line: $line"
        }
        set sinks [lassign $words name temporary]
        set net [find_named Net $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            fail "branch net $name is not a wired net of the design"
        }
        if {[$block findNet $temporary] ne "NULL"} {
            fail "branch net $temporary is already in the design"
        }
        set branch [odb::dbNet_create $block $temporary]
        set points {}
        foreach {instance_name pin_name} $sinks {
            set instance [find_named Inst $instance_name]
            if {$instance eq "NULL"} {
                fail "branch pin $instance_name $pin_name is not in the design"
            }
            set iterm [$instance findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                fail "branch pin $instance_name $pin_name is not on $name"
            }
            $iterm disconnect
            $iterm connect $branch
            lappend points [centre $iterm]
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        # The shared pin is a cell pin on the lowest layer, so that only the net's via plates and cuts on it
        # need leaving out below.
        set lowest [[[$block getTech] findRoutingLayer 1] getName]
        set anchor ""
        set best ""
        foreach iterm [$net getITerms] {
            set boxes [pin_boxes $iterm]
            if {![llength $boxes] || [llength [lsearch -all -exact -not -index 0 $boxes $lowest]]} {
                continue
            }
            lassign [centre $iterm] anchor_x anchor_y
            set length [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
            if {$best eq "" || $length < $best} {
                set best $length
                set anchor $iterm
                set anchor_boxes $boxes
            }
        }
        if {$anchor eq ""} {
            fail "branch net $name has no pin of its own on $lowest left"
        }
        $anchor disconnect
        $anchor connect $branch
        dict set shared_pins [$net getName] $anchor_boxes
        puts "branch $temporary: [expr {[llength $sinks] / 2}] pins of $name, joined at\
            [[$anchor getInst] getName] [[$anchor getMTerm] getName]"
        dict set changed $temporary $branch
        incr branches
    }
}
puts "changed nets: [dict size $changed], $branches of them branches"

# Every other wired net as special wiring, shape for shape
# The router moves and reroutes wires of ordinary nets near its work, whatever their wire type or
# dont_touch, but takes special wiring as fixed, so each held net's wire becomes special boxes.
# On a pin shared with a branch the net's own pieces on the pin's layer, and the cuts of its vias there,
# are left out: the branch net owns the pin in this session, so the router would count them as a short, and
# a cut without its lower enclosure as a fault. A via's top plate stays, so the branch keeps off it at the
# spacing of another net. The splice puts the pieces back, and the whole-layout check of the patched DEF
# sees them.
proc on_pin {layer x_min y_min x_max y_max pin_boxes} {
    foreach box $pin_boxes {
        lassign $box pin_layer pin_x_min pin_y_min pin_x_max pin_y_max
        if {$layer eq $pin_layer && $x_min <= $pin_x_max && $x_max >= $pin_x_min && $y_min <= $pin_y_max
            && $y_max >= $pin_y_min} {
            return 1
        }
    }
    return 0
}

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_boxes 0
set left_out 0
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
    set pin_boxes [expr {[dict exists $shared_pins [$net getName]] ? [dict get $shared_pins [$net getName]] : {}}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set pieces {}
            set split 0
            foreach box [$via getBoxes] {
                set piece [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                if {[on_pin [[$box getTechLayer] getName] {*}[lrange $piece 1 end] $pin_boxes]} {
                    set split 1
                }
                if {[$box getTechLayer] eq [$via getTopLayer]} {
                    lappend pieces $piece
                }
            }
            if {!$split} {
                odb::dbSBox_create $special_wire $via $x $y NONE
                incr held_boxes
                continue
            }
            incr left_out
            foreach piece $pieces {
                odb::dbSBox_create $special_wire {*}$piece NONE
                incr held_boxes
            }
        } else {
            set box [$shape getBox]
            if {[on_pin [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_boxes]} {
                incr left_out
                continue
            }
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            incr held_boxes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "held nets: $held, as $held_boxes special boxes, $left_out pieces on shared pins left out"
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
