# Layout picture of a DEF for the run records: PICTURE_DEF, PICTURE_PNG
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# The image is drawn by the layout viewer, which only exists once it has been shown.
gui::show "gui::set_display_controls {Nets/*} visible false; gui::set_display_controls {Heat Maps/Placement Density} visible true; save_image -resolution 0.35 $::env(PICTURE_PNG)" false
