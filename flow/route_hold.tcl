# Hold of the trimmed layout at SS, TT and FF on the sign-off's extraction, repaired where a corner reads
# under ROUTED_HOLD_MARGIN (ps)

set ::hold_dir [file dirname [info script]]
set margin $::env(ROUTED_HOLD_MARGIN)
if {$::env(CLOCK_TRIM_EXTRACTOR) eq ""} {
    error "ROUTED_HOLD_MARGIN needs CLOCK_TRIM_EXTRACTOR: hold is read on the sign-off's extraction"
}
if {![info exists ::env(ROUTED_HOLD_REPAIR_ARGS)]} {
    error "ROUTED_HOLD_REPAIR_ARGS is not set (tools/tools.mk)"
}

# Each corner is read in a session of its own, with its own libraries and the constraints as written, as
# the sign-off reads it. In the flow's session, with both corners loaded and the constraints read again,
# a symbol input's hold read 4.9 ps over the sign-off's. Returns the worst hold and setup slack of each
# corner.
proc hold_read {name spef} {
    set database $::env(RESULTS_DIR)/$name.odb
    write_db $database
    set ::env(HOLD_DATABASE) $database
    set ::env(HOLD_SDC) $::env(CONSTRAINTS_SDC)
    set ::env(HOLD_SPEF) $spef
    set ::env(HOLD_ENDPOINTS) 5
    set libraries [dict create SS $::env(SLOW_LIB_FILES) TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
        FF $::env(FAST_LIB_FILES)]
    set slacks [dict create]
    dict for {corner libs} $libraries {
        set ::env(HOLD_CORNER) $corner
        set ::env(HOLD_LIBS) $libs
        set log $::env(LOG_DIR)/${name}_$corner.log
        if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
                        [file join $::hold_dir hold_corner.tcl] > $log 2>@1} message]} {
            error "hold read at $corner failed, see $log: $message"
        }
        set file [open $log]
        set text [read $file]
        close $file
        set number {-?[0-9]+\.[0-9]+}
        if {![regexp -line "^Hold at $corner: worst ($number) ps, setup worst ($number) ps\$" $text -> hold setup]} {
            error "no hold figure at $corner in $log"
        }
        puts [string trimright [string range $text [string first "Hold at $corner:" $text] end]]
        dict set slacks $corner [list $hold $setup]
    }
    file delete $database
    return $slacks
}

proc hold_worst {slacks} {
    set worst {}
    dict for {corner pair} $slacks {
        if {![llength $worst] || [lindex $pair 0] < [lindex $worst 0]} {
            set worst [list [lindex $pair 0] $corner]
        }
    }
    return $worst
}

proc hold_line {slacks} {
    lassign [hold_worst $slacks] worst corner
    set corners [join [lmap {name pair} $slacks {format "%s %.1f" $name [lindex $pair 0]}] ", "]
    return [format "worst %.1f ps at %s (%s ps; setup at SS %.1f ps)" $worst $corner $corners \
        [lindex [dict get $slacks SS] 1]]
}

# The trim's final extraction is of this layout when the trim ran in rounds.
if {$::env(CLOCK_TRIM_ROUNDS) > 1} {
    set spef $::env(RESULTS_DIR)/5_2_route_trim_final.spef
} else {
    trim_extract 5_2_route_hold
    set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
}
set initial [hold_read 5_2_route_hold $spef]

if {[lindex [hold_worst $initial] 0] >= $margin} {
    puts "Routed hold: [hold_line $initial], over the $margin ps margin, no repair"
} else {
    puts "Routed hold: [hold_line $initial], under the $margin ps margin, repair follows"

    # Repair at the slow and fast corners
    global_route -start_incremental
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set_dont_use $::env(DONT_USE_CELLS)
    set before [cell_masters]
    # Only the endpoints under the margin are to be padded, which takes an option of the layout tool's own
    # (ROUTED_HOLD_REPAIR_ARGS). The session keeps the flow's constraints, so data inputs get
    # INPUT_HOLD_MARGIN on top.
    repair_timing -hold -hold_margin $margin {*}$::env(ROUTED_HOLD_REPAIR_ARGS) -verbose
    set changed [changed_cells $before]
    puts "Routed hold: [llength $changed] cells added or resized"

    # Changed cells legalized, every other cell locked
    legalize_changed $changed

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt -verbose 1

    # Read again on the repaired layout
    trim_extract 5_2_route_hold_final
    set final [hold_read 5_2_route_hold_final $::env(RESULTS_DIR)/5_2_route_hold_final.spef]
    set state [expr {[lindex [hold_worst $final] 0] >= $margin ? "over" : "still under"}]
    puts "Routed hold: [hold_line $final], $state the $margin ps margin after repair of [llength $changed] cells"
}
