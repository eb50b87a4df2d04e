# SRAMs on the register tree, constraints with the tree built, setup and hold repair at both corners

set block [ord::get_db_block]

# Follows a clock net back through buffers and inverters to the port that drives it
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[lindex [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0] getNet]
    }
    return ""
}

# Leaf nets of each tree: driven by a tree cell, with register clock pins among their loads (a clock
# gate's pin does not count)
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
                  && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr registers
        }
    }
    if {$driver eq "NULL" || !$registers || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        continue
    }
    set source [clock_source $net]
    if {$source ne ""} {
        dict lappend leaves $source [list $net {*}[lrange [[$driver findITerm Y] getAvgXY] 1 2]]
    }
}

# Each SRAM gets a chain of buffers of its own in front of its clock pin, fed from the tree above the
# leaf of its clock whose driver stands nearest. The first buffer stands at the driver of the net that
# feeds it, so that no shared clock net is stretched out to the macro row, and the last beside the clock
# pin. The feed moves up the tree a level at a time until the SRAM's clock leads that leaf's registers
# by SRAM_CLOCK_LEAD: the 50 ps of hold at the SRAM inputs then come from the lead rather than from hold
# buffers, and the read paths gain the same time.
# The estimate prices the net from a lone buffer to the clock pin (60 to 160 um long, with the pin's
# 25 fF at its end) as a signal wire, at about twice the delay that extraction gives it, so a lone
# buffer's lead at this stage said little of the routed one: in release 1.1 u_work_a1 lagged by 17 ps
# here and led by 30 ps routed, and u_outgoing3 led by 60 and 119 ps (SS). With a buffer beside the
# pin the long wire drives one buffer input, its share of the delay falls, and the lead holds to within
# about 15 ps after routing.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc arrival {pin} {
    set scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no clk arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set tolerance $::env(SRAM_CLOCK_LEAD_TOLERANCE)
set feeds {}
foreach {name source} $::sram_clock_nets {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set best NULL
    set nearest inf
    foreach leaf [dict get $leaves $source] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    set leaf_buffer [driver_of $best]
    set feed [[$leaf_buffer findITerm A] getNet]
    $pin connect $feed
    set wrapper [lindex [split $name .] 0]

    # The pin buffer goes on the side of the macro that the pin lies on, clear of the halo.
    set box [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -2.0 : 2.0}]
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]] \
        -buffer_name ${wrapper}_clock_pin_buffer -net_name ${wrapper}_clock_pin
    set pin_buffer [driver_of [$pin getNet]]
    lassign [lrange [[[driver_of $feed] findITerm Y] getAvgXY] 1 2] buffer_x buffer_y
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$pin_buffer getName]/A] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu) + 1.0}]] \
        -buffer_name ${wrapper}_clock_buffer -net_name ${wrapper}_clock
    lappend feeds $name $leaf_buffer $feed [list [driver_of [[$pin_buffer findITerm A] getNet]] $pin_buffer]
}

# The first buffer of a chain stands at the driver of the net that feeds it, with any delay stages
# stacked beside it.
proc feed_chain {chain net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set first [lindex $chain 0]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    lassign [lrange [[[driver_of $net] findITerm Y] getAvgXY] 1 2] x y
    set step 0
    foreach buffer [lrange $chain 0 end-1] {
        incr step
        $buffer setLocation $x [expr {$y + $step * $dbu}]
    }
    estimate_parasitics -placement
}

proc add_delay_stage {name chain} {
    set wrapper [lindex [split $name .] 0]
    set first [lindex $chain 0]
    set net [get_nets [[[$first findITerm Y] getNet] getName]]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net $net \
        -buffer_name ${wrapper}_clock_delay -net_name ${wrapper}_clock_delay]
    return [linsert $chain 1 $buffer]
}

# The climb stops at the first level that meets the lead or at the root's output, and the level whose
# lead comes nearest SRAM_CLOCK_LEAD is kept, since one level can overshoot by tens of picoseconds.
# Where no level comes within SRAM_CLOCK_LEAD_TOLERANCE, a delay stage goes after the first buffer and
# the climb starts again, until a level comes that near or even the highest level lags the target
# (at most six delay stages), and the nearest of all is kept. Beside u_work_a1 and u_work_a2 the level
# above their leaf steps away from the macro row, so every level but the root lands late and the root
# too early by 80 ps or more: there the root feeds them through delay stages.
estimate_parasitics -placement
foreach {name leaf_buffer feed chain} $feeds {
    set leaf_net [[$leaf_buffer findITerm Y] getNet]
    set register_arrivals {}
    foreach iterm [$leaf_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend register_arrivals [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set leaf_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    set candidates {}
    while {1} {
        set level_feed $feed
        feed_chain $chain $level_feed
        set levels 1
        lappend candidates [list [expr {abs($leaf_arrival - $lead - [arrival $name/clk])}] [llength $chain] $level_feed $levels]
        while {[arrival $name/clk] > $leaf_arrival - $lead} {
            set higher [[[driver_of $level_feed] findITerm A] getNet]
            if {[driver_of $higher] eq "NULL"} {
                break
            }
            feed_chain $chain $higher
            set level_feed $higher
            incr levels
            lappend candidates [list [expr {abs($leaf_arrival - $lead - [arrival $name/clk])}] [llength $chain] $level_feed $levels]
        }
        set candidates [lsort -real -index 0 $candidates]
        if {[lindex $candidates 0 0] <= $tolerance || [arrival $name/clk] > $leaf_arrival - $lead || [llength $chain] >= 8} {
            break
        }
        set chain [add_delay_stage $name $chain]
    }
    lassign [lindex $candidates 0] distance stages best levels
    set surplus [expr {[llength $chain] - $stages}]
    if {$surplus > 0} {
        remove_buffers [lrange $chain 1 $surplus]
        set chain [lreplace $chain 1 $surplus]
    }
    feed_chain $chain $best
    puts [format "SRAM %s: clock %.1f ps, %.1f ps before the registers of the leaf %s, fed %d levels above it through %d buffers" \
        $name [arrival $name/clk] [expr {$leaf_arrival - [arrival $name/clk]}] [$leaf_buffer getName] $levels $stages]
}
detailed_placement

# Trunk levels, the clock nets that reach no register or SRAM, get a rule of their own: they carry
# the longest wires, and extra spacing keeps crosstalk and coupling capacitance off them. The nets
# from the clock pins to the roots are the first level.
set trunk_width $::env(CLOCK_TRUNK_WIDTH)
set trunk_spacing $::env(CLOCK_TRUNK_SPACING)
create_ndr -name clock_trunk -width *$trunk_width -spacing *$trunk_spacing
set trunk_nets 0
foreach port {clk hclk} {
    [[$block findBTerm $port] getNet] setSigType CLOCK
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            set leaf 1
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "Clock trunk nets at $trunk_width times the width and $trunk_spacing times the spacing: $trunk_nets"

# Scan chains by gated branch, so that the hold repair below sees their new hops
source [file join [file dirname [info script]] scan_order.tcl]

# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Data inputs get INPUT_HOLD_MARGIN more hold than the rest from here to the routed layout: their budgets
# count from the mean clock arrival, the registers that they reach can lie a few picoseconds past it,
# and their short wires change most between the estimate and the routed layout. The reports and the
# sign-off read the constraints as written.
set input_margin [expr {-$::env(INPUT_HOLD_MARGIN)}]
set clk_inputs [concat {sym_valid sym_first sym_data[*] smp_ready} [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    string cat scan_in\[$chain\]
}]]
set hclk_inputs {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[16]}
set_input_delay {*}[at_mean_arrival clk] -min $input_margin [get_ports $clk_inputs]
set_input_delay {*}[at_mean_arrival hclk] -min $input_margin [get_ports $hclk_inputs]

# Setup and hold at both corners, hold with a margin for the gap between estimated and extracted wires
repair_timing -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
