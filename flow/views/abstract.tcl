# LEF abstract of the block for the top's floorplan and router

read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# The routing obstructions only steer the block's own router (the M7 bands kept free for the top's
# buses among them) and hold no metal, so they are taken out before the abstract is written.
# Otherwise the abstract would close the bands to the top. The database is not saved.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend bands [list [[$box getTechLayer] getName] [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
        [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
    odb::dbObstruction_destroy $obstruction
}
puts "routing obstructions left out: [llength $bands]"

# Obstructions follow the block's own shapes. The default bloat of 10 merged wires on both sides of
# the narrowest M7 band (1 um) across it, so shapes grow by a factor of 4 only.
if {[info exists ::env(VIEW_BLOAT)]} {
    set bloat $::env(VIEW_BLOAT)
} else {
    set bloat 4
}
write_abstract_lef -bloat_factor $bloat $::env(VIEW_OUT)

# Every band must stay open in the abstract
set stream [open $::env(VIEW_OUT)]
set layer {}
set in_obstructions 0
set closed 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        foreach band $bands {
            lassign $band band_layer bx1 by1 bx2 by2
            if {$layer eq $band_layer && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                puts "obstruction $layer ($x1 $y1 $x2 $y2) closes the band at $bx1 to $bx2 um"
                incr closed
            }
        }
    }
}
close $stream
if {$closed} {
    error "$closed obstructions of the abstract lie in the bands kept free for the top"
}
