# Unit regions: the input stage in the west of the middle band beside sym_*, and the output reorder in the
# south-east corner, so that its registers lie within 60 um of the sample output pins on the east edge and
# of their place on the south edge after the ECO. Only registers carry their unit's name; the logic follows.

proc unit_region {name pattern box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "Region $name: $members registers in [lmap value $box {expr {$value / 1000.0}}] um"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]
set halo [expr {round(($::env(MACRO_ROWS_HALO_Y) + 1) * $dbu)}]
set side [expr {50 * $dbu}]

unit_region input_stage u_input.* [list [$core xMin] [expr {[$core yMin] + $macro_height + $halo}] \
    [expr {[$core xMin] + 40 * $dbu}] [expr {[$core yMax] - $macro_height - $halo}]]
unit_region output_reorder u_output.* [list [expr {[$core xMax] - $side}] [$core yMin] \
    [$core xMax] [expr {[$core yMin] + $side}]]
