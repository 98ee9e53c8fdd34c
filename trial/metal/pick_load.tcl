set flow_dir [file normalize [file dirname [info script]]/../../flow]
set level $::env(PICK_LEVEL)
set results $::env(RESULTS)
set edit_file $::env(PICK_OUTPUT)
set_thread_count $::env(THREADS)

# DESIGN
# The level's routed and filled database with its final extraction, timed in every mode.
set replica_views [file dirname $results]/replica/views
if {[info exists ::env(REPLICA_VIEWS)]} {
  set replica_views $::env(REPLICA_VIEWS)
}
read_db $results/final.odb
set ::clock_tree_built 1
source $flow_dir/$level/scenes.tcl
source $flow_dir/common/rc.tcl
if {$level eq "rosefinch"} {
  foreach scene $scenes {
    read_spef -corner $scene $results/final.spef.[lindex [split $scene _] end]
  }
} else {
  read_spef $results/final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FREE SPARE INVERTERS
# A spare inverter is free while its input sits on a tie net and its output drives nothing.
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[on_tie $input] && [$output getNet] eq "NULL"} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "pick: no spare group with free inverters in $results/final.odb"
}

# LOADS
# A load is an input of a plain gate on a signal net, within the reach of a group with two free inverters, whose
# worst setup slack over the modes leaves the margin for the two inverters and their wires. The nearest one is taken.
set reach [expr {$::env(PICK_REACH_UM) * $dbu}]
set margin $::env(PICK_SETUP_MARGIN_NS)
proc worst_setup {pin_name} {
  global modes main_mode
  set worst 1e9
  foreach mode $modes {
    set_mode $mode
    set slack [get_property [get_pins $pin_name] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  set_mode $main_mode
  return $worst
}

set best {}
set best_distance 1e18
dict for {group inverters} $groups {
  if {[llength $inverters] < 2} {
    continue
  }
  set inverters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inverters]
  lassign [[lindex $inverters 0] getLocation] group_x group_y
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance > $reach || $distance >= $best_distance || [$master isSequential] || [$master isBlock]
        || [$master isPad] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]
        || [$master getName] in {sg13g2_antennanp sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
          || [on_tie $iterm]} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set slack [worst_setup $pin_name]
      if {$slack < $margin} {
        continue
      }
      set best [list $group [lindex $inverters 0] [lindex $inverters 1] $inst $iterm $net $slack]
      set best_distance $distance
      break
    }
  }
}
if {$best eq {}} {
  error "pick: no load within $::env(PICK_REACH_UM) um of a group with two free inverters and $margin ns of setup slack"
}

# EDIT FILE
lassign $best group first second load load_iterm net slack
set first_name [$first getName]
set second_name [$second getName]
set load_pin [[$load_iterm getMTerm] getName]
set channel [open $edit_file w]
puts $channel "# Written by trial/metal/pick_load.tcl from $results/final.odb."
puts $channel "# Spares $first_name and $second_name in series in front of [$load getName]/$load_pin\
  ([[$load getMaster] getName]),"
puts $channel [format "# with %.2f ns of setup slack, %.1f um from the group." $slack \
  [expr {$best_distance / double($dbu)}]]
puts $channel "eco_net ${group}_trial_middle"
puts $channel "eco_net ${group}_trial_out"
puts $channel "eco_connect $first_name A [list [$net getName]]"
puts $channel "eco_connect $first_name Y ${group}_trial_middle"
puts $channel "eco_connect $second_name A ${group}_trial_middle"
puts $channel "eco_connect $second_name Y ${group}_trial_out"
puts $channel "eco_connect [list [$load getName]] $load_pin ${group}_trial_out"
close $channel
puts "pick: wrote $edit_file, load [$load getName]/$load_pin on [$net getName], setup slack [format %.3f $slack] ns"
