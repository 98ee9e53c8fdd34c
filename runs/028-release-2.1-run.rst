Release 2.1 run: make signoff from a clean checkout
===================================================

``make signoff`` ran on a clean clone of commit de98304, with ``build/``
empty, in 99 min 51 s. It rebuilt both levels from the RTL to GDS, ran their
whole sign-off one after the other, every check of the project's own, the
scrub's runs on the netlists beside the exit criteria, the scrub's runs on the
RTL, the proofs with their mutants and the hand-off::

    build-replica                pass       55 s
    build-rosefinch              pass      631 s
    signoff-replica              pass      750 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL     1419 s  SIGNOFF OPEN rosefinch (not signed off)
    check-chains                 pass        1 s
    check-scan-shift             pass       18 s
    check-four-state             pass        1 s
    check-floorplan              pass        5 s
    check-floorplan-chip         pass        3 s
    check-flat-timing            FAIL       91 s
    check-tm2-spacing            pass        3 s
    check-electromigration       pass       11 s
    check-separation-utilisation pass        3 s
    check-clock-slew             pass        0 s
    check-board-transition       pass        8 s
    check-pad-list               pass        0 s
    exit-criteria                pass     1517 s
    scrub-netlist-bench          pass     2205 s
    scrub-bench                  pass      286 s
    proofs                       pass       66 s
    scrub-proofs-fault           pass      434 s
    handoff                      FAIL        1 s
    SIGN-OFF FAIL: 3 of 22 steps failed

The two sign-off logs ended::

    SIGNOFF PASS replica: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rosefinch (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The chip's step reads FAIL because only ``SIGNOFF PASS`` signs a level off.
It leaves the electrical 'tool:' row of ``tb/pending`` open, as at every
release before. Both record checks passed (19 figures for the replica, 20 for
the chip), against the record runs of the same layouts.

Two steps failed on faults of the project's own scripts, both found by the
spare cells:

- ``check-flat-timing``: ``FAIL parasitics func slow: 1048 drivers without
  parasitics``, the first ``spare_00_a21oi_0/Y``. The timer lists every
  output pin of the 83 spare groups, which is on no net, and the eight
  unselected tie-high cells of the metal revision, each alone on its net, as
  unannotated drivers. Such pins drive no wire, so the check now counts them
  on a line of their own (717e29b)::

      PARASITICS func slow: 0 drivers without parasitics, 0 with only part of them
      PARASITICS func slow: 1048 output pins that drive nothing left out, with nothing to annotate

  Its fault targets still fail on a damaged SPEF (a capacitance 100 times too
  large, and one net taken out).
- ``handoff``: ``env: 'constraints/replica.sdc': Permission denied``. The
  Makefile's constraints path of a level, split over two lines for the
  metal-only stage, kept a leading space, so the hand-off rule ran the SDC
  file as a command (03380c7). The hand-off's timing script then stopped on
  the eight unselected tie-high cells for want of parasitics, and had counted
  the spare outputs as pad joints (3c9cef1).

Both steps ran again at 3c9cef1 on this run's build: ``make
check-flat-timing`` passed (``FLAT TIMING PASS``), and ``make handoff`` wrote
the hand-off with 109 manifest lines, the spare lists (366 replica and 438
chip instances), and timing reports of every mode and corner with no untimed
end, for example::

    timed replica func slow_1p08V_125C: setup WNS 0.916 ns, hold WNS 0.337 ns, 0 untimed ends allowed
    rosefinch  func  slow_1p08V_125C  clk      0.904  0.000  0  1222  0.244  0.000  0  1173   (timing/slack.tsv)
    rosefinch  func  slow_1p08V_125C  bus_clk  0.871  0.000  0   145  1.410  0.000  0   145

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Replica
     - Chip
   * - setup, hold (sign-off)
     - +0.916, +0.111 ns
     - +0.871, +0.074 ns
   * - flat across both levels, setup and hold
     - 
     - +0.862, +0.073 ns
   * - power in the workload window
     - 13.25 mW
     - 47.83 mW
   * - synthesized cells, registers
     - 8,763, 1,338
     - 5,949, 523
   * - utilization of the chip core
     - 
     - 52.31%
   * - IR drop
     - 0.0303%
     - 0.212%
   * - electromigration, worst
     - 9.00% (VSS, Metal1)
     - 21.08% (VDD, Metal1)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - largest distance to a spare group
     - 94.0 um
     - 96.2 um
   * - resync, IPC
     - 1,328 cycles, 974
     - 1,328 cycles, 974

The exit criteria passed 7 of 7: March on six SRAMs in RTL and netlist, the
stuck bit named in both, the corruption of A, B and C each repaired by one
recovery of 1,328 cycles with 1,004 bus accesses equal to the model, chains
of 1,002, 1,005, 1,002, 1,005, 295 and 228 flops with one bit order, and the
stuck bit's scrubs within 1,600 cycles (567 cycles at the cap of 34 words,
1,325 for the scrub of B, 1,048,581 cycles apart). The scrub's 15 netlist
runs passed, and so did the four proofs and their 28 mutants.

Second run at the release commit
--------------------------------

``make signoff`` then ran on a clean clone of 8a138c7, with ``build/`` empty,
in 105 min 11 s. Its layouts equal the first run's (the same ``final.def`` at both
levels), and so do its sign-off verdicts and figures. Every step passed but
the chip's, which reads FAIL on ``SIGNOFF OPEN``::

    build-replica                pass       57 s
    build-rosefinch              pass      638 s
    signoff-replica              pass      794 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL     1261 s  SIGNOFF OPEN rosefinch (not signed off)
    check-chains                 pass        1 s
    check-scan-shift             pass       10 s
    check-four-state             pass        1 s
    check-floorplan              pass        7 s
    check-floorplan-chip         pass        2 s
    check-flat-timing            pass       94 s
    check-tm2-spacing            pass        3 s
    check-electromigration       pass       11 s
    check-separation-utilisation pass        3 s
    check-clock-slew             pass        0 s
    check-board-transition       pass        7 s
    check-pad-list               pass        1 s
    exit-criteria                pass     1593 s
    scrub-netlist-bench          pass     2318 s
    scrub-bench                  pass      314 s
    proofs                       pass       92 s
    scrub-proofs-fault           pass      502 s
    handoff                      pass      194 s
    SIGN-OFF FAIL: 1 of 22 steps failed

The hand-off wrote 109 manifest lines with the spare lists of both levels.
