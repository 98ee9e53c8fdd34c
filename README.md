# Rosefinch-TMR

Rosefinch-TMR is a radiation-tolerant spacecraft controller on IHP SG13G2 at
100 MHz. Three identical RV32E replicas run one program in lockstep, each from
its own 1024x32 instruction SRAM and 512x32 data SRAM. Bitwise majority voters
at the 70 pads mask an upset at once and flag it. A recovery sequencer then
copies a healthy replica's SRAMs into the faulty one through the BIST ports,
rotates the majority of the three replicas' flip-flop state through the scan
chains at full speed, and releases all three in the same cycle. One March BIST
controller serves all six SRAMs, and an SPI port holds configuration, mismatch
counts, BIST results and the resync command.

![Replica layout, routed](runs/replica_final.png)

The replica is hardened once (`replica`, 720 x 873 um) and placed three times
in the chip top (`rosefinch`, 2,960 x 1,748 um die).

**Status: not signed off.** The replica's layout passes every layout, timing
and deck check of sign-off; its bench still fails two runs, so coverage and
mutants are not judged yet. The chip top is placed, and its back end is in
progress. Open items are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 100 MHz at 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty | replica: +1.039 ns setup slack, all modes | replica sign-off, `runs/005-replica-signoff.rst` |
| Hold, fast corner | 0.05 ns uncertainty | replica: +0.143 ns | same |
| Throughput | 900 instructions per 1,000 cycles | 974 per 1,000 (`FIGURE ipc_permille`) | bench run `workload`, RTL |
| Resync time | within 1,600 cycles of the flag | 1,326 cycles (1,036 + L, L = 290) | bench runs `resync_a/b/c`, RTL |
| Size | 8,500 cells per replica, 4,000 shared | 9,420 per replica, about 5,800 shared | first synthesis, `runs/001-first-synthesis.rst` |
| Utilisation | 52% of the chip core | about 50 to 53% (placement estimate) | `runs/003-top-placement.rst` |
| Replica separation | at least 30 um | 39.84 um | chip floorplan |
| Static IR drop | 1.0% in the replica, 2.0% at the top | replica 0.009%; top not yet run | replica sign-off |
| DRC and LVS | no violation | replica clean; top not yet run | replica sign-off |

## Building

The flow is driven by make, one Tcl script per stage with a database after
each:

| Target | Result |
|---|---|
| `make synth-replica`, `floorplan-`, `power_grid-`, `place-`, `cts-`, `route-`, `finish-`, `views-`, `gds-replica` | the replica's stages, in `build/replica/` |
| the same with `-rosefinch` | the chip top's stages, in `build/rosefinch/` |
| `make ci-flow` | the replica through placement, with its checks |
| `make eqcheck` | equivalence of the placed replica netlist with the RTL |
| `make check-chains`, `check-scan-shift`, `check-four-state`, `check-floorplan` | the project's own checks, each with a `-fault` target that shows it failing on a damaged input |
| `make check-flat-timing`, `check-tm2-spacing`, `check-electromigration`, `check-separation-utilisation`, `check-clock-slew` | the project's layout checks, each with a `-fault` target |
| `make signoff-replica` | the replica's whole sign-off run |
| `make signoff` | every level rebuilt to GDS, both whole sign-off runs and every own check |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

`build/` should be a link to a folder outside the checkout; every result
is rebuilt from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose README gives their
versions and the step each one runs. OpenROAD draws the pictures and runs the
floorplan check, and KLayout merges the GDS.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, resets and budgets
- `doc/interface.rst`: pins, bus protocol, memory map and SPI registers
- `doc/design_review.rst`: the review of the plan
- `tb/README.rst`: the bench and its runs
- `runs/`: the table of runs and a record of each run that decided something
