# Verilog netlists: VIEW_OUT with every cell and the supply connections, VIEW_LOGIC_OUT without fill,
# tap and decap cells

read_db $::env(VIEW_DATABASE)

# Fill and decap cells are spacers in the platform's LEF, and taps are well taps.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]} {
        lappend physical $master
    }
}
if {$physical eq {}} {
    error "no fill, tap or decap cell found in the layout"
}
puts "physical cells: $physical"

write_verilog -include_pwr_gnd $::env(VIEW_OUT)
write_verilog -remove_cells $physical $::env(VIEW_LOGIC_OUT)
