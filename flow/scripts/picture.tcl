# Layout picture

source [file dirname [info script]]/settings.tcl
read_settings $::env(FLOW_SETTINGS)

set platform [setting PLATFORM_DIR]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting VT_FLAVORS] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set design [setting DESIGN_NAME]
read_def [setting RESULTS_DIR]/$stage/$design.def

# Draw the stage without the supply nets, which would cover the cells
set picture [setting RESULTS_DIR]/${design}_$stage.png
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "wrote $picture"
