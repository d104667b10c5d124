source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env FDE_STAGE 3_place]
set width [setting_from_env FDE_PICTURE_WIDTH 2400]
set picture [setting_from_env FDE_PICTURE [stage_path $stage.png]]
read_kit_lefs
read_def [stage_path $stage.def]

# supply straps hidden, so that cells, macros, pins and the keep-out show
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
