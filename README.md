# Rosefinch-TMR

Rosefinch-TMR is a radiation-tolerant spacecraft controller on IHP SG13G2 at
100 MHz. Three identical RV32E replicas run one program in lockstep, each from
its own 1024x32 instruction SRAM and 512x32 data SRAM. Bitwise majority voters
at the 70 pads mask an upset at once and flag it. A recovery sequencer then
copies a healthy replica's SRAMs into the faulty one through the BIST ports,
rotates the majority of the three replicas' flip-flop state through the scan
chains at full speed, and releases all three in the same cycle. One March BIST
controller serves all six SRAMs, and an SPI port holds configuration, mismatch
counts, BIST results and the resync command. Release 1.1 adds a scrub that the
chip runs on its own at a programmed interval, built as a functional ECO on
release 1.0's routed chip.

![Chip layout, routed, without fill](runs/rosefinch_final.png)

The replica is hardened once (`replica`, 720 x 873 um) and placed three times
in the chip top (`rosefinch`, 2,960 x 1,774 um die, seal ring included).
Release 1.1's chip is `rosefinch-eco`, the same layout with the scrub's cells
added in the south strip.

**Status: not signed off.** The replica gives `SIGNOFF PASS`. The whole runs
of release 1.0's chip and of release 1.1's chip end `SIGNOFF OPEN`, each with
one item in `signoff/pending`, the same fault of the check (see below). Every
own check of the project passes on the final layouts of both releases, and so
do the exit-criteria runs.

## Release 1.0 targets and results

Figures from `make signoff` on a clean checkout of commit 4a799bf, the
release run, which gave the same figures as the closing run on 86b6010
(`runs/016-closing-run.rst`).

| Target | Specification | Measured |
|---|---|---|
| Clock, setup | 100 MHz at 1.08 V, 125 C, 5% OCV, 0.3 ns uncertainty, every mode | replica +0.842 ns, chip +0.598 ns (sign-off); flat across both levels +0.482 ns |
| Hold | 0.05 ns uncertainty, slow and fast corners | replica +0.133 ns, chip +0.076 ns; flat +0.076 ns |
| Throughput | 900 instructions per 1,000 cycles | 974 (`FIGURE ipc_permille`, run `workload`) |
| Resync time | within 1,600 cycles of the flag | 1,326 cycles (1,036 + L, L = 290), every resync run and the combined corruption of A, B and C |
| Size | 8,500 cells per replica, 4,000 shared | 9,482 per replica, 5,638 shared (synthesis) |
| Utilization | 52% of the chip core, outline band 5,225,000 to 5,286,000 um2 | 52.09%, die 5,251,040 um2 |
| Replica separation | at least 30 um | 39.84 um, all three R0 |
| Static IR drop | 1.0% in the replica, 2.0% at the top | see the table below |
| Electromigration | DC limits of the technology LEF | chip at most 14.77% (VSS, Metal1), replica at most 2.69% |
| TM2.bR | 5 um beside TopMetal2 lines over 5 um wide for over 50 um | closest run 5.000 um |
| DRC and LVS | no violation | both levels clean, density rules included at the chip |
| Coverage | 90% of lines and branches | 100% and 100% at both levels |
| Mutants | 26 of 30, 14 of 20 in control | chip 30 and 20, replica 28 and 19 |
| Power | none set | replica 3.03 mW, chip 13.75 mW on the workload |

| Static IR drop | VDD | VSS | Limit |
|---|---|---|---|
| replica | 0.0123% (0.147 mV) | 0.0107% (0.128 mV) | 1.0% |
| chip top, pads to the replicas' pins and the top's cells | 0.0642% (0.770 mV) | 0.0656% (0.787 mV) | 2.0% |

The I/O supplies feed no logic cell, and sign-off does not analyse them.

## Release 1.1 targets and results

Release 1.1 adds the scrub of the interface specification (section Scrub):
SCRUB_PERIOD, SCRUB_COUNT, REPAIR_COUNT and STATUS bit 13. It is a functional
ECO on release 1.0's routed chip. Release 1.0's RTL, constraints and scripts
are unchanged, and the RTL and bench change is the pair of patches in `eco/`
(`runs/018-eco-scrub.rst`). Figures from `make signoff` on a clean checkout of
commit cd17320 (`runs/020-release-1.1-run.rst`).

| Target | Specification | Measured |
|---|---|---|
| Clock, setup | as release 1.0 | +0.386 ns (sign-off); flat across both levels +0.111 ns |
| Hold | as release 1.0 | +0.076 ns; flat +0.076 ns |
| Scrub interval | SCRUB_PERIOD x 2^20 `clk` cycles | start 2^20 + 6 cycles after the release before it, at the pins in `scrub` |
| Scrub length | within 1,600 cycles | 1,323 cycles without repairs; capped scrubs with a stuck SRAM bit within 1,600 (`scrub_stuck_bit`) |
| ECO | release 1.0's cells unmoved; at most 1,200 cells added, 500 removed, 3,500 nets rerouted | 0 moved, 1,054 added, 388 removed, 2,957 nets rerouted |
| Equivalence | ECO netlist against the patched RTL | equiv and rtl pass |
| Utilization | 52% within half a point | 52.47%, die 5,251,040 um2 unchanged |
| Static IR drop | 2.0% at the top | VDD 0.0755% (0.906 mV), VSS 0.0842% (1.01 mV) |
| Electromigration | DC limits of the technology LEF | at most 14.71% (VSS, Metal1) |
| Separation, TM2.bR, board transition, pad list | as release 1.0 | 39.84 um; closest run 5.000 um; 2.538 ns against 3.5 ns; 70 pads in place |
| DRC and LVS | no violation | clean, density rules included |
| Strict antenna deck | metal ratio at most 220 | worst 198.8, none over 200 (`runs/019-antenna-strict.rst`) |
| Coverage | 90% of lines and branches | 100% (1,040 lines) and 100% (624 branches) |
| Mutants | 26 of 30, 14 of 20 in control | 30 and 20 |
| Power | none set | 14.27 mW on the workload |

## What is open

- Sign-off's electrical check at the bidirectional ports (`bus_ad`,
  `gpio`) holds the board's driving cell, the kit's 30 mA pad, to that
  cell's own capacitance limit against the 10 pF board load of the
  specification's limits. No kit cell meets 10 pF within its limit, so the
  item stays pending as a fault of the check. The project's own board
  transition check (`make check-board-transition`) stands in: at every corner
  the board driver's edge at every bidirectional pin lies inside the input
  pad's tables (2.54 ns at most, at the slow corner, against 3.5 ns).
- The locked limits give 17,000 cells for the replica and 8,000 for the chip,
  twice the specification's 8,500 and 4,000. Nothing fails on it.
- Three replica mutants cannot be shown by any run of the sign-off
  simulator; `tb/README.rst` gives the reasons, which rest on reasoning and
  were not proved.
- Release 1.1's chip has the same electrical item open, on the same 'tool:'
  row of `signoff/pending`.
- The sign-off bench allows twelve runs, which release 1.0's bench fills, so
  the scrub's `scrub` and `scrub_conflicts` runs stand in a second bench of
  the ECO's sign-off configuration. Its bench check does not run a second
  bench, and gate-level simulation does not either: its coverage and mutant
  checks do. `make eco-bench` runs both in the simulator on the patched RTL,
  in CI too, and `make eco-exit-criteria` runs `scrub_stuck_bit` on the RTL
  and the final netlists. `scrub` and `scrub_conflicts` were not run on
  netlists.
- Each scrub run simulates several real intervals of 2^20 cycles and takes
  20 to 30 s, over the 20 s aimed at.
- Cases of the scrub that no run makes are listed in the patched bench's
  README: a disagreement reaching the flags one bus edge after a scrub's stop
  edge, a SCRUB_COUNT write on the edge that sets STATUS bit 13, counter
  saturation, and a word that differs in all three replicas bringing a scrub
  to its cap.
- The constraints give `bus_clk_out` a 2 ns output delay against `clk` that
  times no path, since the port is the source of the generated clock. The
  interface specification says so. The constraint itself is release 1.0's and
  stays, because release 1.0's constraints are not changed and the locked
  limits give every bus port a budget.
- The hand-off timing reports read the kit's cell Liberty, which the flow
  reads, and sign-off the flow platform's older copy. Release 1.0's reports
  differ from sign-off by 10 to 70 ps, and release 1.1's chip reads +0.184 ns
  of setup there against +0.386 ns at sign-off.
- Utilization stands at 52.47%, 0.03 points under the top of its band,
  after the ECO. A further change of this kind would need room that the
  band does not leave.

## Exit criteria

`make exit-criteria` runs each criterion and reads its verdict from the run's
own log:

| Criterion | Runs | Result |
|---|---|---|
| March test on all six SRAMs | `march` on the RTL and on the chip's final netlist with the replica's inside | all six pass |
| March test fails on a stuck bit | `march` with bit 5 of replica B's data SRAM output stuck at 0 | fails naming that macro, on RTL and netlist |
| One replica's flops and memory corrupted mid-program | `resync_a`, `resync_b`, `resync_c`, RTL and netlists | one recovery each, 1,326 cycles, traffic equal to the model |
| One bit order in all three replicas | scan shift through the six chains at 25 MHz on the final netlists | chains of 996, 999, 996, 999, 232 and 224 flops, replicas equal |
| Sign-off in every mode with seal ring and fill | both whole sign-off runs | replica PASS, chip OPEN on the item above |

`make eco-exit-criteria` runs the same criteria on release 1.1's patched RTL
and its final netlists, and adds one:

| Criterion | Runs | Result |
|---|---|---|
| The criteria above | March, stuck bit, corruption of A, B and C, scan shift | all pass; chains of 996, 999, 996, 999, 291 and 224 flops |
| A stuck SRAM bit with the scrub on | `scrub_stuck_bit`, RTL and netlists | scrubs that read replica B stop at the cap of 34 words after 565 cycles and set STATUS bit 13, the other takes 1,323; 1,048,581 cycles between scrubs |
| Sign-off with seal ring and fill | the ECO's whole sign-off run | OPEN on the electrical item alone |

## Release 1.0

Release 1.0 is commit 4a799bf. `make signoff` ran once on a clean checkout of
it, with `build/` empty, in 32 min 56 s: every level rebuilt to GDS, the
replica's whole sign-off `SIGNOFF PASS`, the chip's `SIGNOFF OPEN` with the
electrical item alone pending, every own check, the exit criteria and the
hand-off passing. Its verdicts and figures equal those in this README. Only
`SIGNOFF PASS` counts as signed off, so the chip is released with that one
item open, as listed above. Commits after it add run records and documents
only.

## Release 1.1

Release 1.1 is commit 79e743a. `make signoff` ran once on a clean checkout of
cd17320, with `build/` empty, in 88 min 51 s (`runs/020-release-1.1-run.rst`):
release 1.0 rebuilt with the figures of its own release, then the ECO built
on its routed chip, the ECO's whole sign-off `SIGNOFF OPEN` with the
electrical item alone pending, and every own check and both sets of exit
criteria passing. Its hand-off step failed on release 1.1's level, on two
faults of the hand-off rules; 79e743a fixes only those, and `make handoff` on
that run's build then passed for all three levels. The run's verdicts and
figures equal those in this README. Only `SIGNOFF PASS` counts as signed
off, so release 1.1 too is released with that one item open. Commits after
79e743a add run records and documents only.

## RTL freeze

The RTL was frozen at commit c7ec4e4. Every change since names the report,
review row or failing test that called for it (review rows 25 to 32 in
`doc/design_review.rst`): the bond pads in the pad wrappers, a kit scan flop
as each signal synchronizer's first stage, the reset bypass as one kit mux,
and a blank of five `clk` edges in the recovery sequencer.

## Building

The flow is driven by make, one Tcl script per stage with a database after
each:

| Target | Result |
|---|---|
| `make synth-replica`, `floorplan-`, `power_grid-`, `place-`, `cts-`, `route-`, `finish-`, `views-`, `gds-replica` | the replica's stages, in `build/replica/` |
| the same with `-rosefinch` | the chip top's stages, in `build/rosefinch/` |
| `make ci-flow`, `make equivalence` | the replica through placement, and its equivalence with the RTL |
| `make bench RUN=name`, `make bench-all` | one run or all twelve runs of the chip testbench |
| `make check-chains`, `check-scan-shift`, `check-four-state`, `check-floorplan` | the project's own checks, each with a `-fault` target that shows it failing on a damaged input |
| `make check-layout` | flat timing, TM2.bR, electromigration, separation and utilization, clock slew, board transition and pad list, each with a `-fault` target (`make check-layout-faults`) |
| `make exit-criteria` | the exit-criteria runs |
| `make signoff-replica`, `make signoff-rosefinch` | a whole sign-off run of one level |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, timing reports per mode and corner, and a manifest, in `build/handoff/` |
| `make eco`, `eco-source`, `eco-synth`, `eco-netlist`, `eco-route`, `eco-finish`, `eco-gds` | release 1.1: the patched copy, its synthesis, the ECO netlist, the ECO stage on release 1.0's routed chip, fill and GDS, in `build/rosefinch-eco/` |
| `make signoff-rosefinch-eco`, `eco-checks`, `eco-bench`, `eco-exit-criteria`, `eco-picture` | release 1.1's whole sign-off run, its own checks, its scrub runs, its exit criteria and the picture of the changed area |
| `make check-antenna-strict` | the kit's antenna deck with only diodes as protection, on the replica and the chip (`CHIP=rosefinch-eco` for release 1.1) |
| `make signoff` | every level and release 1.1's ECO rebuilt to GDS, the three whole sign-off runs, every own check, the exit criteria and the hand-off of all three |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs.

`build/` should be a link to a folder outside the checkout; every result
is rebuilt from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose README gives their
versions and the step each one runs. OpenROAD draws the pictures and runs the
floorplan check, and KLayout merges the GDS and draws the ECO's picture. The
ECO netlist script proves its matches with the Z3 SMT solver (`z3`), and
`patch` applies the ECO's patches.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, resets and budgets
- `doc/interface.rst`: pins, bus protocol, memory map and SPI registers
- `doc/integration.rst`: notes for the board and the package: supplies, board timing, reset, program load, scan and recovery
- `doc/design_review.rst`: the review of the plan and of release 1.1's change
- `tb/README.rst`: the bench and its runs
- `runs/`: the table of runs and a record of each run that decided something
