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

# Clock wires: the estimate takes its values from M5 and M6, where route_prepare.tcl keeps the trunk
# levels. Their resistance is under half of the platform's figure for clock nets.
set_wire_rc -clock -layers $::env(CLOCK_ESTIMATE_LAYERS)
