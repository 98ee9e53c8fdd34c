# STAGE CHECKS
# Under --no-guess the run ends with these checks, and fails on any of them. Two messages may pass. From the clock tree
# on, each mode is timed at two corners, and STA-1556 only says that a constraint naming no scene serves both corners
# of its mode. DRT-9890 lists the LEF statements that the router does not hold (preferred via enclosures, metal
# density and DC current density), which fill, the sign-off decks and the project's electromigration check judge.
# The chip top lets five more messages pass, each with the exact objects it was seen on:
# - STA-3793 at the replicas' test_mode, scan_en and rotate pins. The replica's timing views are written with its
#   case analysis lifted, so one view serves every mode; the top's constants cannot reach inside it, and the top
#   times the arcs of all modes at those pins. The replica's own sign-off times each mode inside.
# - STA-3792 at replica A's clk, bus_clk, gpio_in and scan_in pins in shift. The bus clock gate is held open there,
#   so clk and bus_clk are one clock, and gpio[3:0] feed both replica A's capture registers and its chain inputs.
#   The replica's shift constraints give both clocks one waveform.
# - CTS-9354 on the clock nets clk and spi_sck, which run from the bond pads to the pad cells, where no tree
#   belongs. The top's clock tree script builds the trees from the pads' core-side outputs.
# - STA-9764 on exactly six ends with gpio[0] first, in shift. test_mode turns off the output drivers of gpio[5:0],
#   which carry the scan inputs, so their output side has nothing to time, and sign-off takes them as held by the
#   mode's constants. From placement on, the top's stage scripts list the untimed ends of every mode and stop on any
#   other, in place of the check "timed".
# - ANT-9312 on the pads' core-side inputs, to which the kit's pad LEF gives no gate area. Those are the short nets
#   from the voters placed under their pads; every other net keeps its antenna check.
set top_allowed {}
set top_timed timed
if {[file tail [file dirname $::env(STAGE_SCRIPT)]] eq "rosefinch"} {
  set top_allowed {
    "STA-3793:tied pins may make gates within a model switch as one, unseen here: u_replica_"
    "STA-3792:a model cannot know that these pins switch as one: u_replica_a/bus_clk, u_replica_a/clk,"
    "CTS-9354:Clock net clk gets no tree: it leads to a pad."
    "CTS-9354:Clock net spi_sck gets no tree: it leads to a pad."
    "STA-9764:6 unconstrained endpoint(s), first gpio[0]."
    "ANT-9312:have no ANTENNAGATEAREA or ANTENNADIFFAREA in the LEF (sg13g2_IOPad"
  }
  set top_timed {}
}

switch $::env(STAGE) {
  floorplan { check_run -allow $top_allowed {clocked timed} }
  power_grid { check_run {power_grid} }
  place { check_run -allow $top_allowed [concat placement power_grid clocked $top_timed] }
  cts { check_run -allow [concat STA-1556 $top_allowed] [concat placement power_grid clocked $top_timed] }
  route { check_run -allow [concat STA-1556 DRT-9890 $top_allowed] \
    [concat placement power_grid clocked $top_timed routed route_violations] }
  finish { check_run -allow [concat STA-1556 DRT-9890 $top_allowed] \
    [concat placement power_grid clocked $top_timed routed route_violations antennas] }
  views { check_run {timed} }
  default { error "no checks are named for stage $::env(STAGE)" }
}

source $::env(STAGE_SCRIPT)
