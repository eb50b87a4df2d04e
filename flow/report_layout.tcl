# Timing of a layout after the clock tree at one corner, with its clock trees, limits and cells, or at
# the typical corner its power by group, the clock network's above all.
# LAYOUT_ODB, CORNER (slow, fast or typical), PARASITICS (placement or extracted), REPORT_DIR, SDC_FILE

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF typical TT} $::env(CORNER)]
set srams [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
# One of the fast libraries is a link to a later version of itself, which is read once.
set libs {}
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2*] $srams] {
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
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    set_wire_rc -clock -layers $::env(CLOCK_ESTIMATE_LAYERS)
    estimate_parasitics -placement
}

set reports $::env(REPORT_DIR)
file mkdir $reports
set corner $::env(CORNER)

# Without a workload every data net toggles at the default rate, so only the clock network's row
# compares layouts; the sign-off run gives the workload's power.
if {$corner eq "typical"} {
    report_power > $reports/power_typical.rpt
    exit
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths_$corner.rpt
report_tns > $reports/summary_$corner.rpt
report_wns >> $reports/summary_$corner.rpt
report_worst_slack -max >> $reports/summary_$corner.rpt
report_worst_slack -min >> $reports/summary_$corner.rpt
report_tns -min >> $reports/summary_$corner.rpt
report_clock_latency > $reports/clocks_$corner.rpt
report_clock_skew -setup >> $reports/clocks_$corner.rpt
report_clock_skew -hold >> $reports/clocks_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$corner.rpt
report_design_area >> $reports/summary_$corner.rpt

source [file join [file dirname [info script]] endpoint_counts.tcl]
report_endpoint_counts $reports/summary_$corner.rpt
report_cell_usage -verbose > $reports/cells.rpt

# Clock gate enables, timed against each gate's own clock, which arrives ahead of its registers'
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set table [open $reports/enable_paths_$corner.rpt w]
foreach pin $enables {
    set path [find_timing_paths -to $pin -path_delay max]
    if {$path eq ""} {
        puts $table [format "%-60s unconstrained" [get_full_name $pin]]
    } else {
        puts $table [format "%-60s %s" [get_full_name $pin] [get_property $path slack]]
    }
}
close $table
if {[llength $enables]} {
    report_checks -path_delay max -to $enables -fields {slew cap fanout} -digits 1 >> $reports/enable_paths_$corner.rpt
    report_checks -path_delay min -to $enables -digits 1 >> $reports/enable_paths_$corner.rpt
}

# Port registers against the mean clock arrival of their clock, which the port budgets count from
proc port_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port [get_ports $ports] {
        set bterm [$block findBTerm [get_full_name $port]]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    if {$forward == [$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential] || [$master isBlock]} {
                        foreach pin [$inst getITerms] {
                            if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {CLK clk}} {
                                lappend found [string map {\\ {}} [$inst getName]/[[$pin getMTerm] getName]]
                            }
                        }
                        continue
                    }
                    foreach pin [$inst getITerms] {
                        if {$forward == [$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            set net_type [[$pin getNet] getSigType]
                            if {$net_type ni {POWER GROUND}} {
                                lappend next [$pin getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

set port_report [open $reports/port_registers_$corner.rpt w]
# Every timed port counts, scan data and rst_n included; scan_en and test_mode are held by case analysis.
# A register counts under the clock that it is a sink of, and the SRAMs are no sinks.
foreach clock {clk hclk} {
    set ports {sym_* smp_* ahb_* rst_n hresetn scan_in* scan_out*}
    set sinks {}
    dict for {pin arrival} [lindex [::clock_arrival::sinks $clock] 1] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![string match *.u_macro/clk $name]} {
            dict set sinks $name $arrival
        }
    }
    set mean [::clock_arrival::mean $sinks]
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [port_registers $ports] {
        if {![dict exists $sinks $pin]} {
            continue
        }
        incr count
        set offset [expr {[dict get $sinks $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
    }
    puts $port_report [format "%s: mean arrival %.1f ps over %d registers, %d port registers, farthest %+.1f ps (%s)" \
        $clock $mean [dict size $sinks] $count $worst $worst_pin]
}
close $port_report
