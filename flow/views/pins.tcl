# Pin placement of the block for the top's owner, as CSV (VIEW_OUT)
# A row is one shape of a pin. Signal pins must touch the die's edge; supply pins are the M7 straps
# and have the edge "none".

read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc edge_of {box die} {
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[llength $edges] > 1} {
        error "pin shape in a corner of the die: $edges"
    }
    if {$edges eq {}} {
        return none
    }
    return $edges
}

# Rows sorted by edge, then along it (west to east, south to north)
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use [string tolower [$bterm getSigType]]
    set direction [string tolower [$bterm getIoType]]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {$boxes eq {}} {
        error "pin $name has no shape"
    }
    foreach box $boxes {
        set edge [edge_of $box $die]
        if {$edge eq "none" && $use ni {power ground}} {
            error "signal pin $name does not reach the die's edge"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
        switch $edge {
            west - east { set along $y }
            north - south { set along $x }
            none { set along [expr {1.0e4 * $x + $y}] }
        }
        lappend rows [list [lsearch {west north east south none} $edge] $along $name $direction $use \
            [[$box getTechLayer] getName] $edge $x $y \
            [expr {[$box getDX] / $microns}] [expr {[$box getDY] / $microns}]]
    }
}

set out [open $::env(VIEW_OUT) w]
puts $out "pin,direction,use,layer,edge,x_um,y_um,width_um,height_um"
foreach row [lsort -real -index 1 [lsort -dictionary -index 2 $rows]] {
    lassign $row order along name direction use layer edge x y width height
    lappend by_edge($order) [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" \
        $name $direction $use $layer $edge $x $y $width $height]
}
foreach order [lsort -integer [array names by_edge]] {
    puts $out [join $by_edge($order) \n]
}
close $out
puts "pins: [llength [$block getBTerms]], shapes: [llength $rows]"
