set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# LAYOUT PICTURE
# The supply grid and the fill cells are left out, as they would hide the cells and wires, and the width keeps the
# routed picture under 200 kB.
set kit_corner typ
source $flow_dir/common/kit.tcl
read_def $::env(IMAGE_DEF)
save_image -width 360 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
