Release 2.3 run: make signoff from a clean checkout
===================================================

``make signoff`` ran on a clean clone of commit 06c0a63, with ``build/``
empty, in 74 min 43 s (4,483 s). It built both levels from the RTL to GDS,
ran the two whole sign-off runs one after the other, every check of the
project's own on the final netlists and layouts, the exit criteria, the
scrub's runs on the chip's netlists and the strict antenna deck side by side,
the scrub runs on the RTL, the proofs with their mutants and the hand-off::

    build-replica                pass       44 s
    build-rosefinch              pass      444 s
    signoff-replica              pass      543 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL      946 s  SIGNOFF OPEN rosefinch (not signed off)
    check-chains                 pass        1 s
    check-scan-shift             pass        5 s
    check-four-state             pass        1 s
    check-floorplan              pass        4 s
    check-floorplan-chip         pass        2 s
    check-flat-timing            pass       52 s
    check-tm2-spacing            pass        1 s
    check-electromigration       pass        8 s
    check-separation-utilisation pass        2 s
    check-clock-slew             pass        0 s
    check-board-transition       pass        5 s
    check-electrical-limits      FAIL       19 s
    check-pad-list               pass        0 s
    equivalence-chip             pass        2 s
    check-antenna-strict         pass      814 s
    exit-criteria                pass      961 s
    scrub-netlist-bench          pass     1863 s
    scrub-bench                  pass      167 s
    proofs                       pass       30 s
    scrub-proofs-fault           pass      247 s
    handoff                      pass       97 s
    SIGN-OFF FAIL: 2 of 25 steps failed

The two sign-off logs ended::

    SIGNOFF PASS replica: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rosefinch (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The chip's sign-off step reads FAIL only because ``SIGNOFF PASS`` alone signs
a level off. It leaves the electrical 'tool:' row of ``tb/pending`` open
(the board's driving cell at the 32 bidirectional ports). Both record checks
passed against ``runs/signoff.csv``, which whole runs of each level on the
development build of the same RTL and scripts wrote (committed in ce36737),
so the layouts repeat.

The electrical limits check, which stands in for the rest of the chip's
capacitance items, found in every mode and corner 72 pins over their
capacitance limits: the board's driver at the 32 bidirectional ports, and
the board-facing pins of the 32 bidirectional pads at 10.28 to 10.29 pF,
past the end of their tables at 10 pF. It found no other pin over a
capacitance, slew or fanout limit::

    func slow_1p08V_125C capacitance: 72 pins over: 32 at the board's driver, 8 pads within their tables,
      32 pads beyond their tables, 0 other pins; worst other pin u_recovery_sequencer.state_q[8]$_DFF_PN0_/Q
      0.2470 pF against 0.3000 pF
    func slow_1p08V_125C slew: 72 pins over: 32 at the board's driver, 40 pads facing the board, not judged,
      0 other pins; worst other pin _07177_/B1 2.0471 ns against 2.5074 ns
    func slow_1p08V_125C fanout: 0 pins over: 0 at the board's driver, 0 other pins; worst other pin
      _06025_/Y 8 against 8

Every other step passed. The exit criteria passed all seven targets, among
them the corruption runs (one recovery of 1,328 cycles each for A, B and C on
the RTL and the netlist) and the scrub with the stuck SRAM bit on both. The
scrub's five runs passed on the final netlist from a random start and from
all ones, and on the synthesized netlist. The strict antenna deck gave a worst
metal ratio of 199.2 at the chip and 190.5 at the replica.

.. list-table:: Release 2.2's run (ea88d35) against this one
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Setup, replica and chip (ns)
     - +0.916, +0.667 (ECO chip)
     - +0.847, +0.406
   * - Hold, replica and chip (ns)
     - +0.111, +0.074
     - +0.088, +0.078
   * - Flat setup and hold (ns)
     - +0.667, +0.073
     - +0.409, +0.078
   * - Power, replica and chip (mW)
     - 13.25, 47.83
     - 13.24, 47.77
   * - Sign-off's resync figure (cycles)
     - 1,328
     - 1,498, the first bench run now ending with a recovery past the cap
   * - Synthesized cells, replica and top
     - 8,763, 5,990 (patched copy)
     - 8,763, 6,015
   * - IR drop, replica and chip top
     - 0.0303%, 0.212%
     - 0.0369%, 0.211%
   * - Electromigration, replica and chip (worst of the limit)
     - 9.00%, 21.13%
     - 11.33%, 21.51%
   * - Utilization of the chip core
     - 52.31%
     - 52.47%
   * - Coverage of the chip's own bench, lines and branches
     - 99.4%, 99.4%
     - 99.4%, 99.4%
   * - Mutants of the chip's own bench, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivor 90)

The chip's worst setup path is now the board's ``bus_wait_n`` into replica
A's capture register (+0.406 ns), where release 2.2's was the err register
that the ECO placed 1,170 um from its logic. The replica's layout changed
with its GPIO output budget, and its ``bus_wait_n`` input path with it, while
the replica's own slack on that port stayed within its budget.

``make signoff`` runs no fault target. After the run we ran every fault
target of the project's checks on its build (chains, scan shift, four-state,
floorplan at both levels, the layout checks and the strict antenna deck),
in 165 s. Each failed on its damaged input as it must, except the flat timing
check's: with the instruction SRAM's read net at 100 times its capacitance
(0.69 pF) the new replica still met timing through it by 0.049 ns, so the
check passed and its fault target failed. The damage is now 300 times
(2.06 pF, commit 3ba7159), and the check then fails with -2.791 ns. Sign-off's
coverage and mutants do not run the exit-criterion run ``scrub_stuck_bit``.

CI
--

``.ci/run`` ran on a clean clone of the same commit, with an empty ``HOME``,
on an idle machine, where sign-off's lock check had its locked files to
compare. Its four groups ran side by
side and passed all 16 steps in 12 min 39 s (759 s), the chip's coverage and
mutants setting the time::

    === signoff-rosefinch: pass (759 s)
    === signoff-replica: pass (622 s)
    === scrub-bench: pass (215 s)
    === proofs: pass (42 s)
    === replica-flow: pass (14 s)
    === equivalence: pass (7 s)
    === chains: pass (1 s)
    === floorplan-targets: pass (2 s)
    === top-synthesis: pass (4 s)
    === top-floorplan: pass (68 s)
    === top-placement: pass (5 s)
    === equivalence-chip: pass (1 s)
    === floorplan-targets-chip: pass (1 s)
    === floorplan-faults: pass (8 s)
    === early-replica: pass (11 s)
    === early-rosefinch: pass (7 s)

Release 2.2's CI took 19 min 18 s with a fifth group for the ECO's patched
copy. A CI run of bdea281 beside the development sign-off run took 20 min 6 s
and passed, but its lock check had no locked files to compare. It therefore
missed that the bench had changed two locked files, the board model and the
program generator. The development run's replica sign-off reported them, and
06c0a63 keeps both as locked.
