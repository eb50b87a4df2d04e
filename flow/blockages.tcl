# Keep-outs around the macro rows, and the M7 tracks reserved for the branch sample buses

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set narrowest [expr {round((14 + 2 * $::env(MACRO_ROWS_HALO_X)) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# The rows' halo around each macro, as a blockage that global placement keeps out of too
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

# Gaps beside a macro that are too narrow for tapped rows get a placement blockage
foreach inst $macros {
    set box [$inst getBBox]
    set east [$core xMax]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]
            && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $east} {
            set east [$other_box xMin]
        }
    }
    if {$east > [$box xMax] && $east - [$box xMax] < $narrowest} {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] $east [$box yMax]
        puts "Placement blockage beside [$inst getName]: [expr {($east - [$box xMax]) / $dbu}] um"
    }
    if {[$box xMin] > [$core xMin] && [$box xMin] - [$core xMin] < $narrowest} {
        odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]
        puts "Placement blockage west of [$inst getName]"
    }
}

# Channel mouths: one channel width in front of each pin edge (west in R0 and MX, east in MY and R180)
set mouths {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        lappend mouths [list [expr {[$box xMin] - $channel}] [$box xMin]]
    } else {
        lappend mouths [list [$box xMax] [expr {[$box xMax] + $channel}]]
    }
}

# Stretches of the core width clear of every mouth, with 1 um to spare on each side
set margin [expr {round(1.0 * $dbu)}]
set free {}
set x [$core xMin]
foreach mouth [lsort -integer -index 0 $mouths] {
    lassign $mouth low high
    if {$low - $margin > $x} {
        lappend free [list $x [expr {$low - $margin}]]
    }
    set x [expr {max($x, $high + $margin)}]
}
if {[$core xMax] > $x} {
    lappend free [list $x [$core xMax]]
}

# M7 bands, one between each pair of M7 supply straps where the stretch is clear of the mouths.
# Narrow bands between straps keep every point of the grid within a few um of an M7 strap, where
# wide bands left the outgoing stack 4% down on static IR drop.
set needed [expr {round($::env(M7_RESERVED_SHARE) * [$core dx])}]
set m7 [[ord::get_db_tech] findLayer M7]
set strap_pitch [expr {round($::env(M7_STRAP_PITCH) * $dbu)}]
set strap_width [expr {round($::env(M7_STRAP_WIDTH) * $dbu)}]
set band_margin [expr {round($::env(M7_BAND_MARGIN) * $dbu)}]
set pair_west [expr {[$core xMin] + round($::env(M7_STRAP_OFFSET) * $dbu) - $strap_width / 2}]
set pair_width [expr {2 * $strap_width + round($::env(M7_STRAP_SPACING) * $dbu)}]

# Windows between one strap pair and the next, less the margin on both sides
set windows {}
for {set pair $pair_west} {$pair < [$core xMax]} {incr pair $strap_pitch} {
    set low [expr {$pair + $pair_width + $band_margin}]
    set high [expr {min($pair + $strap_pitch - $band_margin, [$core xMax])}]
    foreach stretch $free {
        lassign $stretch free_low free_high
        set window_low [expr {max($low, $free_low)}]
        set window_high [expr {min($high, $free_high)}]
        if {$window_high > $window_low} {
            lappend windows [list $window_low $window_high]
        }
    }
}
set usable 0
foreach window $windows {
    incr usable [expr {[lindex $window 1] - [lindex $window 0]}]
}
if {$usable < $needed} {
    error "M7 bands fall short of the reserved share: [expr {$usable / $dbu}] um clear of straps and mouths, [expr {$needed / $dbu}] um needed"
}

# Every window gives the same fraction of its width, centred in the window
set fraction [expr {double($needed) / $usable}]
foreach window $windows {
    lassign $window low high
    set width [expr {$high - $low}]
    set taken [expr {int(ceil($fraction * $width))}]
    set low [expr {$low + ($width - $taken) / 2}]
    odb::dbObstruction_create $block $m7 $low [$die yMin] [expr {$low + $taken}] [$die yMax]
    puts "M7 reserved band: [expr {$low / $dbu}] to [expr {($low + $taken) / $dbu}] um"
}
