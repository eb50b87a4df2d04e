# Every supply pin on its net, and both nets one connected grid

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open} {
    error "$open supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_floorplan.def
