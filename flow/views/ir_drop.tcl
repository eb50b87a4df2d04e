# Static IR drop of each supply net at one corner, from a vectorless power estimate
# VIEW_SOURCES and VIEW_MACRO_POWER are the CSV files of supply_points.py; results go to VIEW_OUT.

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
read_constraints
read_spef $::env(VIEW_SPEF)
set out $::env(VIEW_OUT)
file mkdir $out

proc read_csv {path} {
    set stream [open $path]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    lmap line $lines {split $line ,}
}

# Power with the default input activity, no workload
report_power > $out/power.rpt

# The SRAM models carry no power of their own worth the name, so the specification's figure is added
# to each of them, as sign-off does.
foreach row [read_csv $::env(VIEW_MACRO_POWER)] {
    lassign $row master mw
    set srams [get_cells -quiet -filter "ref_name == $master" *]
    if {$srams eq {}} {
        error "no instance of $master in the layout"
    }
    foreach sram $srams {
        set computed [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]
        set_pdnsim_inst_power -inst [get_full_name $sram] -power [expr {$computed + 1e-3 * $mw}]
    }
}

# Wire resistance: the platform's values, and for M8 and M9 the extraction rules', since the
# platform leaves them out and the analysis stops without them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supply voltage of the corner, from its Liberty
proc supply_voltage {net} {
    foreach lib [get_libs *] {
        set path [get_property $lib filename]
        if {[file extension $path] ne ".lib"} continue
        set stream [open $path]
        set text [read $stream 20000]
        close $stream
        if {[regexp "voltage_map\\s*\\(\\s*$net\\s*,\\s*(\[0-9.eE+-\]+)\\s*\\)" $text -> volts]} {
            return $volts
        }
    }
    error "no voltage_map for $net in the corner's Liberty"
}

# Highest routing layer of a supply net's wires
proc top_layer {net} {
    set top {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            if {$top eq {} || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                set top $layer
            }
        }
    }
    return $top
}

set sources [read_csv $::env(VIEW_SOURCES)]
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    set volts [expr {[$net getSigType] eq "POWER" ? [supply_voltage $name] : 0.0}]
    set layer [[top_layer $net] getName]

    # A feed point is a via stack from the top's straps, taken as wide as the net's widest wire on
    # that layer.
    set width 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                set width [expr {max($width, min([$shape getDX], [$shape getDY]))}]
            }
        }
    }
    set size [expr {$width / double([$block getDbUnitsPerMicron])}]

    set vsrc [open $out/$name.vsrc w]
    set count 0
    foreach point $sources {
        lassign $point source_net source_layer x y
        if {$source_net ne $name} continue
        if {$source_layer ne $layer} {
            error "feed point of $name at ($x, $y) on $source_layer, but the net's top layer is $layer"
        }
        puts $vsrc "$x, $y, $size, $volts"
        incr count
    }
    close $vsrc
    if {$count == 0} {
        error "no feed point for $name"
    }
    puts "$name: $count feed points on $layer, $size um, $volts V"

    analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/${name}_voltage.csv \
        -error_file $out/${name}_faults.txt
}

foreach point $sources {
    if {[$block findNet [lindex $point 0]] eq "NULL"} {
        error "feed point for [lindex $point 0], which is no net of the layout"
    }
}
