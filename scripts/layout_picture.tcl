# ----------------------------------------------------------------------------
# layout_picture.tcl : picture of the placed design
# ----------------------------------------------------------------------------
# openroad -exit scripts/layout_picture.tcl, with PICTURE_DEF and PICTURE_PNG
# set and QT_QPA_PLATFORM=offscreen.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins
# The supply grid and the taps would hide the cells. Below about 1,500 pixels
# across a block of this size, the viewer leaves out standard cells, so the
# picture is drawn large and then scaled down.
save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)

# Scaled to 960 pixels on an eight-colour palette, about 100 kB.
if {[auto_execok convert] ne ""} {
  exec convert $::env(PICTURE_PNG) -resize 960x -colors 8 PNG8:$::env(PICTURE_PNG)
}
