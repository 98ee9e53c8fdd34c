proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Replaces the one match of a pattern, and stops when there is none or more than one.
proc replace_once {text pattern replacement what} {
  set count [regsub -all -- $pattern $text $replacement result]
  if {$count != 1} {
    error "$what: $count matches, one expected"
  }
  return $result
}

proc copy_rtl {source target} {
  file delete -force $target
  file mkdir $target
  foreach file [glob -directory $source *.v *.vh] {
    file copy $file $target
  }
}

if {[llength $argv] != 3} {
  puts stderr "usage: damage.tcl netlist-clock|def-flip|def-pin|def-keepout|def-spare-group|def-tie-load|def-revision|rtl-reorder|rtl-reset|rtl-gate-enable INPUT OUTPUT"
  exit 2
}
lassign $argv kind input output

switch $kind {
  netlist-clock {
    # CLOCK OF A ROTATED FLOP
    # The first fetch-stage flop, which lies in the rotated segment of chain 0, is moved from the core gate to the
    # memory gate, which is closed during a rotation.
    set text [read_file $input]
    if {![regexp -- {sg13g2_slgcp_1\s+\\?u_memory_gate\.u_cell\s*\(([^;]*)\);} $text -> gate_pins] ||
        ![regexp -- {\.GCLK\(\s*([^()\s]+)\s*\)} $gate_pins -> memory_clock]} {
      error "netlist-clock: no memory gate output found in $input"
    }
    if {![regexp -indices -- {sg13g2_s?df\w*\s+\\u_fetch\.\S+\s*\([^;]*;} $text flop_span]} {
      error "netlist-clock: no fetch-stage flop found in $input"
    }
    set flop [string range $text {*}$flop_span]
    regexp -- {\\(u_fetch\.\S+)} $flop -> flop_name
    if {![regexp -- {\.CLK\(\s*([^()\s]+)\s*\)} $flop -> old_clock]} {
      error "netlist-clock: flop $flop_name has no CLK pin"
    }
    set flop [replace_once $flop {\.CLK\(\s*[^()\s]+\s*\)} ".CLK($memory_clock )" "CLK of $flop_name"]
    write_file $output [string replace $text {*}$flop_span $flop]
    puts "damaged netlist $output: CLK of $flop_name moved from $old_clock (core gate) to $memory_clock (memory gate)"
  }

  def-flip {
    # FLIPPED MACRO
    set text [read_file $input]
    set pattern {(-\s+(\S+)\s+RM_IHPSG13_1P_512x32_c2_bm_bist\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N(\s*;)}
    if {![regexp -- $pattern $text -> prefix macro_name]} {
      error "def-flip: no data SRAM placed N in $input"
    }
    write_file $output [replace_once $text $pattern {\1FS\3} "data SRAM"]
    puts "damaged DEF $output: $macro_name turned from N to FS, so its pins face north"
  }

  def-pin {
    # MOVED PIN
    # gpio_in[0] takes the y position and orientation of the clk pin, which puts it on the south edge.
    set text [read_file $input]
    set clk_entry {-\s+clk\s+\+\s+NET\s+clk\s[^;]*?\+\s+PLACED\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+(\w+)\s*;}
    set pin_entry {(-\s+gpio_in\[0\]\s+\+\s+NET[^;]*?\+\s+PLACED\s+\(\s*-?\d+\s+)-?\d+(\s*\)\s+)\w+(\s*;)}
    if {![regexp -- $clk_entry $text -> clk_y clk_orient]} {
      error "def-pin: no placed clk pin in $input"
    }
    write_file $output [replace_once $text $pin_entry "\\1${clk_y}\\2${clk_orient}\\3" "gpio_in\[0\]"]
    puts "damaged DEF $output: gpio_in\[0\] moved to y [expr {$clk_y / 1000.0}] um, the south edge"
  }

  def-keepout {
    # CELL IN A KEEP-OUT
    # The first placed standard cell moves to 2 um east of the data SRAM, inside its 6 um side keep-out.
    set text [read_file $input]
    set lef [read_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
    if {![regexp -- {SIZE\s+([0-9.]+)\s+BY} $lef -> sram_width]} {
      error "def-keepout: no SIZE in the data SRAM's LEF"
    }
    if {![regexp -- {RM_IHPSG13_1P_512x32_c2_bm_bist\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text \
          -> sram_x sram_y]} {
      error "def-keepout: no placed data SRAM in $input"
    }
    set cell_entry {(-\s+(\S+)\s+sg13g2_\w+\s+\+\s+PLACED\s+\(\s*)-?\d+\s+-?\d+(\s*\))}
    if {![regexp -indices -- $cell_entry $text span] || ![regexp -- $cell_entry $text -> prefix cell_name]} {
      error "def-keepout: no placed standard cell in $input"
    }
    set x [expr {$sram_x + round($sram_width * 1000) + 2000}]
    set y [expr {$sram_y + 20000}]
    set entry [string range $text {*}$span]
    regsub -- $cell_entry $entry "\\1$x $y\\3" entry
    write_file $output [string replace $text {*}$span $entry]
    puts "damaged DEF $output: $cell_name moved to ([expr {$x / 1000.0}] [expr {$y / 1000.0}]) um, 2 um east of the data SRAM"
  }

  def-spare-group {
    # SPARE GROUP REMOVED
    # Group 00, which the flow lays out at a corner of its first region, loses its cells and tie nets, so the cells
    # around that corner are left beyond the reach of every other group. Its cells leave the fence groups too.
    set text [read_file $input]
    set components [regsub -all -line {^\s*-\s+spare_00_\S+\s+\S+\s+\+[^;]*;\n} $text {} text]
    if {$components == 0} {
      error "def-spare-group: no component of group 00 in $input"
    }
    set nets [regsub -all {\n\s*-\s+spare_00_low_[0-9]+\s[^;]*;} $text {} text]
    regsub -all {\(\s*spare_00_\S+\s+\S+\s*\)\s*} $text {} text
    if {[regexp -indices {\nGROUPS [0-9]+ ;.*?\nEND GROUPS} $text span]} {
      set groups [string range $text {*}$span]
      regsub -all {[ \t]+spare_00_\S+} $groups {} groups
      set text [string replace $text {*}$span $groups]
    }
    foreach {section removed} [list COMPONENTS $components NETS $nets] {
      if {![regexp -line "^$section (\[0-9\]+) ;" $text -> count]} {
        error "def-spare-group: no $section count in $input"
      }
      set text [replace_once $text "\n$section $count ;" "\n$section [expr {$count - $removed}] ;" $section]
    }
    write_file $output $text
    puts "damaged DEF $output: spare group 00 removed, $components cells and $nets tie nets"
  }

  def-tie-load {
    # TIE NET OVER ITS FANOUT
    # The first load of tie net spare_01_low_1 moves to spare_01_low_0, which then holds nine.
    set text [read_file $input]
    set from {(-\s+spare_01_low_1\s+\(\s*spare_01_tie_1\s+L_LO\s*\)\s*)(\(\s*(\S+)\s+(\S+)\s*\)\s*)}
    if {![regexp -- $from $text -> head pin cell pin_name]} {
      error "def-tie-load: no load on spare_01_low_1 in $input"
    }
    set text [replace_once $text $from {\1} spare_01_low_1]
    set text [replace_once $text {(-\s+spare_01_low_0\s+\(\s*spare_01_tie_0\s+L_LO\s*\))} "\\1 ( $cell $pin_name )" \
      spare_01_low_0]
    write_file $output $text
    puts "damaged DEF $output: $cell $pin_name moved from spare_01_low_1 to spare_01_low_0"
  }

  def-revision {
    # METAL REVISION ROW BROKEN
    # The tie-low cell of revision bit 3 moves 5 sites east, out of its place beside the tie-high cell.
    set text [read_file $input]
    set entry {(-\s+u_metal_revision\.u_low_3\s+sg13g2_tielo\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))}
    if {![regexp -- $entry $text -> head x tail]} {
      error "def-revision: no placed u_metal_revision.u_low_3 in $input"
    }
    set text [replace_once $text $entry "\\1[expr {$x + 2400}]\\3" u_metal_revision.u_low_3]
    write_file $output $text
    puts "damaged DEF $output: u_metal_revision.u_low_3 moved 2.4 um east"
  }

  rtl-reorder {
    # REPLICA WITH ITS OWN BIT ORDER
    # Replica B gets a copy of the replica whose bus interface and I/O registers trade places in the rotated
    # segment. Lengths stay the same, and only the order differs from A and C.
    copy_rtl $input $output
    set text [read_file $output/replica.v]
    set text [replace_once $text {module replica #\(} {module replica_reordered #(} "replica module name"]
    set text [replace_once $text {localparam BUS_AT      = TRAP_AT \+ TRAP_BITS;} \
      {localparam BUS_AT      = TRAP_AT + TRAP_BITS + IO_BITS;} "BUS_AT"]
    set text [replace_once $text {localparam IO_AT       = BUS_AT \+ BUS_BITS;} \
      {localparam IO_AT       = TRAP_AT + TRAP_BITS;} "IO_AT"]
    set text [replace_once $text {localparam COPY_AT     = IO_AT \+ IO_BITS;} \
      {localparam COPY_AT     = BUS_AT + BUS_BITS;} "COPY_AT"]
    write_file $output/replica_reordered.v $text
    set text [read_file $output/rosefinch.v]
    write_file $output/rosefinch.v [replace_once $text {replica u_replica_b \(} {replica_reordered u_replica_b (} "u_replica_b"]
    puts "damaged RTL $output: u_replica_b is replica_reordered, with the bus interface and I/O registers swapped in its chains"
  }

  rtl-reset {
    # OUTPUT FLOP WITHOUT RESET
    copy_rtl $input $output
    set text [read_file $output/port_stage.v]
    write_file $output/port_stage.v [replace_once $text {\n\s*ale_q\s*<= 1'b0;} "" "reset of ale_q"]
    puts "damaged RTL $output: the port stage's ale_q has no reset value, so bus_ale starts unknown"
  }

  rtl-gate-enable {
    # UNKNOWN GATE ENABLE
    # An undriven term in the MISMATCH A counter's gate enable leaves the gate's latch unknown after reset, while
    # the counter itself stays at its reset value until the enable is sampled.
    copy_rtl $input $output
    set text [read_file $output/mismatch_monitor.v]
    set text [replace_once $text {\.enable\s*\(count_enable\[0\]\)} ".enable     (count_enable\[0\] ^ undriven_term)" \
      "enable of u_count_a_gate"]
    set text [replace_once $text {\n(\s*)wire(\s+)count_b_clock;} "\n\\1wire\\2count_b_clock;\n\\1wire\\2undriven_term;" \
      "declaration of count_b_clock"]
    write_file $output/mismatch_monitor.v $text
    puts "damaged RTL $output: the MISMATCH A counter's gate enable takes an undriven term"
  }

  default {
    puts stderr "damage.tcl: unknown kind $kind"
    exit 2
  }
}
