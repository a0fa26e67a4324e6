source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE detail_place]
set picture [setting_from_env PICTURE $build_dir/$stage/$design.png]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

# The supply grid covers the whole die, so it is left out to show the cells.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
