# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Rough places: the placement without pins is skipped, since the pins are fixed at the floorplan
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# The spare cells' registers join the chains like every other register.
source [file join [file dirname [info script]] spares.tcl]

# Follows a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage: within four gates of its D input, buffers and inverters aside, lies a register
# of the other clock, a register with an asynchronous reset, or a port of the other clock or reset
proc first_stage {inst clock foreign_ports} {
    set frontier [list [[$inst findITerm D] getNet]]
    set depth 0
    while {$depth < 4 && [llength $frontier]} {
        set next {}
        while {[llength $frontier]} {
            set frontier [lassign $frontier net]
            foreach bterm [$net getBTerms] {
                foreach pattern $foreign_ports {
                    if {[string match $pattern [$bterm getName]]} {
                        return 1
                    }
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[string match DFFASR* [$master getName]]} {
                        return 1
                    }
                    if {[clock_port [[$driver findITerm CLK] getNet]] ne $clock} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        if {[regexp {^(CK)?(BUF|INV)|^HB} [$master getName]]} {
                            lappend frontier [$input getNet]
                        } else {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
        incr depth
    }
    return 0
}

# Cuts the flops into balanced stripes from south to north; each chain runs west along the upper
# half of its stripe and back east along the lower half, so both ends lie on the east side
proc order_chains {flops count} {
    set located [lmap inst $flops {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set located [lsort -integer -index 2 [lsort -integer -index 1 $located]]
    set size [expr {[llength $located] / $count}]
    set extra [expr {[llength $located] % $count}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$size + ($chain < $extra)}]
        set stripe [lrange $located $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {$length / 2}]
        set lower [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        lappend chains [lmap entry [concat $upper $lower] {lindex $entry 0}]
    }
    return $chains
}

# Chains by clock: SCAN_CHAINS_CLK on clk, then SCAN_CHAINS_HCLK on hclk, balanced within one flop.
# A chain whose last flop is a synchronizer's first stage takes the nearest other flop as its end.
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $flops $clock]} {
            error "scan flop [$inst getName] is clocked from '$clock', not clk or hclk"
        }
        dict lappend flops $clock $inst
    }
}
set foreign [dict create clk {rst_n hresetn ahb_*} hclk {rst_n sym_* smp_*}]
set chains {}
foreach {clock count} [list clk $::env(SCAN_CHAINS_CLK) hclk $::env(SCAN_CHAINS_HCLK)] {
    foreach chain [order_chains [dict get $flops $clock] $count] {
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && [first_stage [lindex $chain $last] $clock [dict get $foreign $clock]]} {
            incr last -1
        }
        if {$last < 0} {
            error "every flop of a $clock chain is a synchronizer's first stage"
        }
        lappend chains [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
}

# Stitching: scan_in[n] -> SI ... QN -> SI ... QN -> buffer -> scan_out[n]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $previous
    }
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        } elseif {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output

    puts $report "$index [clock_port [[[lindex $chain 0] findITerm CLK] getNet]] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
}
close $report

# Tie cells that drove only the scan outputs (the spare pool's stay)
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set net [[lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "Scan chains: [llength $chains], lengths [lmap chain $chains {llength $chain}]"
