Release 2.2 run: make signoff from a clean checkout
===================================================

``make signoff`` ran on a clean clone of commit ea88d35, with ``build/``
empty, in 136 min 31 s (8,191 s). It rebuilt release 2.1 at both levels from
the RTL to GDS, held the rebuilt chip's base layers to release 2.1's digest,
made the metal-only ECO beside the replica's sign-off run, ran the three whole
sign-off runs one after the other, every check of the project's own on the
replica and the ECO chip, the exit criteria, the patched bench's scrub runs on
the ECO's netlists and the strict antenna deck side by side, the scrub runs on
the patched RTL, the proofs with their mutants and the hand-off::

    build-replica                pass       64 s
    build-rosefinch              pass      756 s
    build-rosefinch-eco          pass      766 s
    signoff-replica              pass      879 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL     1240 s  SIGNOFF OPEN rosefinch (not signed off)
    signoff-rosefinch-eco        FAIL     1327 s  SIGNOFF OPEN rosefinch-eco (not signed off)
    check-chains                 pass        1 s
    check-scan-shift             pass       13 s
    check-four-state             pass        1 s
    check-floorplan              pass        8 s
    check-floorplan-chip         pass        2 s
    check-flat-timing            pass       94 s
    check-tm2-spacing            pass        4 s
    check-electromigration       pass       13 s
    check-separation-utilisation pass        3 s
    check-clock-slew             pass        0 s
    check-board-transition       pass        8 s
    check-pad-list               pass        1 s
    eco-equivalence              pass        2 s
    eco-base-layers-final        pass       15 s
    exit-criteria                pass     1616 s
    check-antenna-strict         pass     1790 s
    scrub-netlist-bench          pass     2892 s
    scrub-bench                  pass      254 s
    proofs                       pass       59 s
    scrub-proofs-fault           pass      391 s
    handoff                      pass      164 s
    SIGN-OFF FAIL: 2 of 27 steps failed

The three sign-off logs ended::

    SIGNOFF PASS replica: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rosefinch (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rosefinch-eco (not signed off): 30 passed; open: electrical, goals; not applicable: rebuilt, faults

The two chip steps read FAIL only because ``SIGNOFF PASS`` alone signs a
level off. Release 2.1's chip leaves the electrical 'tool:' row of
``tb/pending`` open, and the ECO chip the same row and the frozen count of
the two open tie cells (``cells_removed`` 2, layout 0). Each record check
passed against ``runs/signoff.csv``.

The rebuilt release 2.1 equals the release run of 8a138c7: the chip's
``final.def`` is the same file, and ``make eco-base-layers`` gave the 20
base layers of the committed digest before the edits. The ECO's ``final.def``
equals the one of the record run in ``runs/030-release-2.2-eco.rst``, and the
stage's report is the same (13 nets rerouted, 19 moved by the router, no cell
added, removed or changed, no diode moved).

.. list-table::
   :header-rows: 1

   * - Figure
     - Replica
     - Release 2.1 chip
     - ECO chip
   * - setup, hold (sign-off)
     - +0.916, +0.111 ns
     - +0.871, +0.074 ns
     - +0.667, +0.074 ns
   * - flat setup, hold
     - (timed with the chip)
     - not run
     - +0.667, +0.073 ns
   * - power, typical, workload window
     - 13.25 mW
     - 47.83 mW
     - 47.83 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - IR drop
     - 0.0303%
     - 0.212%
     - 0.212%
   * - electromigration, worst
     - 9.00%
     - not run
     - 21.13%

The chip's mutant figures count the scrub bench. By the chip's own bench
alone they are 29 of 30 and 19 of 20, and its coverage 99.4% and 99.4%, as
sign-off notes. The exit criteria ran on the patched RTL and the ECO's final
netlist: March on all six SRAMs, the stuck bit caught, the corruption of A, B
and C each repaired within 1,600 cycles with traffic equal to the model, one
bit order in the six chains, and ``scrub_stuck_bit`` with both coincidences::

    scrub of A from B with a stuck bit in B: err rose at edge 1252084, 270 edges after the stop and 296 before the release
    scrub of C from A with SCRUB_COUNT written at its cap edge: err rose at edge 3362328, 270 edges after the stop and 296 before the release
    the STATUS read after the acknowledgement at edge 3369980 reports the recovery of B: STATUS 00000222, err high
    BENCH PASS

(the netlist run). The scrub's five runs passed on the ECO's final netlist
from a random start and from all ones and on its synthesized netlist, 15 of
15. The hand-off wrote 111 manifest lines for the replica and the ECO chip,
with the chip's pad list (70 pads) and spare list (432 lines, the six spares
that the ECO took left out).

Not run in this run: the project's own checks and exit criteria on release
2.1's chip, which release 2.1's run made, and the fault targets of the own
checks, which ran on this session's build (``make eco-base-layers-fault``,
``make metal-trial-diode``).
