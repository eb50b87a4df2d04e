# Labelled layout picture for the README: PICTURE_DEF, PICTURE_BANDS_DEF, PICTURE_NOTE, PICTURE_PNG
set platform $::env(FLOW_HOME)/platforms/asap7

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set m7 [[ord::get_db_tech] findLayer M7]

proc m7_obstructions {block m7} {
    set found {}
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7} {
            lappend found $obstruction
        }
    }
    return $found
}

# M7 bands
# The flow's final step deletes the routing obstructions before it writes the DEF, so for a final DEF
# the bands are copied from the floorplan DEF of the same run, where they are made and never changed.
set bands [m7_obstructions $block $m7]
set bands_source $::env(PICTURE_DEF)
if {![llength $bands] && [info exists ::env(PICTURE_BANDS_DEF)] && $::env(PICTURE_BANDS_DEF) ne ""} {
    set bands_source $::env(PICTURE_BANDS_DEF)
    set floorplan_db [odb::dbDatabase_create]
    foreach lef $lefs {
        odb::read_lef $floorplan_db $lef
    }
    set floorplan_block [[odb::read_def [$floorplan_db getTech] $bands_source] getBlock]
    set floorplan_die [$floorplan_block getDieArea]
    if {[$floorplan_die xMax] != [$die xMax] || [$floorplan_die yMax] != [$die yMax]} {
        error "$bands_source has another outline than $::env(PICTURE_DEF)"
    }
    foreach obstruction [m7_obstructions $floorplan_block [[$floorplan_db getTech] findLayer M7]] {
        set box [$obstruction getBBox]
        lappend bands [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $bands]} {
    error "no M7 obstruction in $bands_source"
}
set band_width 0
foreach band $bands {
    set box [$band getBBox]
    set band_width [expr {$band_width + ([$box xMax] - [$box xMin]) / $dbu}]
}
puts "M7 bands: [llength $bands] from $bands_source, [format %.3f $band_width] um wide in all"

# SRAM macros, labelled by wrapper instance. Side by side the names are wider than the macros, so
# the labels of neighbours in a row alternate between the upper and the lower part.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box yMin] [$box xMin] $inst]
    }
}
if {![llength $macros]} {
    error "no macro in $::env(PICTURE_DEF)"
}
set labels {}
set row_y ""
foreach macro [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {
    lassign $macro y x inst
    if {$y ne $row_y} {
        set row_y $y
        set upper 1
    }
    set box [$inst getBBox]
    set share [expr {$upper ? 0.7 : 0.3}]
    set upper [expr {!$upper}]
    regsub {[./\\].*$} [$inst getName] {} name
    lappend labels [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + $share * ([$box yMax] - [$box yMin])) / $dbu}] $name
}
puts "SRAM macros: [llength $macros]"

# Pin groups: pins along one edge, split where the gap exceeds a few pitches. The floorplan places an
# interface's pins 1 um apart and keeps the interfaces at least 4 um apart.
set pin_gap 3.0
set edge_pins [dict create north {} south {} west {} east {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [dict create north [expr {$die_top - $y}] south [expr {$y - $die_bottom}] \
            west [expr {$x - $die_left}] east [expr {$die_right - $x}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        set position [expr {$edge in {north south} ? $x : $y}]
        dict lappend edge_pins $edge [list $position [$bterm getName]]
    }
}

# A group is named by the leading words of its ports, a word with several ports as word_*
proc group_name {ports} {
    set words [dict create]
    foreach port $ports {
        regsub {\[[0-9]+\]$} $port {} base
        set word [lindex [split $base _] 0]
        if {![dict exists $words $word] || $base ni [dict get $words $word]} {
            dict lappend words $word $base
        }
    }
    set parts {}
    dict for {word bases} $words {
        lappend parts [expr {[llength $bases] > 1 ? "${word}_*" : [lindex $bases 0]}]
    }
    return [join $parts " "]
}

# Pins as marks just outside their edge, and each group's name beyond them. Names on one edge
# alternate between two rows, so that a short group's long name stays clear of its neighbours.
set pin_marks {}
set group_labels {}
set pin_count 0
dict for {edge pins} $edge_pins {
    set groups {}
    set group {}
    set last ""
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin position port
        if {$last ne "" && $position - $last > $pin_gap} {
            lappend groups $group
            set group {}
        }
        lappend group $pin
        set last $position
    }
    if {[llength $group]} {
        lappend groups $group
    }

    set row 0
    foreach group $groups {
        set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
        set name "[group_name [lmap pin $group {lindex $pin 1}]] ([llength $group])"
        set offset [expr {$row ? 7.0 : 2.5}]
        switch $edge {
            north {lappend group_labels $middle [expr {$die_top + $offset}] "bottom center" $name}
            south {lappend group_labels $middle [expr {$die_bottom - $offset}] "top center" $name}
            west {lappend group_labels [expr {$die_left - 2.5}] $middle "right center" $name}
            east {lappend group_labels [expr {$die_right + 2.5}] $middle "left center" $name}
        }
        set row [expr {!$row}]
        foreach pin $group {
            set position [lindex $pin 0]
            switch $edge {
                north {lappend pin_marks $position [expr {$die_top + 0.3}] "bottom center" |}
                south {lappend pin_marks $position [expr {$die_bottom - 0.3}] "top center" |}
                west {lappend pin_marks [expr {$die_left - 0.3}] $position "right center" -}
                east {lappend pin_marks [expr {$die_right + 0.3}] $position "left center" -}
            }
        }
        incr pin_count [llength $group]
        puts "Pin group on the $edge edge: $name, [lindex $group 0 0] to [lindex $group end 0] um"
    }
}
if {!$pin_count} {
    error "no signal pin in $::env(PICTURE_DEF)"
}

# Key below the die, clear of any pins on the south edge
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set key_top [expr {$die_bottom - ([llength [dict get $edge_pins south]] ? 13.0 : 3.0)}]
set key [list \
    $key_top #e07090 "Red: [llength $bands] M7 routing blockages, [format %.1f $band_width] of the [format %.1f $core_width] um core width, kept for the top level's buses" \
    [expr {$key_top - 5.5}] #a0a0a4 "Grey: standard cells (fillers, decaps and taps not drawn). Blue: SRAM macros. Cyan: signal pins by group"]
if {[info exists ::env(PICTURE_NOTE)] && $::env(PICTURE_NOTE) ne ""} {
    lappend key [expr {$key_top - 11.0}] #a0a0a4 $::env(PICTURE_NOTE)
}

proc draw_picture {} {
    global labels pin_marks group_labels key die_left die_right die_bottom die_top
    foreach {x y text} $labels {
        gui::add_label $x $y $text center white 8
    }
    foreach {x y anchor text} $pin_marks {
        gui::add_label $x $y $text $anchor cyan 6
    }
    foreach {x y anchor text} $group_labels {
        gui::add_label $x $y $text $anchor cyan 8
    }
    foreach {y color text} $key {
        gui::add_label $die_left $y $text "top left" $color 8
    }

    # Macros show their M1 obstruction, the bands their M7 obstruction
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M1" visible true
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Blockages/Routing" visible true
    gui::set_display_controls "Misc/Labels" visible true

    set bottom [expr {[lindex $key end-2] - 6.0}]
    save_image -area [list [expr {$die_left - 28}] $bottom [expr {$die_right + 28}] [expr {$die_top + 12}]] \
        -width 800 $::env(PICTURE_PNG)
}

gui::show draw_picture false
