# Leaf trim of the clk tree on extracted wires, then the resized cells legalized and their nets routed again

set ::trim_dir [file dirname [info script]]
set ::trim_corner_defined 0

# Extracted wires are written and read back as SPEF, as the final report does, so that every corner
# reads them. With CLOCK_TRIM_EXTRACTOR set to a program, that program extracts a DEF of the layout
# as the sign-off does (extract_spef.tcl), because the router's own extraction read the derivative's
# latest leaves up to 3.7 ps earlier than the sign-off's.
proc trim_extract {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    if {$::env(CLOCK_TRIM_EXTRACTOR) eq ""} {
        if {!$::trim_corner_defined} {
            define_process_corner -ext_model_index 0 X
            set ::trim_corner_defined 1
        }
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
    } else {
        write_def $::env(RESULTS_DIR)/$name.def
        set cuts {}
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
                lappend cuts [$layer getName] [$layer getResistance]
            }
        }
        set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
        set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/$name.def
        set ::env(EXTRACT_CUTS) $cuts
        set ::env(EXTRACT_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
        set ::env(EXTRACT_SPEF) $spef
        exec $::env(CLOCK_TRIM_EXTRACTOR) -exit -no_init -threads $::env(NUM_CORES) \
            [file join $::trim_dir extract_spef.tcl] > $::env(LOG_DIR)/$name.log 2>@1
        file delete $::env(RESULTS_DIR)/$name.def
    }
    read_spef $spef
}

# Masters of every cell by name, the cells added or resized since, and their legalization with every
# other cell locked: legalizing a routed layout with every cell free also moves a couple of thousand decap
# and logic cells by up to 85 um.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc legalize_changed {changed} {
    set statuses [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $changed {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    foreach inst $changed {
        $inst setPlacementStatus PLACED
    }
}

# With CLOCK_TRIM_ROUNDS above one, the layout is extracted again after the resized cells are routed,
# and trimmed once more while the spread stays over CLOCK_TRIM_TARGET (ps): legalizing and routing the
# resized buffers moved the derivative's spread by up to 1.8 ps.
set block [ord::get_db_block]
for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
    global_route -start_incremental
    trim_extract [expr {$round == 1 ? "5_2_route_trim" : "5_2_route_trim_$round"}]
    set ::trim_stop [expr {$round == 1 ? 0 : $::env(CLOCK_TRIM_TARGET)}]
    set before [cell_masters]
    source [file join $::trim_dir clock_trim.tcl]

    # With ROUTED_REPAIR, slew and capacitance are repaired once more on the extracted wires, where the
    # estimate on global-route wires fell short for a few nets, and only the cells that the trim or the
    # repair changed are legalized.
    set changed {}
    if {$::env(ROUTED_REPAIR)} {
        # The constraints hold scan_en constant in both modes, so the timer gives its tree no slew and the
        # earlier repairs passed it over; the sign-off slew check reads that tree too.
        unset_case_analysis [get_ports scan_en]
        repair_design -verbose -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
        set_case_analysis 0 [get_ports scan_en]
        set changed [changed_cells $before]
        puts "Routed repair: [llength $changed] cells resized or added, [dict size $resized] of them by the leaf trim"
    }

    # Legalizing moves the decap cells as well, so it runs only when a cell changed, and the moved cells
    # are routed again then.
    if {$::env(ROUTED_REPAIR) && [llength $changed]} {
        legalize_changed $changed
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trim.rpt -verbose 1
    } elseif {!$::env(ROUTED_REPAIR) && [dict size $resized]} {
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trim.rpt -verbose 1
    } else {
        global_route -end_incremental
    }
    if {![dict size $resized]} {
        break
    }
}

if {$::env(CLOCK_TRIM_ROUNDS) > 1} {
    trim_extract 5_2_route_trim_final
    set state [trim_state]
    puts [format "Leaf trim: clk spread %.1f ps (%s) once routed" [lindex $state 0] [lindex $state end]]
}

# Hold on the sign-off's extraction after the last trim, see route_hold.tcl
if {[info exists ::env(ROUTED_HOLD_MARGIN)] && $::env(ROUTED_HOLD_MARGIN) ne ""} {
    source [file join $::trim_dir route_hold.tcl]
}
