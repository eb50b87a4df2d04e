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

# Leaf nets of each tree: driven by a tree cell, with register clock pins among their loads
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
        } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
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

# Each SRAM gets a buffer of its own in front of its clock pin, fed from the net above the leaf of its clock
# whose driver stands nearest. Its clock then arrives about as late as at the registers around it, where a
# leaf's own net would run up to 110 um to the outgoing buffer's stack and clock it 270 ps late.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set upper [[$leaf_buffer findITerm A] getNet]
    $pin connect $upper

    set step [expr {3 * $dbu}]
    set buffer_x [expr {[$inst getOrient] in {R0 MX} ? $x - $step : $x + $step}]
    set buffer_y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
    set wrapper [lindex [split $name .] 0]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/clk] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
        -buffer_name ${wrapper}_clock_buffer -net_name ${wrapper}_clock
    puts "SRAM $name clocked beside [$leaf_buffer getName], [expr {$nearest / double($dbu)}] um from its pin"
}
detailed_placement

# Trunk levels, the clock nets that reach no register or SRAM, get double width and spacing: they
# carry the longest wires, and the extra spacing keeps crosstalk off them. The nets from the clock
# pins to the roots are the first level.
create_ndr -name clock_trunk -width *2 -spacing *2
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
puts "Clock trunk nets with double width and spacing: $trunk_nets"

# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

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
