# Liberty of one corner (VIEW_CORNER: ss, tt or ff), and the constraints of VIEW_SDC
# The SRAMs have a typical view only, which is read at every corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set srams [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]

# Some of the platform's files are links to another version of the same library, read once.
set libs {}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2*] {
    if {[file type $lib] eq "link"} {
        set lib [file join [file dirname $lib] [file readlink $lib]]
    }
    lappend libs $lib
}
foreach lib [concat [lsort -unique $libs] $srams] {
    read_liberty $lib
}

# Constraint files in order, with the clock trees built. The port budgets count from the mean clock
# arrival, so the wires must be read before them.
proc read_constraints {} {
    set ::clock_tree_built 1
    foreach sdc $::env(VIEW_SDC) {
        read_sdc $sdc
    }
}
