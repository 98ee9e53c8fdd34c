set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(RESULTS) [file dirname $::env(IMAGE_DEF)]
set replica_views [file dirname $::env(RESULTS)]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}

# CHANGED AREA
# The cells that the ECO added are highlighted, in the window that holds them with a margin of 40 um.
set kit_corner typ
source $flow_dir/common/kit.tcl
source $flow_dir/common/io.tcl
read_lef $replica_views/replica.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^  \{\{([^\}]+)\} \S+\}$} $line -> name]} {
    lappend names $name
  }
}
close $channel
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set found 0
foreach name [lsort -unique $names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst $inst 0
  incr found
}
puts "cells highlighted: $found"
set margin [expr {40 * $dbu}]
save_image -width 1200 -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
