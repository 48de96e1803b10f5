# Picture of the placed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# Show cells and SRAMs, leave out the grid and pins
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.5 $::env(PICTURE)
