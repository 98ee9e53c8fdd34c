set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(RESULTS) [file dirname $::env(IMAGE_DEF)]
set replica_views [file dirname $::env(RESULTS)]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}

# CHIP PICTURE
# The supply grid, the fill cells and the instance names are left out, as they would hide the cells and wires, and the
# width keeps the routed picture under 200 kB.
set kit_corner typ
source $flow_dir/common/kit.tcl
source $flow_dir/common/io.tcl
read_lef $replica_views/replica.lef
read_def $::env(IMAGE_DEF)
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
