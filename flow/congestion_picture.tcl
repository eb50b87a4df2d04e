# Routing congestion picture of a placed DEF for the run records: PICTURE_DEF, PICTURE_PNG
# The map comes from OpenROAD's own global route of the DEF, with the layers and adjustment of
# flow/congestion.tcl, because the layout tool's database cannot be read here; its figures are the
# picture's only, and the run records quote the layout tool's report.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*] 0]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -critical_nets_percentage 0

gui::show "gui::set_display_controls {Nets/*} visible false; gui::set_display_controls {Instances/*} visible false; gui::set_display_controls {Heat Maps/Routing Congestion} visible true; gui::set_heatmap Routing rebuild; save_image -resolution 0.35 $::env(PICTURE_PNG)" false
