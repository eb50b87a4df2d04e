# Pins, then the ID revision ties held as they are

source [file join [file dirname [info script]] pins.tcl]

# The revision byte's tie cells stay one a bit, with their names, so that a later revision changes it
# in metal. The flow's tie repair would replace each by a new tie beside its load.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_regs.g_revision*.u_tie.*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 8} {
    error "found $revision_ties revision tie cells, expected 8"
}
