# Rosefinch-TMR

Rosefinch-TMR is a radiation-tolerant spacecraft controller on IHP SG13G2 at
100 MHz. Three identical RV32E replicas run one program in lockstep, each from
its own 1024x32 instruction SRAM and 512x32 data SRAM. Bitwise majority voters
at the 70 pads mask an upset at once and flag it. A recovery sequencer then
copies a healthy replica's SRAMs into the faulty one through the BIST ports,
rotates the majority of the three replicas' flip-flop state through the scan
chains at full speed, and releases all three in the same cycle. A scrub runs
the same sequence on its own at a programmed interval. One March BIST
controller serves all six SRAMs, and an SPI port holds configuration, mismatch
counts, BIST results and the resync command.

![Chip layout of release 2.2, routed, without fill](runs/rosefinch_eco_final.png)

The replica is hardened once (`replica`, 720 x 873 um) and placed three times
in the chip top (`rosefinch`, 2,960 x 1,774 um die, seal ring included).

The current release is 2.2, commit ea88d35. It is the first metal-only
ECO of release 2.1 (8a138c7): `err` now also stays high while a scrub is
capped (STATUS bit 13) until the host writes SCRUB_COUNT, and REVISION reads
`0x0000_0121`. Release 2.1's RTL and scripts are unchanged, and make rebuilds
its routed chip, holds its base layers to the digest of release 2.1's release
GDS, and applies the change in metal from spare cells (`eco/`). Releases 1.0
to 2.1 are in the [Rosefinch-TMR release history](doc/release_history.rst).

## Release 2.2 targets and results

Figures from `make signoff` on a clean checkout of commit ea88d35 with
`build/` empty, 136 min 31 s ([Release 2.2 run](runs/032-release-2.2-run.rst)). The replica
is release 2.1's. "Chip" is the ECO chip of release 2.2, `rosefinch-eco`.

| Target | Specification | Measured |
|---|---|---|
| Power, typical corner, between the workload's marker writes | replica at most 13.80 mW, chip at most 49.5 mW | replica 13.25 mW, chip 47.83 mW |
| Clock, setup | 100 MHz at 1.08 V, 125 C, 5% OCV, 0.3 ns uncertainty, every mode | replica +0.916 ns, chip +0.667 ns (sign-off); flat across both levels +0.667 ns |
| Hold | 0.05 ns uncertainty, slow and fast corners | replica +0.111 ns, chip +0.074 ns; flat +0.073 ns |
| Throughput | 900 instructions per 1,000 cycles | 974 (`FIGURE ipc_permille`, run `workload`) |
| Resync time | within 1,600 cycles of the flag | 1,328 cycles (1,036 + L at L = 292) |
| Size | 8,500 cells per replica, 4,000 shared | 8,763 per replica, 5,949 shared in release 2.1's synthesis, whose layout the ECO keeps (5,990 in the patched copy's, the equivalence reference) |
| Utilization | 52% of the chip core within half a point, outline band 5,225,000 to 5,286,000 um2 | 52.31%, die 5,251,040 um2 |
| Replica separation | at least 30 um | 39.84 um, all three R0 |
| Static IR drop | 1.0% in the replica, 2.0% at the top | replica 0.0303% (0.364 mV), chip top 0.212% (2.54 mV) |
| Electromigration | DC limits of the technology LEF | chip at most 21.13% (VDD, Metal1), replica at most 9.00% (VSS, Metal1) |
| TM2.bR | 5 um beside TopMetal2 lines over 5 um wide for over 50 um | closest run 5.000 um |
| Board transition | board driver's edge within the input pad's tables | 2.538 ns at most (slow corner) against 3.5 ns |
| DRC and LVS | no violation, with fill and seal ring | both levels clean |
| Antennas | the kit's rules; the strict deck up to 220 | no violation; strict deck worst 199.2 at the chip, as at release 2.1 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (the chip's own bench alone, without the scrub bench, 99.4% and 99.4%) |
| Mutants | 26 of 30, 14 of 20 in control | chip 30 and 19 (29 and 19 by its own bench alone), replica 29 and 19; survivors in `tb/README.rst` |
| Equivalence | netlists against the RTL | equiv and rtl pass at both levels; the project's target proves the ECO netlist against the patched RTL |
| Metal-only change | no cell added, removed or moved; base layers of release 2.1 | 0, 0, 0 in the layout; 33 nets rerouted (at most 39); 20 base layers equal to release 2.1's digest |

The project's own checks, the exit criteria, the scrub's netlist runs, the
proofs and the hand-off pass on the ECO chip: 25 of the run's 27 steps pass,
and the other two are the chips' `SIGNOFF OPEN`. The ECO itself is recorded in
[Release 2.2 ECO](runs/030-release-2.2-eco.rst), with a picture of the
changed area.

### Status

Release 2.2 is **not signed off**. The replica gives `SIGNOFF PASS`. Release
2.1's chip and the ECO chip give `SIGNOFF OPEN`, each only on items pending in
`tb/pending` as faults of the check. Only `SIGNOFF PASS` counts as signed off.

- The chip's electrical check holds the board's 30 mA driver at `bus_ad` and
  `gpio` to its own capacitance limit against the 10 pF board load, which no
  kit cell meets. Board transition stands in, and so, after release 2.2, does
  the electrical limits check. That check fails on the 32 bidirectional pads,
  whose pins carry up to 10.29 pF against tables that end at 10 pF
  ([GPIO budget and pin limits](runs/033-gpio-budget-and-pin-limits.rst)).
- The ECO's frozen check counts 2 cells removed where the layout removed none:
  the spare flop's tie-low and bit 8's tie-low, whose one pin each is now
  open. The stage's comparison of every cell and the base-layer digest of the
  ECO's GDS stand in.
- Size is over the specification's 8,500 and 4,000 cells, within the locked
  limits of 17,000 and 8,000.
- The coincidences of the release 2.2 review run in `scrub_stuck_bit`, an
  exit-criterion run on the patched RTL and the ECO netlist; sign-off's
  coverage and mutants do not run it.
- Chip survivor 90 and replica survivors 9 and 108 are argued, not proved,
  to be beyond any run.
- Three of the BIST gate proof's mutants are caught only by a failed
  induction, and two rules of the scrub are neither proved nor made exactly
  by a run.
- `err` is not specified in test mode, and capture patterns must come from
  the netlist of the revision that they test.
- The supply bond pads' nets are left to LVS by the project's equivalence
  target.
- Power leaves out glitch power, and the 2 ns output delay of `bus_clk_out`
  times no path.
- CI took 19 min 18 s on a clean clone, 42 s under the 20 minutes aimed at; a
  slower machine can take longer, since the chip's mutant check alone runs
  19 minutes.

## Building and running

The flow is driven by make, one script per stage with a database after each.
`build/` should be a link to a folder outside the checkout, and every result
is rebuilt from the committed files.

| Target | Result |
|---|---|
| `make synth-LEVEL`, `floorplan-`, `power_grid-`, `place-`, `cts-`, `route-`, `finish-`, `views-`, `gds-LEVEL` | one stage of `replica` or `rosefinch` (release 2.1), in `build/LEVEL/` |
| `make eco` | release 2.2: the patched copy and its synthesis, the base-layer comparison, the metal-only stage with `eco/rosefinch_err.tcl`, views and GDS, in `build/rosefinch-eco/` |
| `make ci-flow`, `make equivalence-LEVEL`, `make eco-equivalence` | the replica through placement, and the equivalence of each netlist with its RTL |
| `make bench RUN=name`, `make scrub-bench`, `make eco-scrub-bench` | one run of the chip testbench, and the scrub's five runs on release 2.1's and on the patched RTL |
| `make check-chains`, `check-scan-shift`, `check-four-state`, `check-floorplan`, `check-layout`, `check-antenna-strict` | own checks, each with a fault target that fails on a damaged input |
| `make eco-checks`, `eco-base-layers-fault`, `eco-exit-criteria`, `eco-scrub-netlist-bench` | the own checks, the exit criteria and the scrub's netlist runs on the ECO chip |
| `make proofs` | the scrub's proofs and the BIST gate proof, with their mutants |
| `make signoff-replica`, `signoff-rosefinch`, `signoff-rosefinch-eco` | a whole sign-off run; `SIGNOFF_FLAGS=--record` writes its figures into `runs/signoff.csv` |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, timing reports, spare lists and a manifest of the replica and the ECO chip, in `build/handoff/` |
| `make metal-trial`, `metal-trial-diode` | the metal-only trial on release 2.1 and the diode step's scratch case (`trial/metal/`, not in `make signoff`) |
| `make signoff` | release 2.1 rebuilt to GDS at both levels and signed off, the ECO made and signed off, every own check, the exit criteria and the hand-off |

### Test

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs five groups side by side: the chip's bench, coverage and
mutants, the same for the replica, the scrub's runs with the proofs, the flow
with equivalence, both levels' floorplan checks and early sign-off, and the
ECO's patched copy with the lock, design and bench of its sign-off
configuration. A clean clone of 2866223, whose CI files are the release's, passed its 18 steps in 19 min 18 s on an idle machine
([CI time](runs/031-ci-time.rst)).

### Tools

The project needs the machine's `signoff` command, which is its sign-off. The
synthesis, layout, simulation and equivalence tools are named only in
`tools/`, where the [Tools](tools/README.rst) notes give their versions and
the step each one runs. OpenROAD draws the pictures and runs the floorplan
check, KLayout merges the GDS, draws the ECO's picture and computes the
base-layer digest, the proofs run in SymbiYosys (`sby`) with Yosys and Z3, and
`patch` applies the ECO's patches.

## Documents

- [Rosefinch-TMR design plan](doc/plan.rst): the specification, with budgets,
  floorplan and each release's changes
- [Rosefinch-TMR interface](doc/interface.rst): pins, bus, memory map, SPI
  registers and the error output
- [Rosefinch-TMR integration notes](doc/integration.rst): for the board and
  the package
- [Rosefinch-TMR design review](doc/design_review.rst): the plan and each
  release's changes
- [Rosefinch-TMR release history](doc/release_history.rst): releases 1.0 to
  2.1, newest first
- [Top-level testbench](tb/README.rst): the bench, its runs and the proofs
- [Runs](runs/table.rst): one row per run, with a record of each run that
  decided something
