# SLVT cells back to their LVT twins where the paths through them keep slack, most slack first, until the
# SLVT share of the standard cells is at most VT_SLVT_SHARE (%). The twins have the same footprint and
# pins, so nothing moves and no net changes. A swap that takes the worst path through the cell under
# VT_SWAP_SLACK (ps) is undone.
# VT_SLVT_SHARE, VT_SWAP_SLACK

set block [ord::get_db_block]
set share $::env(VT_SLVT_SHARE)
set floor $::env(VT_SWAP_SLACK)

proc output_slack {name} {
    set worst {}
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Standard cells and their SLVT share, taps, fill and decap aside
set cells 0
set slvt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        lappend slvt [$inst getName]
    }
}
set allowed [expr {int(floor($cells * $share / 100.0))}]
set count [llength $slvt]
puts [format "Threshold recovery: %d SLVT of %d cells (%.1f%%), at most %d allowed at %s%%" $count $cells \
    [expr {100.0 * $count / $cells}] $allowed $share]

# Candidates by slack, most first; cells on unconstrained paths have no slack and stay
set candidates {}
foreach name $slvt {
    set slack [output_slack $name]
    if {$slack ne "" && $slack >= $floor} {
        lappend candidates [list $name $slack]
    }
}
set candidates [lsort -real -decreasing -index 1 $candidates]

set swapped 0
set undone 0
foreach candidate $candidates {
    if {$count <= $allowed} {
        break
    }
    lassign $candidate name
    if {[output_slack $name] < $floor} {
        continue
    }
    set cell [get_property [get_cells $name] ref_name]
    set twin [regsub {_SL$} $cell _L]
    replace_cell $name $twin
    if {[output_slack $name] < $floor} {
        replace_cell $name $cell
        incr undone
        continue
    }
    incr swapped
    incr count -1
}

puts [format "Threshold recovery: %d cells to LVT, %d swaps undone, %d SLVT of %d cells (%.1f%%)" $swapped $undone \
    $count $cells [expr {100.0 * $count / $cells}]]
if {$count > $allowed} {
    puts "Threshold recovery: the SLVT share stays over $share% with every path through an SLVT cell under $floor ps"
}
