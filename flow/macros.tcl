# Macro rows along the north and south core edges, pin edges facing shared channels in pairs

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set channel $::env(MACRO_CHANNEL)

# Macros by wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z_]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper]} {
        dict set macros $wrapper $inst
    }
}
if {[dict size $macros] != 17} {
    error "expected 17 SRAM macros named u_<wrapper>/u_macro, found [dict size $macros]: [dict keys $macros]"
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The placer snaps a macro's pins onto the routing tracks, which can lift it past the core's top or
# east edge by a fraction of a track; it then steps back by one M4 pitch at a time.
proc place_wrapper {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - 0.048}]
        } elseif {[$box xMax] > [$core xMax]} {
            set x [expr {$x - 0.048}]
        } else {
            break
        }
    }
    $inst setPlacementStatus FIRM
}

# Lays out a row from the west: a wrapper with its orientation, or a channel
proc place_row {macros layout x y channel} {
    set tokens $layout
    while {[llength $tokens]} {
        set tokens [lassign $tokens word]
        if {$word eq "channel"} {
            set x [expr {$x + $channel}]
            continue
        }
        set tokens [lassign $tokens orientation]
        set inst [dict get $macros $word]
        place_wrapper $inst $x $y $orientation
        set x [expr {$x + [macro_width $inst]}]
    }
    return $x
}

# North row: user maps, twiddle table and set A from the west, in R0 and MY.
# The read-data pins lie in the lower 18 um of a macro in R0, so they face the middle band.
set macro_height [macro_height [dict get $macros u_work_a0]]
set north_y [expr {$core_top - $macro_height}]
set north_end [place_row $macros {
    u_user_map0 MY channel u_user_map1 R0
    u_twiddle MY channel u_work_a0 R0
    u_work_a1 MY channel u_work_a2 R0
    u_work_a3 MY channel
} $core_left $north_y $channel]

# Outgoing buffer: two-by-two stack in the north-east corner
set stack_width [macro_width [dict get $macros u_outgoing1]]
set stack_east [expr {$core_right - $stack_width}]
set stack_west [expr {$stack_east - $channel - $stack_width}]
# The stack's rows stand apart by two halos, on the M4 track grid, because a read-data pin at the
# upper macro's bottom edge cannot be reached with no room below it.
set stack_gap $::env(MACRO_STACK_GAP)
place_wrapper [dict get $macros u_outgoing0] $stack_west $north_y MY
place_wrapper [dict get $macros u_outgoing1] $stack_east $north_y R0
set upper_y [expr {[[[dict get $macros u_outgoing0] getBBox] yMin] / $dbu}]
set lower_y [expr {$upper_y - $macro_height - $stack_gap}]
place_wrapper [dict get $macros u_outgoing2] $stack_west $lower_y MY
place_wrapper [dict get $macros u_outgoing3] $stack_east $lower_y R0
if {$north_end > $stack_west} {
    error "north row ends at $north_end um, past the outgoing stack at $stack_west um"
}

# South row: incoming buffers in the west and set B under set A, in MX and R180 for the same reason
if {[info exists ::env(MACRO_SET_B_UNDER_SET_A)] && $::env(MACRO_SET_B_UNDER_SET_A)} {
    # Each bank of set B stands exactly under its bank of set A, mirrored about the middle band, so that
    # both banks' pins face the same channel and the channels of the two rows line up. The incoming
    # buffers share the westmost channel of the south row.
    set incoming_end [place_row $macros {u_incoming0 R180 channel u_incoming1 MX} $core_left $core_bottom $channel]
    set mirrored {R0 MX MY R180}
    set south_end $incoming_end
    foreach bank {0 1 2 3} {
        set upper [dict get $macros u_work_a$bank]
        set x [expr {[[$upper getBBox] xMin] / $dbu}]
        set orientation [dict get $mirrored [$upper getOrient]]
        if {$bank == 0 && $orientation eq "MX" && $x - $incoming_end < $channel - 0.001} {
            error "u_work_b0 at $x um leaves no channel after the incoming buffers, which end at $incoming_end um"
        }
        place_wrapper [dict get $macros u_work_b$bank] $x $core_bottom $orientation
        set south_end [expr {$x + [macro_width [dict get $macros u_work_b$bank]]}]
    }
} else {
    set south_end [place_row $macros {
        u_incoming0 R180 channel u_incoming1 MX
        u_work_b0 R180 channel u_work_b1 MX
        u_work_b2 R180 channel u_work_b3 MX
    } $core_left $core_bottom $channel]
}
if {$south_end > $core_left + 160} {
    error "south row ends at $south_end um; the south edge east of 160 um stays free of macros"
}

# Legality: inside the core, on no other macro
set boxes {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$wrapper lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "$wrapper overlaps $other"
        }
    }
    lappend boxes $wrapper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
