set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# LAYOUT PICTURE
# The supply grid is left out, as it would hide the cells.
set kit_corner typ
source $flow_dir/common/kit.tcl
read_def $::env(IMAGE_DEF)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
