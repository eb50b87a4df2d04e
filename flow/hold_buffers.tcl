# Hold buffers of a layout by the class of endpoint that their chain ends on.
# LAYOUT_ODB, REPORT_DIR

proc fail {message} {
    puts stderr "hold_buffers: $message"
    exit 1
}

foreach name {LAYOUT_ODB REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(LAYOUT_ODB)]} {
    fail "$::env(LAYOUT_ODB) is missing"
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(LAYOUT_ODB) holds no block"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Driver of a net: an instance pin, an input port or nothing
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Clock source of a register
# The nearest clock gate above a clock pin, or root:PORT for a register on the ungated tree. Clock
# buffers and inverters are passed, and any other cell on a clock path stops the script, because the
# gate comparison of a scan hop would otherwise be a guess.
proc clock_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "clock pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is unconnected"
    }
    set path {}
    while 1 {
        if {[info exists ::clock_source_of($net)]} {
            set source $::clock_source_of($net)
            break
        }
        lappend path $net
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "clock net [plain [$net getName]] has no driver"
        }
        lassign $driver kind term
        if {$kind eq "bterm"} {
            set source root:[$term getName]
            break
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [plain [$inst getName]]
            break
        }
        if {![is_repeater $inst]} {
            fail "clock net [plain [$net getName]] is driven by [plain [$inst getName]] ($master), neither a clock gate nor a buffer or inverter"
        }
        set inputs [signal_pins $inst INPUT]
        if {[llength $inputs] != 1} {
            fail "clock buffer [plain [$inst getName]] has [llength $inputs] connected inputs"
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach visited $path {
        set ::clock_source_of($visited) $source
    }
    return $source
}

proc clock_pin {inst} {
    foreach iterm [signal_pins $inst INPUT] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    fail "register [plain [$inst getName]] ([[$inst getMaster] getName]) has no connected clock pin"
}

# Final sinks
# Loads are followed forward through buffers and inverters, hold buffers among them, to the first pin
# that is not a repeater input. Inverters are passed too because most SRAM inputs hang behind one, and
# stopping there counted about half of the SRAM inputs' hold buffers as logic inputs. A pin on a scan
# flop's SI is a scan-in hop, any SRAM input an SRAM input, and everything else other data, with its
# kind kept for the listing.
proc final_sinks {buffer} {
    set outputs [signal_pins $buffer OUTPUT]
    if {[llength $outputs] != 1} {
        fail "hold buffer [$buffer getName] has [llength $outputs] connected outputs"
    }
    set nets [list [[lindex $outputs 0] getNet]]
    set seen [dict create]
    set sinks {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    foreach pin [signal_pins $inst OUTPUT] {
                        lappend next [$pin getNet]
                    }
                    continue
                }
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "SI"} {
                    lappend sinks [list scan $iterm]
                } elseif {[string match fakeram* $master]} {
                    lappend sinks [list sram $iterm]
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} {
                    fail "hold buffer [$buffer getName] reaches clock pin [plain [$inst getName]]/$pin"
                } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
                    lappend sinks [list other:register $iterm]
                } else {
                    lappend sinks [list other:logic $iterm]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend sinks [list other:port $bterm]
                }
            }
        }
        set nets $next
    }
    if {![llength $sinks]} {
        fail "hold buffer [$buffer getName] reaches no pin but repeater inputs"
    }
    return $sinks
}

# Launch point of a scan-in hop
# Drivers are followed back through buffers and inverters, since a scan flop has only its inverted
# output and synthesis often restores the true value with an inverter that the chain then taps.
proc launch_of {buffer} {
    set inputs [signal_pins $buffer INPUT]
    if {[llength $inputs] != 1} {
        fail "hold buffer [$buffer getName] has [llength $inputs] connected inputs"
    }
    set net [[lindex $inputs 0] getNet]
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "the chain of hold buffer [$buffer getName] has no driver"
        }
        lassign $driver kind term
        if {$kind eq "bterm"} {
            return [list port [$term getName]]
        }
        set inst [$term getInst]
        if {![is_repeater $inst]} {
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                return [list register $inst]
            }
            fail "the scan-in hop of hold buffer [$buffer getName] starts at [plain [$inst getName]] ([[$inst getMaster] getName]), neither a register nor a port"
        }
        set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    }
    fail "the chain of hold buffer [$buffer getName] loops"
}

# Scan hop of a hold buffer against the clock gates
# Both registers behind the same gate, or both on the same ungated tree, is a hop within one branch.
# A hop with several SI sinks counts as crossing when any of them crosses.
proc hop_of {buffer scan_sinks} {
    lassign [launch_of $buffer] kind launch
    if {$kind eq "port"} {
        return [list from_port port:$launch -]
    }
    set launch_source [clock_source [clock_pin $launch]]
    set capture_sources {}
    set hop within_branch
    foreach iterm $scan_sinks {
        set capture_source [clock_source [clock_pin [$iterm getInst]]]
        lappend capture_sources $capture_source
        if {$capture_source ne $launch_source} {
            set hop crossing
        }
    }
    if {$hop eq "crossing"} {
        set gated_launch [expr {![string match root:* $launch_source]}]
        set gated_capture [expr {[llength [lsearch -all -not -glob $capture_sources root:*]] > 0}]
        set hop [dict get {11 gate_to_gate 10 gate_to_ungated 01 ungated_to_gate 00 root_to_root} $gated_launch$gated_capture]
    } elseif {[string match root:* $launch_source]} {
        set hop same_ungated_tree
    } else {
        set hop same_gate
    }
    return [list $hop $launch_source [join [lsort -unique $capture_sources] ,]]
}

# Classification
# A buffer whose sinks fall in several classes counts once under each of them, so that the class
# rows can add up to more than the buffers. The listing names every class of every buffer.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    fail "$::env(LAYOUT_ODB) has no hold buffers (no instance named hold<N>)"
}

file mkdir $::env(REPORT_DIR)
set listing [open $::env(REPORT_DIR)/hold_buffers.tsv w]
puts $listing [join {buffer cell classes sinks hop launch_clock capture_clock} \t]
array set count {}
foreach buffer $buffers {
    set kinds [dict create]
    set scan_sinks {}
    foreach sink [final_sinks $buffer] {
        lassign $sink kind term
        dict incr kinds $kind
        if {$kind eq "scan"} {
            lappend scan_sinks $term
        }
    }
    set classes [lsort -unique [lmap kind [dict keys $kinds] {lindex [split $kind :] 0}]]
    set hop [list - - -]
    if {"scan" in $classes} {
        set hop [hop_of $buffer $scan_sinks]
        incr count(hop,[lindex $hop 0])
    }
    foreach class $classes {
        incr count($class)
    }
    foreach kind [lsearch -all -inline -glob [dict keys $kinds] other:*] {
        incr count($kind)
    }
    if {[llength $classes] > 1} {
        incr count(several)
    }
    set sinks [join [lmap {kind number} $kinds {string cat $kind=$number}] ,]
    puts $listing [join [concat [list [$buffer getName] [[$buffer getMaster] getName] [join $classes ,] $sinks] $hop] \t]
}
close $listing

# Counts
set lines [list [format "%-40s %7d" "hold buffers" [llength $buffers]]]
foreach {class label} {scan "scan-in hop" sram "SRAM input" other "other data" other:register "other data, register D" \
        other:port "other data, output port" other:logic "other data, logic input" several "in more than one class"} {
    lappend lines [format "%-40s %7d" $label [expr {[info exists count($class)] ? $count($class) : 0}]]
}
foreach hop {same_gate same_ungated_tree gate_to_gate gate_to_ungated ungated_to_gate root_to_root from_port} {
    lappend lines [format "%-40s %7d" "scan-in hop, $hop" [expr {[info exists count(hop,$hop)] ? $count(hop,$hop) : 0}]]
}
set table [open $::env(REPORT_DIR)/hold_classes.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
