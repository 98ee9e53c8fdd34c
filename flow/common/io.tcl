# PAD LIBRARY
# The caller sets kit_corner to slow, typ or fast before sourcing this file, after kit.tcl. The pad LEF is the
# platform's, the one that sign-off reads the layout with.
set io_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set io_lef_root $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set io_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}

# The pad and bond pad LEFs end without END LIBRARY, and the bond pad's pin has no direction. Run-time copies under
# the build folder add both, so that the reader's check for cut-off files stays on.
set io_views [file join $::env(RESULTS) io_views]
file mkdir $io_views
set lef_sources [list $io_lef_root/sg13g2_io.lef $io_lef_root/bondpad_70x70.lef]
foreach lef_source $lef_sources {
  set channel [open $lef_source]
  set text [string trimright [read $channel]]
  close $channel
  if {[file tail $lef_source] eq "bondpad_70x70.lef"} {
    set text [string map {"PIN pad\n    USE SIGNAL ;" "PIN pad\n    DIRECTION INOUT ;\n    USE SIGNAL ;"} $text]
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
