# STAGE CHECKS
# Under --no-guess the run ends with these checks, and fails on any of them. Two messages may pass. From the clock tree
# on, each mode is timed at two corners, and STA-1556 only says that a constraint naming no scene serves both corners
# of its mode. DRT-9890 lists the LEF statements that the router does not hold (preferred via enclosures, metal
# density and DC current density), which fill, the sign-off decks and the project's electromigration check judge.
switch $::env(STAGE) {
  floorplan { check_run {clocked timed} }
  power_grid { check_run {power_grid} }
  place { check_run {placement power_grid clocked timed} }
  cts { check_run -allow {STA-1556} {placement power_grid clocked timed} }
  route { check_run -allow {STA-1556 DRT-9890} {placement power_grid clocked timed routed route_violations} }
  finish { check_run -allow {STA-1556 DRT-9890} {placement power_grid clocked timed routed route_violations antennas} }
  views { check_run {timed} }
  default { error "no checks are named for stage $::env(STAGE)" }
}

source $::env(STAGE_SCRIPT)
