# Scan flops: each DFFHQN becomes the SDFH of its size and threshold, with the same name and nets.
# Until the chains are stitched, SI takes the flop's own output and SE the scan_en port.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    set scan_master [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_out"]
    }
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm QN] connect $output
    [$scan findITerm SI] connect $output
    [$scan findITerm SE] connect $scan_enable
}
puts "Scan flops: [llength $flops] swapped to SDFH"
