# Slew and capacitance repaired once more on global-route wires, after the timing repair and the power
# recovery of that stage, with more in hand than before: one scan-enable inverter (INVx1, nine loads)
# that met the stage's margin on global-route wires came out 9% over the slew limit at SS once detailed
# routing had lengthened its net.

global_route -start_incremental
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
