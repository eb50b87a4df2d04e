# clk register arrivals of a routed layout at one corner, by module and branch and by leaf
# LAYOUT_ODB, CORNER (slow, fast or typical), SPEF (empty: extracted here), REPORT_DIR

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF typical TT} $::env(CORNER)]
set libs {}
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2*] \
                 $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
    if {[file type $lib] eq "link"} {
        set lib [file join [file dirname $lib] [file readlink $lib]]
    }
    if {$lib ni $libs} {
        lappend libs $lib
        read_liberty $lib
    }
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
set block [ord::get_db_block]

# The clock gate above a register, or the port for the free tree, and the buffers between
proc sink_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set levels 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $levels]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [list [$driver getName] $levels]
        }
        incr levels
        set net [[$driver findITerm A] getNet]
    }
    return [list none $levels]
}

# One row a register: arrival, name, group, branch, leaf net, levels, leaf driver cell. The group is the
# module path with array indices dropped; spare registers and the write delay line have their own.
set rows {}
dict for {pin arrival} [lindex [::clock_arrival::sinks clk] 1] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name]} {
        set group spares
    } elseif {![regexp {^(.*)\.[^.]*$} [regsub -all {\[[^]]*\]} $name {}] -> group]} {
        set group top
    }
    if {[string match *.u_generator.delay* $name]} {
        append group " (write delay line)"
    }
    lassign [sink_branch $inst] branch levels
    set leaf [[$inst findITerm CLK] getNet]
    set driver_cell ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_cell [[[$iterm getInst] getMaster] getName]
        }
    }
    lappend rows [list $arrival $name $group [string map {\\ {}} $branch] [$leaf getName] $levels $driver_cell]
}
if {![llength $rows]} {
    error "clock_sinks: no clk register arrivals on $::env(LAYOUT_ODB)"
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
set arrivals [lmap row $rows {lindex $row 0}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]

set report [open $::env(REPORT_DIR)/clock_sinks_$::env(CORNER).rpt w]
puts $report [format "clk at %s: %d registers, earliest %.1f, 1st permille %.1f, mean %.1f, 999th permille %.1f,\
    latest %.1f ps, spread %.1f ps" $corner_tag $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 1000}]] \
    $mean [lindex $arrivals [expr {$count * 999 / 1000}]] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# Groups by mean arrival
puts $report "\n[format {%-45s %-50s %5s %7s %7s %7s} Group Branch Count Min Mean Max]"
set groups [dict create]
foreach row $rows {
    dict lappend groups [list [lindex $row 2] [lindex $row 3]] [lindex $row 0]
}
set table {}
dict for {key values} $groups {
    lappend table [list {*}$key [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
foreach line [lsort -real -index 4 $table] {
    puts $report [format "%-45s %-50s %5d %7.1f %7.1f %7.1f" {*}$line]
}

# Leaves at both ends
set leaves [dict create]
foreach row $rows {
    dict lappend leaves [lindex $row 4] $row
}
set table {}
dict for {leaf members} $leaves {
    set groups [lsort -unique [lmap row $members {lindex $row 2}]]
    set first [lindex $members 0]
    lappend table [list $leaf [lindex $first 6] [llength $members] [lindex $first 0] [lindex $members end 0] \
        [lindex $first 3] [lindex $first 5] [join $groups ", "]]
}
set heading [format "%-28s %-20s %5s %7s %7s  %s" Leaf Driver Count Min Max "Branch, levels, groups"]
puts $report "\nEarliest leaves\n$heading"
foreach line [lrange [lsort -real -index 3 $table] 0 9] {
    puts $report [format "%-28s %-20s %5d %7.1f %7.1f  %s, %d, %s" {*}$line]
}
puts $report "\nLatest leaves\n$heading"
foreach line [lrange [lsort -real -decreasing -index 4 $table] 0 9] {
    puts $report [format "%-28s %-20s %5d %7.1f %7.1f  %s, %d, %s" {*}$line]
}
close $report

# With CLOCK_SPREAD_LIMIT (ps), a wider spread fails the run.
set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
if {[info exists ::env(CLOCK_SPREAD_LIMIT)] && $::env(CLOCK_SPREAD_LIMIT) ne ""} {
    if {$spread > $::env(CLOCK_SPREAD_LIMIT)} {
        puts [format "FAIL clk spread at %s: %.1f ps, limit %s ps" $corner_tag $spread $::env(CLOCK_SPREAD_LIMIT)]
        exit 1
    }
    puts [format "PASS clk spread at %s: %.1f ps, limit %s ps" $corner_tag $spread $::env(CLOCK_SPREAD_LIMIT)]
}
