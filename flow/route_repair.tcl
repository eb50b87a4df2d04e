# Slew and capacitance repaired once more on global-route wires, after the timing repair and the power
# recovery of that stage, with more of the limit in hand than the stage's own repair keeps, for nets
# that detailed routing lengthens.

# Threshold recovery, where the layout sets an SLVT share, see vt_recover.tcl
if {$::env(VT_SLVT_SHARE) ne ""} {
    source [file join [file dirname [info script]] vt_recover.tcl]
}

global_route -start_incremental
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
