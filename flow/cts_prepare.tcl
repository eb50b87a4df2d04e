# SRAM clock pins off the clock nets before the tree is built

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers
# beside them, which costs hundreds of hold buffers. The pins join the register tree's leaves afterwards.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off the clock nets: [expr {[llength $::sram_clock_nets] / 2}]"

# Clock gates beside their registers
# The placer sees a gate's output as one wide net and leaves the gate near its enable logic. Each gate
# goes to the mean position of its registers, and a gate whose registers spread wider than CLOCK_GATE_SPAN
# in either direction is cloned, its registers split at the median of the wider direction, so that
# no gated branch crosses the block on its own.
proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc place_gate {gate net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
    set sinks [gate_sinks $net]
    set xs [lsort -integer [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]]
    set ys [lsort -integer [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] >= 8 && max($width, $height) > $span} {
        set axis [expr {$width >= $height ? 1 : 2}]
        set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
        set half [expr {[llength $ordered] / 2}]
        set clone_name [$gate getName]_clone[incr ::gate_clones]
        set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] ne "NULL" && $pin ne "GCLK"} {
                [$clone findITerm $pin] connect [$iterm getNet]
            }
        }
        set clone_net [odb::dbNet_create $block ${clone_name}_gclk]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach pair [lrange $ordered $half end] {
            set iterm [lindex $pair 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        place_gate $gate $net
        place_gate $clone $clone_net
        return
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "Clock gate %s: %d registers in %.1f x %.1f um" [$gate getName] [llength $sinks] \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
}

set ::gate_clones 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        place_gate $inst [[$inst findITerm GCLK] getNet]
    }
}
puts "Clock gates cloned: $::gate_clones"
detailed_placement

# Clock wires: the estimate takes its values from M5 and M6, where route_prepare.tcl keeps the trunk
# levels. Their resistance is under half of the platform's figure for clock nets.
set_wire_rc -clock -layers $::env(CLOCK_ESTIMATE_LAYERS)
