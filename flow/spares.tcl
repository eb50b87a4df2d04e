# Spare-cell pool: clusters on a staggered grid, fixed in place, inputs tied low

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cluster contents, in their order along the row
set cluster_cells {
    SDFHx1_ASAP7_75t_R register
    NAND2x1_ASAP7_75t_R nand
    NAND2x1_ASAP7_75t_R nand
    NOR2x1_ASAP7_75t_R nor
    NOR2x1_ASAP7_75t_R nor
    AND2x2_ASAP7_75t_R and
    OR2x2_ASAP7_75t_R or
    XOR2x1_ASAP7_75t_R xor
    XNOR2x1_ASAP7_75t_R xnor
    AO22x1_ASAP7_75t_R andor
    INVx1_ASAP7_75t_R inverter
    INVx1_ASAP7_75t_R inverter
    BUFx4_ASAP7_75t_R buffer
    TIELOx1_ASAP7_75t_R tie_low
    TIEHIx1_ASAP7_75t_R tie_high
}
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

set cluster_width 0
foreach {master_name kind} $cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is not in the library"
    }
    incr cluster_width [$master getWidth]
}

# Rows by their y, and the spans that fixed cells and hard blockages take out of each
set core [$block getCoreArea]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set taken [dict create]
proc take_span {y x_min x_max} {
    upvar taken taken
    dict lappend taken $y [list $x_min $x_max]
}
proc take_box {x_min y_min x_max y_max} {
    upvar rows rows
    upvar taken taken
    dict for {y spans} $rows {
        if {$y < $y_max && $y + $::spare_row_height > $y_min} {
            take_span $y $x_min $x_max
        }
    }
}
set ::spare_row_height $row_height

foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        take_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {y x_min x_max} {
    upvar taken taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span taken_min taken_max
        if {$x_min < $taken_max && $x_max > $taken_min} {
            return 0
        }
    }
    return 1
}

# Nearest free span of the cluster's width to a point: rows by distance, then sites outward from the point
proc find_place {x y width} {
    upvar rows rows
    upvar taken taken
    set best ""
    set best_distance ""
    dict for {row_y row_list} $rows {
        set row_distance [expr {abs($row_y + $::spare_row_height / 2 - $y)}]
        if {$best_distance ne "" && $row_distance >= $best_distance} {
            continue
        }
        foreach row $row_list {
            lassign $row row_min row_max orient site
            if {$row_max - $row_min < $width} {
                continue
            }
            set start [expr {$x - $width / 2}]
            set start [expr {max($row_min, min($row_max - $width, $start))}]
            set start [expr {$row_min + (($start - $row_min) / $site) * $site}]
            for {set step 0} {$step * $site <= $row_max - $row_min} {incr step} {
                foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$candidate < $row_min || $candidate + $width > $row_max} {
                        continue
                    }
                    set distance [expr {$row_distance + abs($candidate + $width / 2 - $x)}]
                    if {$best_distance ne "" && $distance >= $best_distance} {
                        continue
                    }
                    if {[span_free $row_y $candidate [expr {$candidate + $width}]]} {
                        set best [list $candidate $row_y $orient]
                        set best_distance $distance
                    }
                }
                if {$best_distance ne "" && $row_distance + $step * $site >= $best_distance} {
                    break
                }
            }
        }
    }
    return $best
}

# Staggered grid: centres at x0 + pitch (i + j), y0 + pitch (i - j), every centre whose diamond reaches the
# core, pulled onto the core's edge when it lies outside
set x_low [$core xMin]
set y_low [$core yMin]
set x_high [$core xMax]
set y_high [$core yMax]
set x0 [expr {$x_low + $pitch / 2}]
set y0 [expr {$y_low + $pitch / 2}]
set centres {}
set span [expr {($x_high - $x_low + $y_high - $y_low) / $pitch + 2}]
for {set i [expr {-$span}]} {$i <= $span} {incr i} {
    for {set j [expr {-$span}]} {$j <= $span} {incr j} {
        set x [expr {$x0 + $pitch * ($i + $j)}]
        set y [expr {$y0 + $pitch * ($i - $j)}]
        set outside [expr {max(0, $x_low - $x) + max(0, $x - $x_high) + max(0, $y_low - $y) + max(0, $y - $y_high)}]
        if {$outside >= $pitch} {
            continue
        }
        lappend centres [list [expr {max($x_low, min($x_high, $x))}] [expr {max($y_low, min($y_high, $y))}]]
    }
}

# Row sites, sampled every 2 um, for the clusters added where the grid's centres were moved
set sites {}
dict for {row_y row_list} $rows {
    foreach row $row_list {
        lassign $row row_min row_max
        for {set x $row_min} {$x <= $row_max} {incr x [expr {2 * $dbu}]} {
            lappend sites [list $x [expr {$row_y + $row_height / 2}]]
        }
    }
}
set site_distance [lrepeat [llength $sites] 1e30]

proc cover_sites {x y} {
    upvar sites sites
    upvar site_distance site_distance
    set index 0
    foreach site $sites {
        lassign $site site_x site_y
        set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$distance < [lindex $site_distance $index]} {
            lset site_distance $index $distance
        }
        incr index
    }
}

# Clusters
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]
set index 0
set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]
while {[llength $centres]} {
    set centres [lassign $centres centre]
    lassign $centre x y
    set place [find_place $x $y $cluster_width]
    if {$place eq ""} {
        error "no free row for a spare cluster near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
    lassign $place left row_y orient
    take_span $row_y $left [expr {$left + $cluster_width}]

    set tie_net [odb::dbNet_create $block "spare_${index}_tie_low"]
    set count [dict create]
    set instances {}
    foreach {master_name kind} $cluster_cells {
        set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
        dict set count $kind [expr {$number + 1}]
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_$number"]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        lappend instances $inst

        if {$kind eq "register"} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SE] connect $scan_enable
            set output [odb::dbNet_create $block "spare_${index}_${kind}_${number}_out"]
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $output
            continue
        }
        if {$kind eq "tie_low"} {
            [$inst findITerm L] connect $tie_net
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    cover_sites [expr {[lindex $place 0] + $cluster_width / 2}] [expr {$row_y + $row_height / 2}]
    incr index

    # Once the grid is placed, a site left farther than the reach from every cluster gets one of its own
    if {![llength $centres]} {
        set farthest [lindex [lsort -real -decreasing -indices $site_distance] 0]
        if {[lindex $site_distance $farthest] > $reach} {
            lappend centres [lindex $sites $farthest]
        }
    }
}

global_connect
puts "Spare cells: $index clusters of [expr {[llength $cluster_cells] / 2}] cells, [expr {$index * [llength $cluster_cells] / 2}] in all"
