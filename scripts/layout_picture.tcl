# Layout picture

set platform $::env(PLATFORM_DIR)
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/flow/6_final.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "doc/layout_picture.png"}]

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_def $def_file

# Show macros, pins and the signal wires on M2 to M7
# The power straps on M8 and M9 would cover the whole block, and fill and tap cells
# add nothing at this size.
set options {}
foreach {control value} {
  "Layers/*" false
  "Layers/M2" true
  "Layers/M3" true
  "Layers/M4" true
  "Layers/M5" true
  "Layers/M6" true
  "Layers/M7" true
  "Instances/*" true
  "Instances/Physical/*" false
  "Nets/Power" false
  "Nets/Ground" false
  "Blockages/*" false
  "Tracks/*" false
} {
  lappend options -display_option [list $control $value]
}

# Save the picture
file mkdir [file dirname $png_file]
save_image -resolution 0.4 {*}$options $png_file
puts "picture: $png_file"
