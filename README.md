# Rosefinch-TMR

Rosefinch-TMR is a radiation-tolerant spacecraft controller on IHP SG13G2 at
100 MHz. Three identical RV32E replicas run one program in lockstep, each from
its own 1024x32 instruction SRAM and 512x32 data SRAM. Bitwise majority voters
at the 70 pads mask an upset at once and flag it. A recovery sequencer then
copies a healthy replica's SRAMs into the faulty one through the BIST ports,
rotates the majority of the three replicas' flip-flop state through the scan
chains at full speed, and releases all three in the same cycle. A scrub runs
the same sequence on its own at a programmed interval, so latent upsets are
cleared before a second one meets them. One March BIST controller serves all
six SRAMs, and an SPI port holds configuration, mismatch counts, BIST results
and the resync command.

Release 2.1, on main, is the ECO-ready revision of release 2.0, rebuilt from
the RTL at both levels. Two spare scan flops close every rotated chain
segment of each replica and four end each shared chain, groups of spare gates
lie within 100 um of every logic cell (25 in each replica, 29 at the top), and
a read-only REVISION register gives the base revision and a metal revision
that a change in metal alone can move. A metal-only ECO stage was tried on the
release layouts at both levels. The function at the pins is release 2.0's,
with REVISION added.

![Chip layout, routed, without fill](runs/rosefinch_final.png)

The replica is hardened once (`replica`, 720 x 873 um) and placed three times
in the chip top (`rosefinch`, 2,960 x 1,774 um die, seal ring included).

**Status: not signed off.** Release 2.1's replica gives `SIGNOFF PASS`, and
its chip `SIGNOFF OPEN` with one item pending in `tb/pending`, a fault of the
check (see What is open). Both power goals are met. Only `SIGNOFF PASS`
counts as signed off, so the chip is released with that item open, as
releases 1.0, 1.1 and 2.0 were.

## Release 2.1 targets and results

Figures from `make signoff` on a clean checkout of commit 8a138c7, release
2.1, with `build/` empty (`runs/028-release-2.1-run.rst`). They equal those of
the first release run, on de98304, whose RTL, constraints and layout scripts
are 8a138c7's.

| Target | Specification | Measured |
|---|---|---|
| Power, typical corner, between the workload's marker writes | replica at most 13.80 mW, chip at most 49.5 mW | replica 13.25 mW, chip 47.83 mW (release 2.0: 13.21 and 47.59 mW) |
| Clock, setup | 100 MHz at 1.08 V, 125 C, 5% OCV, 0.3 ns uncertainty, every mode | replica +0.916 ns, chip +0.871 ns (sign-off); flat across both levels +0.862 ns |
| Hold | 0.05 ns uncertainty, slow and fast corners | replica +0.111 ns, chip +0.074 ns; flat +0.073 ns |
| Throughput | 900 instructions per 1,000 cycles | 974 (`FIGURE ipc_permille`, run `workload`) |
| Resync time | within 1,600 cycles of the flag | 1,328 cycles (1,036 + L at L = 292), every resync run and the corruption of A, B and C |
| Size | 8,500 cells per replica, 4,000 shared | 8,763 per replica, 5,949 shared (synthesis; 16 and 32 of them spare flops and ties) |
| Utilization | 52% of the chip core within half a point, outline band 5,225,000 to 5,286,000 um2 | 52.31%, die 5,251,040 um2 (release 2.0's outline) |
| Replica separation | at least 30 um | 39.84 um, all three R0 |
| Static IR drop | 1.0% in the replica, 2.0% at the top | replica 0.0303% (0.364 mV), chip top 0.212% (2.54 mV) |
| Electromigration | DC limits of the technology LEF | chip at most 21.08% (VDD, Metal1), replica at most 9.00% (VSS, Metal1) |
| TM2.bR | 5 um beside TopMetal2 lines over 5 um wide for over 50 um | closest run 5.000 um |
| Board transition | board driver's edge within the input pad's tables | 2.538 ns at most (slow corner) against 3.5 ns |
| DRC and LVS | no violation, with fill and seal ring | both levels clean, density rules included at the chip |
| Coverage | 90% of lines and branches | 100% and 100% at both levels |
| Mutants | 26 of 30, 14 of 20 in control | chip 30 and 19, replica 29 and 19; survivors in `tb/README.rst` |
| Equivalence | netlists against the RTL | equiv and rtl pass at both levels |
| Spare groups | a group within 100 um of every logic cell | 94.0 um (replica), 96.2 um (chip); every spare tie net at 8 loads or fewer |
| Proofs | the scrub's rules, the BIST controller's gate | four complete proofs, 28 proof mutants caught |

The scan shift, four-state, chain, floorplan, separation, pad list and board
transition checks pass on the final layouts, and so do the exit criteria
(below). The outline stays release 2.0's, since the spares leave the core at
52.31%.

## Spares and metal-only changes

| Item | Replica | Top |
|---|---|---|
| Spare flops on the chains | 8 (two closing each rotated segment, L 290 to 292) | 8 (four ending each of chains 4 and 5) |
| Spare gate groups | 25: 2 INV, 2 NAND2, NOR2, A22OI, O21AI, A21OI, MUX2, XOR2 | 29 (17 south strip, 12 north strip), XNOR2 for the MUX2 |
| Each group | 3 tie-low cells of at most 8 loads, one diode on a tie net, outputs open, fixed | the same |
| Spare area | 3,605 um2 with the flops | 4,102 um2 with the flops and the revision ties |
| REVISION (0x19) | | bits 7:0 base revision 0x21, bits 15:8 metal revision from 8 tie-high and tie-low pairs in one row |

The metal-only ECO stage (`make metal-eco-LEVEL`) reconnects pins on a
level's routed database, adds, removes and moves no cell, and routes only the
nets whose pins changed. It was tried on release 2.1's layouts from
`trial/metal/`, which `make signoff` does not read (`runs/026-metal-only-trial.rst`):

| Trial | Replica: two spare inverters before one load | Chip: metal revision 1 and two spare inverters |
|---|---|---|
| Cells added, removed, moved | 0, 0, 0 | 0, 0, 0 in the layout (see What is open) |
| Nets rerouted | 4 | 22, 16 of them neighbours moved by the router |
| frozen, equiv, rtl | pass | pass, against the RTL with metal revision 1 |
| Routing, antenna, DRC, LVS | pass | pass |
| Strict antenna deck | worst 199.2 against 200 | worst 199.2 against 200 |
| Setup, hold | +0.916, +0.111 ns | +0.894, +0.074 ns |
| Base layers of the GDS | equal | equal |
| REVISION on the trial netlists | | 0x0000_0121, bench and gate-level runs pass |

## Power

Power is taken at the typical corner between the `workload` run's two marker
writes (710,575 to 877,175 ns of the run), where the program runs its
sustained loop. The chip's figure counts each replica with the replica's own
figure. Split in mW, from sign-off's power check:

| Level | Window | Sequential | Clock | Combinational | Macros | Pads |
|---|---|---|---|---|---|---|
| replica, release 1.1 | 17.25 mW | 7.86 | 2.15 | 2.04 | 5.20 | 0 |
| replica, release 2.0 | 13.21 mW | 4.43 | 1.52 | 2.06 | 5.20 | 0 |
| replica, release 2.1 | 13.25 mW | 4.46 | 1.53 | 2.06 | 5.21 | 0 |
| chip, release 1.1 | 61.93 mW | 2.33 | 1.23 | 0.40 | 51.74 | 6.22 |
| chip, release 2.0 | 47.59 mW | 0.57 | 0.77 | 0.40 | 39.63 | 6.22 |
| chip, release 2.1 | 47.83 mW | 0.60 | 0.83 | 0.43 | 39.75 | 6.22 |

The replica's macros are its two SRAMs, and the chip's are the three replicas.
Release 2.1's spare flops, which load 0 at every edge of their clock, and the
spare gates add 0.04 mW to each replica and 0.24 mW to the chip. By group (`runs/023-clock-gating.rst`), the register file fell from 2.77 to
0.45 mW, the CSRs from 0.55 to 0.04 mW, the replica's clock tree from
2.13 to 1.45 mW, and the top's gated units from 2.29 to 0.53 mW. The
pads stay at 6.22 mW: `bus_clk_out` takes 6.18 mW of it, 5.45 mW of which is
the 10 pF board load at 3.3 V, and every smaller pad that was timed misses a
budget or gains nothing (`runs/022-pad-study.rst`).

## What is open

- Sign-off's electrical check at the bidirectional ports (`bus_ad`,
  `gpio`) holds the board's driving cell, the kit's 30 mA pad, to that
  cell's own capacitance limit against the 10 pF board load of the
  specification's limits. No kit cell meets 10 pF within its limit, so the
  item stays pending in `tb/pending` as a fault of the check, as at releases
  1.0 to 2.0, and for the chip's metal-only trial too. The project's own board
  transition check (`make check-board-transition`) stands in: at every corner
  the board driver's edge at every bidirectional pin lies inside the input
  pad's tables (2.54 ns at most, at the slow corner, against 3.5 ns).
- The chip's metal-only trial: sign-off's frozen check counts one cell removed
  where the layout removed none. Its own instance lists of the start and the
  trial are equal line for line and base_layers reads no change; the count
  takes the metal revision's tie-low cell of bit 8, whose one pin is open once
  the bit moved to the tie-high cell, as removed. The item stands in
  `tb/pending` for the trial's configuration, with the stage's comparison of
  every cell and the GDS comparison of base layers standing in.
- In the chip's trial the router moved 16 neighbouring nets, in metal alone,
  to route the five nets that changed. The stage counts such nets and refuses
  none. No net of the trial needed a diode, so the stage's step that moves a
  group's diode onto a net has not run on a real case.
- The trial's sign-off runs covered the logic, timing, layout and deck
  groups, and at the chip the bench and gate-level runs; coverage and mutants
  were not run on the trial (`runs/026-metal-only-trial.rst`).
- The locked limits give 17,000 cells for the replica and 8,000 for the chip,
  twice the specification's 8,500 and 4,000. Nothing fails on it.
- Three mutants cannot be shown by any run of the sign-off simulator: two of
  the replica's draw and one of the chip's control draw, a term of the SPI
  command register's gate enable that the frame's read request already
  covers. `tb/README.rst` gives the reasons, which rest on reasoning and were
  not proved. Release 2.0's replica survivor (`jal_e_q` never loading) is now
  caught by the JAL to a target at 2 modulo 4 in `isa`.
- The BIST controller's gate is proved to cover every load of its flops in
  functional mode on the RTL (`make bist-gate-proof`); three of the proof's
  five mutants are caught only by a failed induction, not by a trace from
  reset.
- In a scan capture cycle the gated flops take their functional next value
  where release 1.1 held them, and the spare flops load 0, so capture patterns
  must come from the netlist of the revision that they test. Shift and the
  chain order hold.
- The project's equivalence target proves the replica's netlists. At the chip
  it stops before its proof for want of a model of the bond pad, as at release
  2.0; sign-off's equiv and rtl prove the chip's netlists.
- The functional ECO scripts follow the gated clocks, but they ran only on
  scratch cases, and no functional ECO has been made with them.
- The sign-off bench allows twelve runs, so the scrub's five runs stand in a
  second bench of the chip's sign-off configuration. Its bench and gate-level
  checks do not run a second bench; its coverage and mutant checks do. The
  project runs them itself: `make scrub-bench` on the RTL (CI too), and `make
  scrub-netlist-bench` on the final and synthesized netlists, inside `make
  signoff`.
- Two rules of the scrub are neither proved nor made exactly by a run: the
  interval of exactly P x 2^20 counted cycles, which the runs measure at the
  pins (1,048,581 cycles from one scrub's release to the next one's stop, as
  specified for P = 1) but no proof covers, and that a stale disagreement
  has left the flag registers by the end of a blank time. The proofs assume
  how the BIST lanes strobe repairs (at most one every third cycle, only
  during a copy). The bench's README lists these and the runs' own limits.
- The constraints give `bus_clk_out` a 2 ns output delay against `clk` that
  times no path, since the port is the source of the generated clock. The
  interface specification says so, and the locked limits give every bus port
  a budget.
- Power figures come from activity without cell delays, so glitch power is
  left out, as sign-off notes.
- CI takes 20 min 22 s on a clean clone of 8a138c7 (15 of 15 steps), 22 s
  over the 20 minutes aimed at, down from 58 min 53 s at release 2.0. Its
  last ten minutes run the chip's one surviving mutant through every run of
  both benches, one after the other (`runs/027-ci-time.rst`).

## Exit criteria

`make exit-criteria` runs each criterion and reads its verdict from the run's
own log:

| Criterion | Runs | Result |
|---|---|---|
| March test on all six SRAMs | `march` on the RTL and on the chip's final netlist with the replica's inside | all six pass |
| March test fails on a stuck bit | `march` with bit 5 of replica B's data SRAM output stuck at 0 | fails naming that macro, on RTL and netlist |
| One replica's flops and memory corrupted mid-program | `resync_a`, `resync_b`, `resync_c`, RTL and netlists | one recovery each, 1,328 cycles, traffic equal to the model (1,004 bus accesses) |
| One bit order in all three replicas | scan shift through the six chains at 25 MHz on the final netlists | chains of 1,002, 1,005, 1,002, 1,005, 295 and 228 flops, replicas equal |
| A stuck SRAM bit with the scrub on | `scrub_stuck_bit`, RTL and netlists | scrubs that read replica B stop at the cap of 34 words after 567 cycles and set STATUS bit 13, the other takes 1,325; 1,048,581 cycles between scrubs |
| Sign-off in every mode with seal ring and fill | both whole sign-off runs | replica PASS, chip OPEN on the electrical item above |

Release 2.0 (6a8963c) gave the same results at L = 290 (1,326 cycles, chains
of 996, 999, 996, 999, 291 and 224 flops, 565 and 1,323 cycles for the stuck
bit's scrubs). Release 1.1 (5fec29d) ran the same criteria on its patched RTL
and netlists with `make eco-exit-criteria`, with release 2.0's results.

## Release 2.1

Release 2.1 is commit 8a138c7. `make signoff` ran on a clean checkout of it,
with `build/` empty, in 105 min 11 s: both levels rebuilt to GDS, the replica's whole
sign-off `SIGNOFF PASS`, the chip's `SIGNOFF OPEN` with the electrical item
alone pending, and every own check, the exit criteria, the scrub's runs on
the RTL and on netlists, the proofs and their mutants and the hand-off
passing (21 of 22 steps; the other is the chip's `SIGNOFF OPEN` verdict).

The first release run was on a clean checkout of de98304, whose RTL,
constraints and layout scripts are 8a138c7's,
with `build/` empty, in 99 min 51 s (`runs/028-release-2.1-run.rst`): both
levels rebuilt to GDS, the replica's whole sign-off `SIGNOFF PASS`, the chip's
`SIGNOFF OPEN` with the electrical item alone pending, and the exit criteria,
the scrub's runs on the RTL and on netlists, the proofs and their mutants and
every own check but flat timing passing. Flat timing and the hand-off failed
on faults of the project's own scripts that the spare cells showed: the flat timing check counted the
spare gates' open outputs as drivers without parasitics, and the hand-off
rule read a constraints path with a leading space. Both were fixed
(717e29b, 03380c7, 3c9cef1), and both steps then passed at 3c9cef1 on that
run's build, which 8a138c7 differs from in CI's job counts alone:
`FLAT TIMING PASS` (setup +0.862, hold +0.073 ns) and a hand-off of 109
manifest lines. Its verdicts and figures equal those in this README. The
spare groups, the chip's pad cones and the metal-only trial have records of
their own (`runs/025-spare-groups.rst`, `runs/026-metal-only-trial.rst`), and
so does the CI time (`runs/027-ci-time.rst`).

## Release 2.0 targets and results (6a8963c)

Figures from `make signoff` on a clean checkout of commit 684046d, with
`build/` empty (`runs/024-release-2.0-run.rst`); release 2.0 is 6a8963c.

| Target | Specification | Measured |
|---|---|---|
| Power, typical corner, between the workload's marker writes | replica at most 13.80 mW, chip at most 49.5 mW | replica 13.21 mW, chip 47.59 mW (release 1.1: 17.25 and 61.93 mW) |
| Clock, setup | 100 MHz at 1.08 V, 125 C, 5% OCV, 0.3 ns uncertainty, every mode | replica +0.930 ns, chip +0.339 ns (sign-off); flat across both levels +0.281 ns |
| Hold | 0.05 ns uncertainty, slow and fast corners | replica +0.124 ns, chip +0.073 ns; flat +0.073 ns |
| Throughput | 900 instructions per 1,000 cycles | 974 (`FIGURE ipc_permille`, run `workload`) |
| Resync time | within 1,600 cycles of the flag | 1,326 cycles, every resync run and the combined corruption of A, B and C |
| Size | 8,500 cells per replica, 4,000 shared | 8,731 per replica, 5,946 shared (synthesis) |
| Utilization | 52% of the chip core within half a point, outline band 5,225,000 to 5,286,000 um2 | 51.81%, die 5,251,040 um2 (release 1.1's outline) |
| Replica separation | at least 30 um | 39.84 um, all three R0 |
| Static IR drop | 1.0% in the replica, 2.0% at the top | replica VDD 0.0354% (0.425 mV), VSS 0.0238%; chip top VDD 0.211% (2.53 mV), VSS 0.205% |
| Electromigration | DC limits of the technology LEF | chip at most 16.48% (VDD, Metal1), replica at most 9.42% (VDD, Metal1) |
| TM2.bR | 5 um beside TopMetal2 lines over 5 um wide for over 50 um | closest run 5.000 um |
| Board transition | board driver's edge within the input pad's tables | 2.538 ns at most (slow corner) against 3.5 ns |
| DRC and LVS | no violation, with fill and seal ring | both levels clean, density rules included at the chip |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (chip 1,118 lines and 660 branches) |
| Mutants | 26 of 30, 14 of 20 in control | chip 30 and 19, replica 29 and 18 (two more proved equivalent); survivors in `tb/README.rst` |
| Equivalence | netlists against the RTL | equiv and rtl pass at both levels |
| Scrub | as release 1.1 | five scrub runs on the RTL and on three netlist starts, three proofs and 23 proof mutants |

The scan shift, four-state, chain, floorplan, separation, pad list and board
transition checks pass on the final layouts, and so do the exit criteria
(below). The outline stays release 1.1's, since the cells hold 51.81% of its
core, above the 51.5% at which the height would be derived again.

## Release 2.0

Release 2.0 is commit 6a8963c, whose RTL, constraints and layout scripts are
those of 684046d. `make signoff` ran once on a clean checkout of 684046d, with
`build/` empty, in 95 min 39 s (`runs/024-release-2.0-run.rst`): both levels
rebuilt to GDS, the replica's whole sign-off `SIGNOFF PASS`, the chip's
`SIGNOFF OPEN` with the electrical item alone pending, and every own check,
the exit criteria, the scrub's RTL runs, proofs and proof mutants and the
hand-off passing. The scrub's netlist runs stopped at once on a fault of their
make rule, which 6a8963c fixed, and `make scrub-netlist-bench` then ran at
6a8963c on the build of that run: 15 of 15 runs passed, in 32 min 11 s. Its verdicts and figures
equal those in this README. The clock gating, its power by group and the pad
study have records of their own (`runs/023-clock-gating.rst`,
`runs/022-pad-study.rst`).

## Release 1.0 targets and results (4a799bf)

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
| Static IR drop | 1.0% in the replica, 2.0% at the top | see the table below (release run of 5fec29d, with the power window) |
| Electromigration | DC limits of the technology LEF | chip at most 13.43% (VSS, Metal1), replica at most 9.52% (VDD, Metal1), with the power window (5fec29d); 14.77% and 2.69% over the whole run |
| TM2.bR | 5 um beside TopMetal2 lines over 5 um wide for over 50 um | closest run 5.000 um |
| DRC and LVS | no violation | both levels clean, density rules included at the chip |
| Coverage | 90% of lines and branches | 100% and 100% at both levels |
| Mutants | 26 of 30, 14 of 20 in control | chip 30 and 20, replica 28 and 19 |
| Power, typical corner | none set | between the workload's marker writes: replica 17.25 mW, chip 61.39 mW (release run of 5fec29d); whole workload run: 3.03 and 13.75 mW (see Power below) |

| Static IR drop | VDD | VSS | Limit |
|---|---|---|---|
| replica | 0.0329% (0.395 mV) | 0.0270% (0.324 mV) | 1.0% |
| chip top, pads to the replicas' pins and the top's cells | 0.277% (3.33 mV) | 0.270% (3.24 mV) | 2.0% |

The drop follows the power of the window, which is higher than the whole
run's (0.0123% and 0.0642% on VDD over the whole run at 4a799bf). The I/O
supplies feed no logic cell, and sign-off does not analyse them.

## Release 1.1 targets and results (5fec29d)

Release 1.1 adds the scrub of the interface specification (section Scrub):
SCRUB_PERIOD, SCRUB_COUNT, REPAIR_COUNT and STATUS bit 13. It is a functional
ECO on release 1.0's routed chip. Release 1.0's RTL, constraints and scripts
are unchanged, and the RTL and bench change is the pair of patches in `eco/`
(`runs/018-eco-scrub.rst`). Figures from `make signoff` on a clean checkout of
commit 5fec29d (`runs/021-scrub-verification-power-window.rst`), which gave
the layout figures of the first release run of cd17320
(`runs/020-release-1.1-run.rst`).

| Target | Specification | Measured |
|---|---|---|
| Clock, setup | as release 1.0 | +0.386 ns (sign-off); flat across both levels +0.111 ns |
| Hold | as release 1.0 | +0.076 ns; flat +0.076 ns |
| Scrub interval | SCRUB_PERIOD x 2^20 `clk` cycles | start 2^20 + 6 cycles after the release before it, at the pins in `scrub` |
| Scrub length | within 1,600 cycles | 1,323 cycles without repairs; capped scrubs with a stuck SRAM bit within 1,600 (`scrub_stuck_bit`) |
| ECO | release 1.0's cells unmoved; at most 1,200 cells added, 500 removed, 3,500 nets rerouted | 0 moved, 1,054 added, 388 removed, 2,957 nets rerouted |
| Equivalence | ECO netlist against the patched RTL | equiv and rtl pass |
| Utilization | 52% within half a point | 52.47%, die 5,251,040 um2 unchanged |
| Static IR drop | 2.0% at the top | VDD 0.278% (3.33 mV), VSS 0.271% (3.25 mV), with the power window |
| Electromigration | DC limits of the technology LEF | at most 15.64% (VSS, Metal1), with the power window |
| Separation, TM2.bR, board transition, pad list | as release 1.0 | 39.84 um; closest run 5.000 um; 2.538 ns against 3.5 ns; 70 pads in place |
| DRC and LVS | no violation | clean, density rules included |
| Strict antenna deck | metal ratio at most 220 | worst 198.8, none over 200 (`runs/019-antenna-strict.rst`) |
| Coverage | 90% of lines and branches | 100% (1,040 lines) and 100% (624 branches) |
| Mutants | 26 of 30, 14 of 20 in control | 30 and 20 |
| Scrub cases | every case of the specification's Scrub and Conflicts sections made by a run or proved | six scrub runs, three complete proofs (see Release 1.1) |
| Scrub runs on netlists | as on the RTL | `scrub`, `scrub_conflicts`, `scrub_reset`, `scrub_auto_resync`, `scrub_cap_three_way` pass on the final netlist from a random start and from all ones, and on the synthesized netlist from a random start |
| Power, typical corner | none set | 61.93 mW between the workload's marker writes; 14.27 mW over the whole run (see Power below) |

## Release 1.0

Release 1.0 is commit 4a799bf, and `make signoff` on a checkout of it
rebuilds it. `make signoff` ran once on a clean checkout of
it, with `build/` empty, in 32 min 56 s: every level rebuilt to GDS, the
replica's whole sign-off `SIGNOFF PASS`, the chip's `SIGNOFF OPEN` with the
electrical item alone pending, every own check, the exit criteria and the
hand-off passing. Its verdicts and figures equal those in this README,
except power, static IR drop and electromigration, which now read the power
window (release run of 5fec29d). Only `SIGNOFF PASS` counts as signed off,
so the chip is released with that one item open, as listed above.

## Release 1.1

Release 1.1 is commit 5fec29d, and `make signoff` on a checkout of it
rebuilds release 1.0's layout and then release 1.1's ECO on it
(`build/rosefinch-eco/`). It has release 1.1's RTL, layout and scripts of
79e743a, where it was first declared, and adds the verification of the scrub
below, the power window and their records. `make signoff` ran once on a
clean checkout of 5fec29d, with `build/` empty, in 104 min 42 s
(`runs/021-scrub-verification-power-window.rst`): every level rebuilt to GDS,
the replica's whole sign-off `SIGNOFF PASS`, the chip's and release 1.1's
chip's `SIGNOFF OPEN` with the electrical item alone pending, and every own
check, the scrub's netlist runs (15 of 15) and proofs, both sets of exit
criteria and the hand-off passing (23 of 25 steps; the other two are the
two `SIGNOFF OPEN` verdicts). Its verdicts and figures equal those in this
README. Commits after 5fec29d add run records and documents only.

The scrub's cases, each made by a run or proved (the bench's README gives
every check; the proofs' targets were named `eco-proof-*` then and are
`scrub-proof-*` on main):

| Case | Covered by |
|---|---|
| interval, order of targets, latent upsets in SRAM words and flops cleared, counters | run `scrub` |
| every conflict row that names a scrub | run `scrub_conflicts`; proof `scrub-proof-sequencer` on the exact edges |
| reset on a scrub's start edge, timer and `run`-waiting scrubs | run `scrub_reset`; proof `scrub-proof-timer` (reset at any edge) |
| start of a scrub that waited for `run`, R + 2 | runs `scrub`, `scrub_reset`; proof `scrub-proof-sequencer` |
| SCRUB_PERIOD at 0 for a whole interval after a reset | run `scrub_cap_three_way`; proof `scrub-proof-timer` |
| the word that differs in all three replicas reaching the cap, STATUS bit 13 | run `scrub_cap_three_way`; proof `scrub-proof-timer` (cap edges) |
| `auto_resync` written while a scrub waits, two replicas meeting a waiting scrub | run `scrub_auto_resync`; proof `scrub-proof-sequencer` |
| a counter write on the edge of an increment or of the cap | runs `scrub_auto_resync`, `scrub_reset` (SCRUB_COUNT at the release edge); proof `scrub-proof-timer` |
| saturation of SCRUB_COUNT and REPAIR_COUNT at 255 | proof `scrub-proof-timer` |
| the source that the chip chooses | proofs `scrub-proof-timer`, `scrub-proof-sequencer` |
| a disagreement on the flags one bus edge after the stop edge | proof `scrub-proof-monitor` |
| a stuck SRAM bit | run `scrub_stuck_bit` (exit criteria) |

Every proof is complete (k-induction), and `make scrub-proofs-fault` shows each
failing on mutated copies of the RTL (23 in all).

The earlier declaration at 79e743a rested on `make signoff` on a clean
checkout of cd17320, in 88 min 51 s (`runs/020-release-1.1-run.rst`), whose
hand-off step failed on two faults of the hand-off rules that 79e743a fixed.
Only `SIGNOFF PASS` counts as signed off, so release 1.1 is released with
the electrical item open, as release 1.0 is.

## RTL freeze

The RTL was frozen at commit c7ec4e4. Every change since names the report,
review row or failing test that called for it (review rows 25 to 32 in
`doc/design_review.rst`): the bond pads in the pad wrappers, a kit scan flop
as each signal synchronizer's first stage, the reset bypass as one kit mux,
and a blank of five `clk` edges in the recovery sequencer. Release 2.0 is a
revision from the RTL: the scrub's patches folded in, the clock gates of the
plan's Release 2.0 section (review rows 57 to 61) and the layout changes that
its runs called for, each in a commit of its own. Release 2.1 is a base-layer
revision of release 2.0 from the RTL: the spare flops and the REVISION
register in the RTL, the spare groups in the layout (review rows 62 to 66),
and the fixes that its runs called for, again each in a commit of its own. Its
outline is release 2.0's, since the cells hold 52.31% of the core.

## Building

The flow is driven by make, one Tcl script per stage with a database after
each:

| Target | Result |
|---|---|
| `make synth-replica`, `floorplan-`, `power_grid-`, `place-`, `cts-`, `route-`, `finish-`, `views-`, `gds-replica` | the replica's stages, in `build/replica/` |
| the same with `-rosefinch` | the chip top's stages, in `build/rosefinch/` |
| `make ci-flow`, `make equivalence` | the replica through placement, and its equivalence with the RTL |
| `make bench RUN=name`, `make bench-all` | one run or all twelve runs of the chip testbench |
| `make check-chains`, `check-scan-shift`, `check-four-state`, `check-floorplan` | the project's own checks, each with a `-fault` target that shows it failing on a damaged input; `check-floorplan` takes a replica or a chip layout (`DEF=`) and holds the spare groups |
| `make check-layout` | flat timing, TM2.bR, electromigration, separation and utilization, clock slew, board transition and pad list, each with a `-fault` target (`make check-layout-faults`) |
| `make exit-criteria` | the exit-criteria runs |
| `make signoff-replica`, `make signoff-rosefinch` | a whole sign-off run of one level; `SIGNOFF_FLAGS=--record` writes its figures into `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, timing reports per mode and corner, the spare cell list per level, and a manifest, in `build/handoff/` |
| `make scrub-bench`, `make scrub-netlist-bench` | the scrub's five runs on the RTL, and on the chip's final netlist (random and all-ones starts) and synthesized netlist (random start), side by side |
| `make proofs`, `scrub-proofs`, `bist-gate-proof`, `scrub-proofs-fault`, `bist-gate-proof-fault` | the formal proofs on the RTL (the scrub's three and the BIST controller's gate), and each proof failing on mutated copies |
| `make check-antenna-strict` | the kit's antenna deck with only diodes as protection, on the replica and the chip |
| `make metal-eco-replica`, `make metal-eco-rosefinch` | the metal-only ECO stage on a level's routed database, with the edit files that `METAL_EDITS_LEVEL` names, into `build/LEVEL-metal/`; `make metal-eco-fault` shows it stopping on an added cell and on a rewired untouched net |
| `make metal-trial`, `metal-trial-signoff-replica`, `metal-trial-signoff-rosefinch`, `metal-trial-gds-compare`, `metal-trial-antenna` | the trial of the metal-only stage on release 2.1 from `trial/metal/` (not run by `make signoff`), its sign-off runs, the GDS comparison of base layers and the strict antenna deck |
| `make eco`, `eco-source` to `eco-gds`, `signoff-rosefinch-eco`, `eco-checks`, `eco-exit-criteria`, `eco-picture`, `eco-frozen-except` | a functional ECO on the routed chip from patches in `eco/`, with its configuration `signoff/rosefinch-eco.toml`; main has no patch, and these targets were last run at release 1.1 (5fec29d) |
| `make signoff` | both levels rebuilt to GDS, both whole sign-off runs, every own check, the scrub's runs on netlists and its proofs, the exit criteria and the hand-off |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs four groups of steps side by side (the chip's and the
replica's bench, coverage and mutants; the scrub's runs and the proofs; the
flow with equivalence, the floorplan checks of both levels with their fault
cases and early sign-off). A clean clone of 8a138c7, run by `.ci/run` with an
empty HOME on an otherwise idle machine, passed its 15 steps in 20 min 22 s
(`runs/027-ci-time.rst`): the chip's group took 1,221 s, most of it the
mutant check, whose last ten minutes run its one survivor through both benches
one run at a time. The bench's build fell from 502 s to 30 s at release 2.1,
which took CI from 58 min 53 s at release 2.0 to this.

`build/` should be a link to a folder outside the checkout; every result
is rebuilt from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose README gives their
versions and the step each one runs. OpenROAD draws the pictures and runs the
floorplan check, and KLayout merges the GDS and draws the ECO's picture. The
ECO netlist script proves its matches with the Z3 SMT solver (`z3`), the
scrub's proofs run in SymbiYosys (`sby`) with Yosys and Z3, and `patch`
applies a functional ECO's patches.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, resets and budgets
- `doc/interface.rst`: pins, bus protocol, memory map and SPI registers
- `doc/integration.rst`: notes for the board and the package: supplies, board
timing, reset, program load, scan and recovery
- `doc/design_review.rst`: the review of the plan and of the release 1.1, 2.0 and 2.1 changes
- `tb/README.rst`: the bench and its runs
- `runs/`: the table of runs and a record of each run that decided something
