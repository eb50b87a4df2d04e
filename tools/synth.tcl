# Synthesis of the core at the functional clock: gatesyn tools/synth.tcl OUT_DIR SDC FILE..
# SYNTH_TOP names another top, for the proofs of single units.
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Libraries
set cell_libs {}
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty {*}$cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef

# Flip-flops must have a scan twin (SDFH), so the Q-output and falling-edge flops are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# SYNTH_VT limits the mapping to the given thresholds (the fast speed grade maps to LVT alone). The
# cells that the RTL instantiates keep their own.
if {[info exists ::env(SYNTH_VT)] && $::env(SYNTH_VT) ne ""} {
    foreach vt {RVT LVT} {
        if {$vt ni $::env(SYNTH_VT)} {
            set_dont_use *_ASAP7_75t_[string range $vt 0 end-2]
        }
    }
}

# SYNTH_CELLS confines a unit to the given cells, for the metal revision's patch on spare cells.
if {[info exists ::env(SYNTH_CELLS)]} {
    set_dont_use -quiet {*}
    unset_dont_use $::env(SYNTH_CELLS)
}

# Registers keep their names, polarity and count, so that the layout can be proved against the RTL.
# SYNTH_DEFINES sets macros of the RTL, such as the revision.
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "ittiri_cfr"}]
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTH_EFFORT and SYNTH_GOAL set the effort and goal of a layout that is held to a cell area (the compact
# derivative)
set options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    lappend options -effort $::env(SYNTH_EFFORT)
}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    lappend options -goal $::env(SYNTH_GOAL)
}
synthesize {*}$options -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v
