# Scan chains re-ordered by gated branch once the clock tree is built

# A hop between registers of different gated branches shares only the top of the tree, so the
# derates act on nearly the whole insertion delay and the hop takes hold buffers that a hop inside one
# subtree does not need. Each chain keeps its registers, ports and last register (never a
# synchronizer's first stage), and runs through one branch after another in the order in which they
# first appear along the stitched chain, each branch's registers in the order of the stitch by location.

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The clock gate whose subtree clocks a register, or the port for the free tree
proc scan_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The register or input port that drives a scan net through buffers and inverters, and the cells passed
proc scan_source {net} {
    set buffers {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm $buffers]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list register $driver $buffers]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            error "scan path through [$driver getName] ($master), not a buffer or inverter"
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    error "scan path ends on an unconnected input"
}

proc scan_crossings {chain branches} {
    set count 0
    for {set index 1} {$index < [llength $chain]} {incr index} {
        if {[dict get $branches [lindex $chain $index]] ne [dict get $branches [lindex $chain $index-1]]} {
            incr count
        }
    }
    return $count
}

# Chains as stitched, traced back from each scan output and checked against the chains file. The
# first register is left out of the check, since a second run of this stage reads the file that the
# first run re-ordered.
set scan_block [ord::get_db_block]
set chains_file $::env(RESULTS_DIR)/scan_chains.txt
set scan_described [dict create]
set handle [open $chains_file]
# Names keep their escapes, so the lines are split on blanks rather than read as lists.
foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
        continue
    }
    if {[llength $fields] != 5 || ![string is integer [lindex $fields 0]]} {
        error "$chains_file: expected 'index clock length first last', got '$line'"
    }
    dict set scan_described [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
if {![dict size $scan_described]} {
    error "$chains_file describes no chain"
}

set scan_chains [dict create]
set scan_heads [dict create]
set scan_buffers {}
dict for {index described} $scan_described {
    lassign $described clock length first last
    set output [$scan_block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} {
        error "chain $index has no port scan_out\[$index\]"
    }
    set chain {}
    lassign [scan_source [$output getNet]] kind source
    while {$kind eq "register"} {
        if {[llength $chain] > $length} {
            error "chain $index is longer than the $length registers that $chains_file gives"
        }
        set chain [linsert $chain 0 $source]
        set head [[$source findITerm SI] getNet]
        lassign [scan_source $head] kind source buffers
        lappend scan_buffers {*}$buffers
    }
    if {[$source getName] ne "scan_in\[$index\]"} {
        error "chain $index starts at [$source getName]"
    }
    if {[llength $chain] != $length || [[lindex $chain end] getName] ne $last} {
        error "chain $index in the netlist ([llength $chain] registers, [[lindex $chain 0] getName] to\
            [[lindex $chain end] getName]) differs from $chains_file"
    }
    dict set scan_chains $index $chain
    dict set scan_heads $index $head
}

# Branches
set scan_branches [dict create]
dict for {index chain} $scan_chains {
    foreach inst $chain {
        dict set scan_branches $inst [scan_branch $inst]
    }
}

# New order: the branch of the last register goes last
set crossings_before 0
set crossings_after 0
set ordered_chains [dict create]
dict for {index chain} $scan_chains {
    incr crossings_before [scan_crossings $chain $scan_branches]
    set last [lindex $chain end]
    set groups [dict create]
    foreach inst [lrange $chain 0 end-1] {
        dict lappend groups [dict get $scan_branches $inst] $inst
    }
    set last_branch [dict get $scan_branches $last]
    set ordered {}
    dict for {branch members} $groups {
        if {$branch ne $last_branch} {
            lappend ordered {*}$members
        }
    }
    if {[dict exists $groups $last_branch]} {
        lappend ordered {*}[dict get $groups $last_branch]
    }
    lappend ordered $last
    if {[lsort $ordered] ne [lsort $chain]} {
        error "chain $index lost or gained registers in the new order"
    }
    incr crossings_after [scan_crossings $ordered $scan_branches]
    dict set ordered_chains $index $ordered
}

# Stitching: the chain's input net to the first register, each QN to the next SI
dict for {index chain} $ordered_chains {
    set previous [dict get $scan_heads $index]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $previous} {
            $scan_input disconnect
            $scan_input connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
}

# Buffers and inverters that the placement repair put on the old hops and that now drive nothing.
# Chains may change polarity, which the scan shift simulation reads from the netlist.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach buffer $scan_buffers {
        set net [[$buffer findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend kept $buffer
            continue
        }
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
    set scan_buffers $kept
}

# The chains file that the scan shift simulation reads
set handle [open $chains_file w]
dict for {index chain} $ordered_chains {
    set clock [lindex [dict get $scan_described $index] 0]
    puts $handle "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $handle
puts "Scan chains re-ordered: [dict size $ordered_chains], hops between gated branches $crossings_before before and\
    $crossings_after after, $removed buffers of old hops removed"
