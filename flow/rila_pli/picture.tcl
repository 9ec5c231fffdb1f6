# Top-level layout picture

source [file join [file dirname [info script]] setup.tcl]

set stage [flow_setting PICTURE_STAGE rila_pli.placed]
set picture [flow_setting PICTURE $results/$stage.png]

# Read the stage as DEF
read_layout_views
read_lef $lane_lef
read_def $results/$stage.def

# Draw cells and lanes
# PICTURE_HIDE lists the layers left out, so a routed picture can keep its signal layers
set hidden [flow_setting PICTURE_HIDE {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}]
set options {}
foreach control [concat $hidden Misc/Instances/Pins] {
  lappend options -display_option [list $control false]
}
save_image -width 3000 {*}$options $picture
puts "picture: wrote $picture"
