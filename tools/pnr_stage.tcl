# STAGE CHECKS
# Under --no-guess the run ends with these checks, and fails on any of them.
switch $::env(STAGE) {
  floorplan { check_run {clocked timed} }
  power_grid { check_run {power_grid} }
  place { check_run {placement power_grid clocked timed} }
  default { error "no checks are named for stage $::env(STAGE)" }
}

source $::env(STAGE_SCRIPT)
