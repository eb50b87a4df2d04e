# Decap cells before detailed routing, where the supply drop is largest

# Their M1 obstructions would break spacing to wires if they came in with the fillers after routing.
# The Liberty gives decap cells no capacitance, so each counts by its width in um, and the target is
# a share of the free row length.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row_height 0.27
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set free [expr {([$core dx] * [$core dy] / $dbu / $dbu - $used) / $row_height}]

set decaps {}
foreach size {10 6 4 2 1} {
    set master [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_R]
    lappend decaps DECAPx${size}_ASAP7_75t_R [expr {[$master getWidth] / $dbu}]
}
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$::env(DECAP_SHARE) * $free}] -cells $decaps -net VDD
global_connect
