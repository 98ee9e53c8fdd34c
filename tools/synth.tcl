# SETTINGS
set level $::env(LEVEL)
set results $::env(RESULTS)
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first Liberty sets the units, and the macros last.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "rosefinch"} {
  read_liberty $kit_root/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}
foreach sram $sram_cells {
  read_liberty $kit_root/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire load model.
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram $sram_cells {
  read_lef $kit_root/sg13g2_sram/lef/$sram.lef
}

# CELLS
# Clock gates come only from the clock_gate wrapper, delay cells only from hold repair, and the rest are physical-only cells.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
if {$level eq "rosefinch"} {
  # Input pads would otherwise serve as buffers.
  set_dont_use {sg13g2_IOPad*}
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# REGISTERS
# Every register of the RTL stays under its own name, with the value that the RTL gives it, so that lockstep replicas and
# the chains keep the written state and the equivalence check pairs registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
# The chip top keeps the replica as a hardened block and the bond pads as bare metal; the replica itself is built flat.
set rtl_options [list -top $level -include rtl -library_dir rtl]
if {$level eq "rosefinch"} {
  # The bond pad has no Liberty view, so its empty model declares its one pin.
  lappend rtl_options -blackbox replica -blackbox bondpad_70x70 -library_file checks/bondpad_70x70.v
}
read_rtl {*}$rtl_options rtl/$level.v

# RESET
set_reset_inputs rst_n

# SPARE CELLS
# A metal-only change rewires the spare flops and the metal revision's tie pairs, so every one of these cells stays,
# the unselected tie of a pair with its output open, and their nets stay under their names with no constant folded
# through them.
set spare_cells [get_cells {*u_spare_*.u_flop *u_spare_*.u_tie}]
set spare_nets [get_nets {*u_spare_*.data_tie}]
if {$level eq "rosefinch"} {
  lappend spare_cells {*}[get_cells {u_metal_revision.u_high_* u_metal_revision.u_low_*}]
  lappend spare_nets {*}[get_nets {u_metal_revision.revision[*]}]
}
if {[llength $spare_cells] == 0 || [llength $spare_nets] == 0} {
  error "no spare cells or nets found in $level"
}
puts "SPARE CELLS [llength $spare_cells], NETS [llength $spare_nets]"
set_dont_touch $spare_cells
set_dont_touch $spare_nets

# CONSTRAINTS
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# BUILD
synthesize -effort medium -stages $results/synth_stages

# REPORTS
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_design_area > $results/synth_area.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
write_register_record $results/synth_registers.tsv

write_netlist $results/synth.v
