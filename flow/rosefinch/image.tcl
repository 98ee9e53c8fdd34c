set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(RESULTS) [file dirname $::env(IMAGE_DEF)]
set replica_views [file dirname $::env(RESULTS)]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}

# CHIP PICTURE
# The supply grid is left out, as it would hide the cells.
set kit_corner typ
source $flow_dir/common/kit.tcl
source $flow_dir/common/io.tcl
read_lef $replica_views/replica.lef
read_def $::env(IMAGE_DEF)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
