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

![Chip layout of release 2.3, routed, without fill](runs/rosefinch_final.png)

The replica is hardened once (`replica`, 720 x 873 um) and placed three times
in the chip top (`rosefinch`, 2,960 x 1,774 um die, seal ring included).

The current release is 2.3, commit 06c0a63. It is a new layout at both
levels. Every copy of the recovery sequencer now repairs at most C = 34 SRAM
words by vote and copies the rest without repairs, so a recovery after a
disagreement and a RESYNC_CMD sequence end within 1,600 cycles however many
words differ (up to release 2.2 only a scrub was capped). Release 2.2's `err`,
high while the sequencer holds it or a scrub is capped, is in the base RTL,
the replica's GPIO output budget counts from the internal bus clock, and a
check of every pin's electrical limits stands in for the chip's capacitance
items. REVISION reads `0x0000_0023`. Releases 1.0 to 2.2 are in the
[Rosefinch-TMR release history](doc/release_history.rst).

## Release 2.3 targets and results

Figures from `make signoff` on a clean checkout of commit 06c0a63 with
`build/` empty, 74 min 43 s ([Release 2.3 run](runs/035-release-2.3-run.rst)).

| Target | Specification | Measured |
|---|---|---|
| Power, typical corner, between the workload's marker writes | replica at most 13.80 mW, chip at most 49.5 mW | replica 13.24 mW, chip 47.77 mW |
| Clock, setup | 100 MHz at 1.08 V, 125 C, 5% OCV, 0.3 ns uncertainty, every mode | replica +0.847 ns, chip +0.406 ns (sign-off); flat across both levels +0.409 ns |
| Hold | 0.05 ns uncertainty, slow and fast corners | replica +0.088 ns, chip +0.078 ns; flat +0.078 ns |
| Throughput | 900 instructions per 1,000 cycles | 974 (`FIGURE ipc_permille`, run `workload`) |
| Resync time | within 1,600 cycles of the flag | at most 1,036 + L + 8 x C = 1,600 cycles by design (L = 292, C = 34); 1,328 with no repaired word (`resync_a`, `resync_b`, `resync_c`), 1,498 with 100 differing words (`repair_cap_a`) |
| Size | 8,500 cells per replica, 4,000 shared | 8,763 per replica, 6,015 shared (synthesis) |
| Utilization | 52% of the chip core within half a point, outline band 5,225,000 to 5,286,000 um2 | 52.47%, die 5,251,040 um2 |
| Replica separation | at least 30 um | 39.84 um, all three R0 |
| Static IR drop | 1.0% in the replica, 2.0% at the top | replica 0.0369% (0.443 mV), chip top 0.211% (2.54 mV) |
| Electromigration | DC limits of the technology LEF | chip at most 21.51% (VDD, Metal1), replica at most 11.33% (VSS, Metal1) |
| TM2.bR | 5 um beside TopMetal2 lines over 5 um wide for over 50 um | closest run 5.000 um |
| Board transition | board driver's edge within the input pad's tables | 2.538 ns at most (slow corner) against 3.5 ns |
| Electrical limits | Liberty capacitance, slew and fanout at every pin | no pin over, but the board's driver at the 32 bidirectional ports and those pads' board pins at 10.29 pF against tables that end at 10 pF (listed miss) |
| DRC and LVS | no violation, with fill and seal ring | both levels clean |
| Antennas | the kit's rules; the strict deck up to 220 | no violation; strict deck worst 199.2 at the chip, 190.5 at the replica |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (the chip's own bench alone, without the scrub bench, 99.4% and 99.4%) |
| Mutants | 26 of 30, 14 of 20 in control | chip 30 and 19 (29 and 19 by its own bench alone), replica 29 and 19; survivors in `tb/README.rst` |
| Equivalence | netlists against the RTL | equiv and rtl pass at both levels; the project's equivalence target proves the chip's placed netlist |

The project's own checks, the exit criteria, the scrub's netlist runs, the
proofs and the hand-off pass: 23 of the run's 25 steps pass. The other two are
the chip's `SIGNOFF OPEN` and the electrical limits check's miss on the
bidirectional pads. [Recovery held to 1,600 cycles](runs/033-bounded-recovery.rst)
records the mend of the recovery and its bench runs, and
[GPIO budget and pin limits](runs/034-gpio-budget-and-pin-limits.rst) the
replica's budget and the electrical limits check.

### Status

Release 2.3 is **not signed off**. The replica gives `SIGNOFF PASS`. The chip
gives `SIGNOFF OPEN`, only on the electrical 'tool:' row of `tb/pending`. Only
`SIGNOFF PASS` counts as signed off.

- The chip's electrical check holds the board's 30 mA driver at `bus_ad` and
  `gpio` to its own capacitance limit against the 10 pF board load, which no
  kit cell meets, and each of its capacitance items covers every pin. The
  project's electrical limits check stands in for every other pin and finds
  none over a capacitance, slew or fanout limit. Board transition passes.
  The electrical group, run again on the release layout after the release,
  gave the same 64 pins per capacitance item
  ([Repair of the last word](runs/036-last-word-repair.rst)).
- That check fails on the board pins of the 32 bidirectional pads: the timer
  puts 10.28 to 10.29 pF on them (the board's 10 pF, the pad's own input
  capacitance and the wire to the bond pad), and the tables of every
  bidirectional pad of the kit end at 10 pF, so their output delays are
  extrapolated by up to 2.9%.
- The bound of 1,600 cycles rests on at most C repairs in each SRAM, which
  the proofs give as at most C + 1 in all, and at most 8 cycles for each,
  which the runs measure at 5. The length of a capped recovery is not proved.
- Size is over the specification's 8,500 and 4,000 cells, within the locked
  limits of 17,000 and 8,000.
- The coincidences of the release 2.2 review run in `scrub_stuck_bit`, an
  exit-criterion run on the RTL and the chip's netlist; sign-off's coverage
  and mutants do not run it.
- Chip survivor 90 and replica survivors 9 and 108 are argued, not proved,
  to be beyond any run.
- Six of the BIST gate proof's eight mutants are caught only by a failed
  induction, and two rules of the scrub are neither proved nor made exactly
  by a run.
- `err` is not specified in test mode, and capture patterns must come from
  the netlist of the revision that they test.
- The supply bond pads' nets are left to LVS by the project's equivalence
  target.
- Power leaves out glitch power, and the 2 ns output delay of `bus_clk_out`
  times no path.
- The sign-off bench's twelve runs took 33 s of their 40 s budget in one run
  on a loaded machine.
- `make signoff` runs no fault target. Run on the release run's build, the
  flat timing check's fault case no longer failed the check, and its damage
  was raised from 100 to 300 times the net's capacitance after the release
  commit.
- CI took 12 min 39 s on a clean clone on an idle machine. The chip's mutant
  check, which runs both benches for every mutant, sets that time.

## Building and running

The flow is driven by make, one script per stage with a database after each.
`build/` should be a link to a folder outside the checkout, and every result
is rebuilt from the committed files.

| Target | Result |
|---|---|
| `make synth-LEVEL`, `floorplan-`, `power_grid-`, `place-`, `cts-`, `route-`, `finish-`, `views-`, `gds-LEVEL` | one stage of `replica` or `rosefinch`, in `build/LEVEL/` |
| `make ci-flow`, `make equivalence-LEVEL` | the replica through placement, and the equivalence of each level's placed netlist with the RTL |
| `make bench RUN=name`, `make bench-all`, `make scrub-bench`, `make scrub-netlist-bench` | one run of the chip testbench, all of its runs, and the scrub's five runs on the RTL and on the chip's netlists |
| `make check-chains`, `check-scan-shift`, `check-four-state`, `check-floorplan`, `check-layout`, `check-antenna-strict` | own checks, each with a fault target that fails on a damaged input |
| `make exit-criteria` | the March test, the corruption run and the scan shift on the RTL and the netlist, and the scrub with a stuck SRAM bit |
| `make proofs`, `make scrub-proofs-fault` | the scrub's proofs and the BIST gate proof, and their mutants |
| `make signoff-replica`, `signoff-rosefinch` | a whole sign-off run; `SIGNOFF_FLAGS=--record` writes its figures into `runs/signoff.csv` |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, timing reports, the pad list and spare lists, and a manifest, in `build/handoff/` |
| `make signoff` | both levels rebuilt to GDS and signed off, every own check, the exit criteria, the proofs and the hand-off |

Release 2.2's metal-only ECO (`eco/`) and release 2.1's metal-only trial
(`trial/metal/`) run with the Makefile of commit ea88d35, on release 2.1's
layout. They are not part of this release's build.

### Test

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs four groups side by side: the chip's bench, coverage and
mutants, the same for the replica, the scrub's runs with the proofs, and the
flow with equivalence, both levels' floorplan checks and early sign-off.
A clean clone of 06c0a63 passed its 16 steps in 12 min 39 s on an idle
machine ([Release 2.3 run](runs/035-release-2.3-run.rst), CI).

### Tools

The project needs the machine's `signoff` command, which is its sign-off. The
synthesis, layout, simulation and equivalence tools are named only in
`tools/`, where the [Tools](tools/README.rst) notes give their versions and
the step each one runs. OpenROAD draws the pictures and runs the floorplan
and electrical limits checks, KLayout merges the GDS, and the proofs run in
SymbiYosys (`sby`) with Yosys and Z3.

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
  2.2, newest first
- [Top-level testbench](tb/README.rst): the bench, its runs and the proofs
- [Runs](runs/table.rst): one row per run, with a record of each run that
  decided something
