# PAD LIBRARY
# The caller sets kit_corner to slow, typ or fast before sourcing this file, after kit.tcl. The pad LEF is the kit's,
# whose fillers keep their obstructions within their own width (the flow platform's copy has 80 um for every
# filler), and the bond pad LEF is the flow platform's, as the kit has none. Sign-off reads the layout with the
# run-time copies below.
set io_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set io_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}

# Both LEFs end without END LIBRARY, and the bond pad's pin has no direction. The corner cell joins the I/O supply
# rings of its two edges through L-shaped bands that its abstract leaves out, so the supply checks would see four
# rings per net. Run-time copies under the build folder add END LIBRARY and the direction, and give the corner's
# iovss and iovdd pins a path along their outermost bands on Metal3 to TopMetal1, inside the metal that the corner's
# layout draws. That layout cuts each band's elbow at 45 degrees: for a band from low to high, the outer edge runs
# from (cut_out, low) to (low, cut_out) and the inner edge from (cut_in, high) to (high, cut_in). The path is the two
# arms and a chain of 10 um squares along the cut.
set corner_bands {iovss {7.0 32.5 65.5 75.7} iovdd {66.0 91.5 107.22 117.42}}

proc corner_band_pieces {band size} {
  lassign $band low high cut_out cut_in
  set centre_sum [expr {($cut_out + $low + $cut_in + $high) / 2.0}]
  set pieces [list [list $cut_in $low $size $high] [list $low $cut_in $high $size]]
  for {set x [expr {$centre_sum - $cut_in + 3.0}]} {$x <= $cut_in - 3.0 + 1e-6} {set x [expr {$x + 5.0}]} {
    set y [expr {$centre_sum - $x}]
    lappend pieces [list [expr {$x - 5.0}] [expr {$y - 5.0}] [expr {$x + 5.0}] [expr {$y + 5.0}]]
  }
  return $pieces
}

set io_views [file join $::env(RESULTS) io_views]
file mkdir $io_views
set lef_sources [list $io_root/lef/sg13g2_io.lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
foreach lef_source $lef_sources {
  set channel [open $lef_source]
  set text [string trimright [read $channel]]
  close $channel
  if {[file tail $lef_source] eq "bondpad_70x70.lef"} {
    set text [string map {"PIN pad\n    USE SIGNAL ;" "PIN pad\n    DIRECTION INOUT ;\n    USE SIGNAL ;"} $text]
  } else {
    set corner_start [string first "MACRO sg13g2_Corner" $text]
    foreach {pin band} $corner_bands {
      set ports ""
      foreach layer {Metal3 Metal4 Metal5 TopMetal1} {
        append ports "    PORT\n      LAYER $layer ;\n"
        foreach piece [corner_band_pieces $band 180.0] {
          append ports [format "        RECT %.3f %.3f %.3f %.3f ;\n" {*}$piece]
        }
        append ports "    END\n"
      }
      set pin_end [string first "  END $pin\n" $text $corner_start]
      if {$corner_start < 0 || $pin_end < 0} {
        error "io: no pin $pin in the corner cell of $lef_source"
      }
      set text [string range $text 0 [expr {$pin_end - 1}]]$ports[string range $text $pin_end end]
    }
  }
  if {![string match "*END LIBRARY" $text]} {
    append text "\nEND LIBRARY"
  }
  set copy [file join $io_views [file tail $lef_source]]
  set channel [open $copy w]
  puts $channel $text
  close $channel
  read_lef $copy
}

# The bond pad is a bare metal stack with no timing. A run-time Liberty cell with one pad pin and no arcs lets timing
# count it among the known cells.
set bondpad_liberty [file join $io_views bondpad_70x70.lib]
set channel [open $bondpad_liberty w]
puts $channel {library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1;
  nom_voltage : 3.3;
  nom_temperature : 25;
  cell (bondpad_70x70) {
    area : 0;
    pad_cell : true;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : inout;
      is_pad : true;
      capacitance : 0;
    }
  }
}}
close $channel

set io_liberty_files [list $io_root/lib/sg13g2_io_[dict get $io_corners $kit_corner].lib $bondpad_liberty]
foreach liberty_file $io_liberty_files {
  read_liberty $liberty_file
}
