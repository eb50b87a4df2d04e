# ECO revision on a copy of the base revision's routed database: BASE_ODB, ECO_RESULTS, ECO_REPORTS

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

# Reads a setting of the base flow from its configuration, so that the ECO repairs as the flow does
proc flow_setting {name} {
    set config [open flow/config.mk]
    set text [read $config]
    close $config
    if {![regexp -line "^(?:override )?(?:export )?$name\\s*:?=\\s*(.*)\$" $text -> value]} {
        error "flow/config.mk sets no $name"
    }
    return [string trim $value]
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Cells other than fillers, with master, place and orientation
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master]} {
            dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

# A cell outside every group may not be placed in a unit's region, so a cell that the ECO puts into
# one (a port cell beside its pin, a repair buffer) joins that unit's group.
proc join_region {block inst} {
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || [$inst getGroup] ne "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

# Detailed placement of the given cells alone: every other placed cell is locked meanwhile
proc place_only {block names} {
    set movable [dict create]
    foreach name $names {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Libraries: SS for setup, FF for hold, the SRAMs' typical view in both
set srams [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2\[12\]*] $srams] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Constraints of the ECO, with the trees built
set ::clock_tree_built 1
source eco/sample_share.sdc
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use [flow_setting DONT_USE_CELLS]

set start_cells [cell_snapshot $block]
set start_fillers [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict set start_fillers [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# Fillers out
# filler_placement at the end puts the same filler back into every gap that the ECO leaves as it was.
set filler_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        if {$master ni $filler_masters} {
            lappend filler_masters $master
        }
        odb::dbInst_destroy $inst
    }
}
puts "ECO: [dict size $start_fillers] fillers taken out ([join $filler_masters {, }])"

# Sample interface pins
# South edge, east half, on M5 like the base revision's other pins of the north and south edges. The
# order from the east end is the one agreed with the top: smp_ready, smp_valid, then smp_data from
# bit 0 westward. At a pitch of 25 M5 tracks (1.2 um) nine pins span two periods of the M5 supply
# straps, so one start track keeps every pin clear of the straps and each can be left straight north.
set sample_pins [concat smp_ready smp_valid [bus_bits smp_data 32]]
set pin_layer [$tech findLayer M5]
set pin_pitch [expr {25 * [$pin_layer getPitch]}]
set corner_clearance [expr {4 * [$block getDbUnitsPerMicron]}]

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
if {[[$clock_box getTechLayer] getName] ne "M5"} {
    error "clk is not on M5, so its pin gives no size for the sample pins"
}
set pin_width [$clock_box getDX]
set pin_height [$clock_box getDY]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_macros_end [$die xMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < [$core yMin] + $row_height} {
        set south_macros_end [expr {max($south_macros_end, [$box xMax])}]
    }
}
set west_limit [expr {max(([$die xMin] + [$die xMax]) / 2, $south_macros_end + $corner_clearance)}]
set east_limit [expr {[$die xMax] - $corner_clearance}]

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $pin_layer && [$box yMin] <= [$core yMin] + 1000} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {![llength $straps]} {
    error "no M5 supply strap reaches the south edge of the core"
}

proc under_strap {x straps half_width clearance} {
    foreach strap $straps {
        lassign $strap low high
        if {$x + $half_width + $clearance > $low && $x - $half_width - $clearance < $high} {
            return 1
        }
    }
    return 0
}

set positions {}
foreach start [lreverse [[$block findTrackGrid $pin_layer] getGridX]] {
    if {$start > $east_limit} {
        continue
    }
    set candidate {}
    foreach name $sample_pins {
        set x [expr {$start - [llength $candidate] * $pin_pitch}]
        if {[under_strap $x $straps [expr {$pin_width / 2}] [$pin_layer getPitch]]} {
            break
        }
        lappend candidate $x
    }
    if {[llength $candidate] == [llength $sample_pins]} {
        set positions $candidate
        break
    }
}
if {[llength $positions] < [llength $sample_pins] || [lindex $positions end] < $west_limit} {
    error "the sample pins do not fit between [microns $west_limit] and [microns $east_limit] um on the south edge"
}

set pin_table [open $reports/sample_pins.rpt w]
puts $pin_table "pin layer x_um y_um"
foreach name $sample_pins x $positions {
    set y [expr {[$die yMin] + $pin_height / 2}]
    place_pin -pin_name $name -layer M5 -location [list [microns $x] [microns $y]] \
        -pin_size [list [microns $pin_width] [microns $pin_height]]
    set bpins [[$block findBTerm $name] getBPins]
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $bpins] != 1 || [llength $boxes] != 1 || [[lindex $boxes 0] getTechLayer] ne $pin_layer
            || [[lindex $boxes 0] yMin] != [$die yMin]} {
        error "$name was not placed as one M5 shape on the south edge"
    }
    [lindex $bpins 0] setPlacementStatus FIRM
    puts $pin_table [format "%s M5 %.3f %.3f" $name [microns $x] [microns $y]]
}
close $pin_table
puts "ECO: sample pins from [microns [lindex $positions end]] to [microns [lindex $positions 0]] um on the south edge"

# Port cells beside their pins
# The output registers stay where they are, on their clock leaves and scan chains, and only the
# buffers between them and the pins move.
set port_cells {}
foreach name $sample_pins x $positions {
    set iterms [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "$name has [llength $iterms] cell pins on its net, where one port cell is expected"
    }
    set inst [[lindex $iterms 0] getInst]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [$core yMin]
    $inst setPlacementStatus PLACED
    join_region $block $inst
    lappend port_cells [$inst getName]
}
place_only $block $port_cells
check_placement -verbose

# Global routes of the whole design, for the estimates that repair works on
set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER] \
    -clock M4-[flow_setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER] 0.25
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The sample interface's own logic
# From smp_ready forward to the registers and SRAMs it reaches, and from each output pin back to
# its register. Repair may change these cells and their nets, and nothing else.
proc cone {net direction seen} {
    upvar $seen cells
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "back" && ![$iterm isOutputSignal])
                    || [$master isSequential] || [$master isBlock] || [dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "back" && [$other isInputSignal])} {
                    lappend nets $other_net
                }
            }
        }
    }
}
set interface [dict create]
foreach name $sample_pins {
    set bterm [$block findBTerm $name]
    cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}] interface
}
puts "ECO: [dict size $interface] cells in the sample interface's logic"

set interface_nets [dict create]
dict for {name inst} $interface {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set interface_nets [[$iterm getNet] getName] 1
        }
    }
}
set frozen_insts {}
set frozen_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $interface [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen_insts $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $interface_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}

# Repair as the base flow does after global routing: slew and capacitance with the same margins,
# setup at SS, hold at FF with the margin kept for extracted wires
global_route -start_incremental
repair_design -slew_margin [flow_setting SLEW_MARGIN] -cap_margin [flow_setting CAP_MARGIN]
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin [flow_setting CTS_HOLD_MARGIN] -verbose

foreach inst $frozen_insts {
    $inst setDoNotTouch 0
}
foreach net $frozen_nets {
    $net setDoNotTouch 0
}

# Cells that repair added, resized or moved, placed legally among the locked rest
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
        join_region $block $inst
    }
}
place_only $block $changed
check_placement -verbose

# Wires of every net on a changed cell or a moved pin are taken out, for the router to draw anew
set reroute [dict create]
foreach name [concat $changed $port_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach name $sample_pins {
    set net [[$block findBTerm $name] getNet]
    dict set reroute [$net getName] $net
}
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $changed] cells changed, [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Detailed route of the open nets; the rest is loaded as it stands
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas -report_file $reports/antennas.rpt]
if {$antenna_violations} {
    repair_antennas
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_violations [check_antennas -report_file $reports/antennas.rpt]
}

# Fillers back, supply pins joined
filler_placement $filler_masters
global_connect
check_placement -verbose

# Change count against the base revision
set end_cells [cell_snapshot $block]
set added 0
set moved 0
set resized 0
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[lrange $state 1 3] ne [list $x $y $orient]} {
        incr moved
    } elseif {[lindex $state 0] ne $master} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $start_cells] {if {[dict exists $end_cells $name]} continue; set name}]]
set fillers_changed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] && (![dict exists $start_fillers [$inst getName]]
            || [dict get $start_fillers [$inst getName]] ne [list $master {*}[$inst getLocation]])} {
        incr fillers_changed
    }
}
set summary [open $reports/changes.rpt w]
puts $summary "cells_added $added"
puts $summary "cells_moved $moved"
puts $summary "cells_resized $resized"
puts $summary "cells_removed $removed"
puts $summary "fillers_new_or_changed $fillers_changed"
puts $summary "nets_routed_again [dict size $reroute]"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts "ECO: added $added, moved $moved, resized $resized, removed $removed; $fillers_changed fillers new or changed"

# Final views, written as the base flow writes them: the database, then the DEF without routing
# obstructions, and the netlist without physical cells
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/6_final.v
