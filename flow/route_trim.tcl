# Leaf trim of the clk tree on extracted wires, then the resized cells legalized and their nets routed again

global_route -start_incremental
# Extracted wires are written and read back as SPEF, as the final report does, so that every corner
# reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
read_spef $::env(RESULTS_DIR)/5_2_route_trim.spef

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
source [file join [file dirname [info script]] clock_trim.tcl]

# With ROUTED_REPAIR, slew and capacitance are repaired once more on the extracted wires, where the
# estimate on global-route wires fell short for a few nets, and only the cells that the trim or the
# repair changed are legalized: every other cell is locked, because legalizing a routed layout here
# also moves a couple of thousand decap and logic cells by up to 85 um.
set changed {}
if {$::env(ROUTED_REPAIR)} {
    # The constraints hold scan_en constant in both modes, so the timer gives its tree no slew and the
    # earlier repairs passed it over; the sign-off slew check reads that tree too.
    unset_case_analysis [get_ports scan_en]
    repair_design -verbose -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts "Routed repair: [llength $changed] cells resized or added, [dict size $resized] of them by the leaf trim"
}

# Legalizing moves the decap cells as well, so it runs only when a cell changed, and the moved cells
# are routed again then.
if {$::env(ROUTED_REPAIR) && [llength $changed]} {
    set statuses [dict create]
    foreach inst [$block getInsts] {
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
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trim.rpt -verbose 1
} elseif {!$::env(ROUTED_REPAIR) && [dict size $resized]} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trim.rpt -verbose 1
} else {
    global_route -end_incremental
}
