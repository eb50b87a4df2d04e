# DEF of the routed layout (VIEW_DEF) and the LEF files and cut resistances that the sign-off's
# extractor reads with it (VIEW_INPUTS)

read_db $::env(VIEW_DATABASE)
write_def $::env(VIEW_DEF)

# The technology LEF has no cut resistances, so they are copied from the database.
proc cut_resistances {} {
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    return $cuts
}
set cuts [cut_resistances]

# The metal revision's database was read from a DEF and holds none, so the platform's are set as the flow
# sets them, after a Liberty has given the units (kohm). The router's own extraction guessed them instead.
if {$cuts eq {}} {
    source [file join [file dirname [info script]] libraries.tcl]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set cuts [cut_resistances]
    puts "cut resistances from the platform's RC settings"
}
if {$cuts eq {}} {
    error "no cut resistance in the database or the platform's RC settings"
}

# Platform LEF of the technology and of each library in the database
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs {}
foreach name [concat [[ord::get_db_tech] getName] [lmap lib [[ord::get_db] getLibs] {$lib getName}]] {
    set lef $lef_dir/$name.lef
    if {![file exists $lef]} {
        error "no LEF file for the database's library $name in $lef_dir"
    }
    lappend lefs $lef
}

set out [open $::env(VIEW_INPUTS) w]
puts $out "lefs $lefs"
puts $out "cuts $cuts"
close $out
puts "LEF files: [llength $lefs], cut resistances: $cuts"
