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

![Chip layout, routed, without fill](runs/rosefinch_final.png)

The replica is hardened once (`replica`, 720 x 873 um) and placed three times
in the chip top (`rosefinch`, 2,960 x 1,748 um die, seal ring included).

**Status: not signed off.** Both levels are routed to GDS. The replica is
signed off (`SIGNOFF PASS`, whole run on its routed layout). The chip's whole
run ends `SIGNOFF OPEN`: 26 checks pass, and equivalence and rtl (bond pads),
crossings (two items) and electrical (the board driver at the bidirectional
ports) stand in `signoff/pending`. Of the project's own checks, flat timing
across both levels (-0.485 ns in func at the slow corner) and the chip's
electromigration check are open there too; chains, scan shift, four-state,
floorplan, TM2.bR, separation and utilisation pass on the final layouts.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 100 MHz at 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty | replica +1.039 ns, chip +0.074 ns setup slack in every mode (sign-off); flat -0.485 ns in func | `runs/005-replica-signoff.rst`, `runs/006-chip-signoff.rst` |
| Hold | 0.05 ns uncertainty, fast corner | replica +0.143 ns, chip +0.029 ns | same |
| Throughput | 900 instructions per 1,000 cycles | 974 (`FIGURE ipc_permille`) | bench run `workload` |
| Resync time | within 1,600 cycles of the flag | 1,326 cycles (1,036 + L, L = 290) | bench runs `resync_a/b/c` |
| Size | 8,500 cells per replica, 4,000 shared | 9,592 per replica, 5,678 shared (synthesis) | whole sign-off runs |
| Utilisation | 52% of the chip core | 53.4% on the final layout | `runs/006-chip-signoff.rst` |
| Replica separation | at least 30 um | 39.84 um, all three R0 | `make check-separation-utilisation` |
| Static IR drop | 1.0% in the replica, 2.0% at the top | replica 0.009%; chip within its limit (sign-off ir passes) | whole sign-off runs |
| Power | none set | replica 3.04 mW, chip 13.87 mW on the workload | whole sign-off runs |
| DRC and LVS | no violation | replica and chip clean, density rules included at the chip | whole sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | chip 29 and 18; replica 28 and 16 | sign-off mutants |

## RTL freeze

The RTL is frozen at commit c7ec4e4. From there on an RTL change needs a
reason from a report, a review row or a failing test. At the freeze the die is
2,960 x 1,748 um and the core 2,239.68 x 1,024.38 um; cells and SRAMs take
53.4% of the core (each replica 377,556 um2 with its SRAMs, the top's cells
92,191 um2), against the 52% that sized it at first synthesis. Coverage is
100% of lines and branches, and mutants are caught at 29 of 30 and 18 of 20
(chip draw) and 28 of 30 and 16 of 20 (replica draw).

## Building

The flow is driven by make, one Tcl script per stage with a database after
each:

| Target | Result |
|---|---|
| `make synth-replica`, `floorplan-`, `power_grid-`, `place-`, `cts-`, `route-`, `finish-`, `views-`, `gds-replica` | the replica's stages, in `build/replica/` |
| the same with `-rosefinch` | the chip top's stages, in `build/rosefinch/` |
| `make ci-flow` | the replica through placement, with its checks |
| `make equivalence` | equivalence of the placed replica netlist with the RTL |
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
- `doc/integration.rst`: notes for the board and the package: supplies, board timing, reset, program load, scan and recovery
- `doc/design_review.rst`: the review of the plan
- `tb/README.rst`: the bench and its runs
- `runs/`: the table of runs and a record of each run that decided something
