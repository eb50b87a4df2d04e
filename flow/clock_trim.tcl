# Leaf trim of the clk tree on extracted wires

# The tree builder balances gated branches against free ones only coarsely, and its estimate of a leaf
# misses the extracted one by a few picoseconds either way, so the routed tree's ends are single leaves
# that no estimate before routing picks out. Here the leaf of the earliest or the latest register,
# whichever lies farther from the mean, gets the clock buffer that narrows the widest corner's spread
# most. The wires stay as routed while the sizes are tried, and each leaf is tried once.

set ::trim_block [ord::get_db_block]
set ::trim_buffers $::env(CLOCK_TRIM_BUFFERS)
set ::trim_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [[$::trim_block findInst [get_full_name [$pin instance]]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend ::trim_pins $pin
    }
}

# Spread at each corner, midway between early and late arrival, as the sign-off reads it
proc trim_state {} {
    set head "(clk ^) r "
    set worst {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        set arrivals {}
        foreach pin $::trim_pins {
            with_output_to_variable text [list report_arrival -scene $name -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "no clk arrival at [get_full_name $pin]"
            }
            lappend arrivals $pin [expr {($early + $late) / 2}]
        }
        set ordered [lsort -real -stride 2 -index 1 $arrivals]
        set spread [expr {[lindex $ordered end] - [lindex $ordered 1]}]
        if {![llength $worst] || $spread > [lindex $worst 0]} {
            set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
            set worst [list $spread [lindex $ordered 0] [lindex $ordered 1] [lindex $ordered end-1] \
                [lindex $ordered end] $mean $name]
        }
    }
    return $worst
}

proc trim_driver {pin} {
    set net [$::trim_block findNet [get_full_name [get_nets -of_objects $pin]]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc trim_parent {driver} {
    if {$driver eq "NULL"} {
        return NULL
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set state [trim_state]
set start $state
set visited [dict create]
set resized [dict create]
# A later round stops once the spread is within ::trim_stop (ps).
for {set step 0} {$step < $::env(CLOCK_TRIM_STEPS) && [lindex $state 0] > $::trim_stop} {incr step} {
    lassign $state spread early_pin early late_pin late mean
    set moved 0
    foreach end [lsort -real -decreasing -index 0 [list [list [expr {$mean - $early}] $early_pin 1] \
                                                     [list [expr {$late - $mean}] $late_pin 3]]] {
        lassign $end distance pin side
        set driver [trim_driver $pin]
        # With CLOCK_TRIM_PARENTS, a leaf already tried, or driven by a cell outside the list, passes the
        # step up the tree to the first buffer that is not tried yet, which moves the leaves below it too.
        while {$::env(CLOCK_TRIM_PARENTS) && $driver ne "NULL" && ([dict exists $visited [$driver getName]]
            || [[$driver getMaster] getName] ni $::trim_buffers)} {
            set driver [trim_parent $driver]
        }
        if {$driver eq "NULL" || [dict exists $visited [$driver getName]]
            || [[$driver getMaster] getName] ni $::trim_buffers} {
            continue
        }
        dict set visited [$driver getName] 1
        set from [[$driver getMaster] getName]
        set best {}
        foreach cell $::trim_buffers {
            if {$cell eq $from} {
                continue
            }
            $driver swapMaster [[ord::get_db] findMaster $cell]
            set trial [trim_state]
            if {![llength $best] || [lindex $trial 0] < [lindex $best 0]} {
                set best [list [lindex $trial 0] $cell $trial]
            }
        }
        # A step that leaves the spread as it was but takes this leaf off the end is kept too, so that
        # the next leaf at that end can be trimmed.
        lassign $best trial_spread cell trial
        set gained [expr {$trial_spread <= $spread - $::env(CLOCK_TRIM_GAIN)}]
        set cleared [expr {$trial_spread <= $spread && [lindex $trial $side] ne $pin}]
        if {$gained || $cleared} {
            $driver swapMaster [[ord::get_db] findMaster $cell]
            puts [format "Leaf trim: %s %s to %s, spread %.1f to %.1f ps" [$driver getName] $from $cell \
                $spread $trial_spread]
            dict set resized [$driver getName] $from
            set state $trial
        } else {
            $driver swapMaster [[ord::get_db] findMaster $from]
            puts [format "Leaf trim: %s kept as %s, best %s gives %.1f ps" [$driver getName] $from $cell $trial_spread]
        }
        set moved 1
        break
    }
    if {!$moved} {
        break
    }
}
puts [format "Leaf trim: %d leaf drivers resized, clk spread %.1f to %.1f ps (%s, extracted wires)" \
    [dict size $resized] [lindex $start 0] [lindex $state 0] [lindex $state end]]
