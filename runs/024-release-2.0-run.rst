Release 2.0 run: make signoff from a clean checkout
===================================================

``make signoff`` ran on a clean clone of commit 684046d, with ``build/``
empty, in 95 min 39 s. It rebuilt both levels from the RTL to GDS, ran their
whole sign-off one after the other, every check of the project's own, the
scrub's runs on the netlists beside the exit criteria, the scrub's runs on the
RTL, its proofs with their mutants and the hand-off::

    build-replica                pass       54 s
    build-rosefinch              pass      582 s
    signoff-replica              pass     1263 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL     1915 s  SIGNOFF OPEN rosefinch (not signed off)
    check-chains                 pass        0 s
    check-scan-shift             pass        9 s
    check-four-state             pass        1 s
    check-floorplan              pass        5 s
    check-flat-timing            pass       67 s
    check-tm2-spacing            pass        2 s
    check-electromigration       pass        7 s
    check-separation-utilisation pass        3 s
    check-clock-slew             pass        0 s
    check-board-transition       pass        5 s
    check-pad-list               pass        1 s
    scrub-netlist-bench          FAIL        0 s
    exit-criteria                pass     1140 s
    scrub-bench                  pass      203 s
    scrub-proofs                 pass       38 s
    scrub-proofs-fault           pass      272 s
    handoff                      pass      172 s
    SIGN-OFF FAIL: 2 of 21 steps failed

The two sign-off logs ended::

    SIGNOFF PASS replica: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN rosefinch (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The chip's step reads FAIL because only ``SIGNOFF PASS`` signs a level off.
It leaves the electrical 'tool:' row of ``tb/pending`` open, as at releases
1.0 and 1.1. Both record checks passed (19 figures for the replica, 20 for
the chip), so the figures of the record runs in run record 023 are this
run's.

The scrub's netlist runs failed at once: the new ``scrub-netlist-bench``
target no longer passed ``BENCH_PLUSARGS`` to the netlist script, which runs
with ``set -u``::

    tools/netlist_bench.sh: line 28: BENCH_PLUSARGS: unbound variable
    netlist bench: FAIL, 0 of 15 runs passed, logs in build/scrub-netlist-bench

Commit 6a8963c passes it again and changes nothing else. ``make
scrub-netlist-bench NETLIST_JOBS=11`` then ran at 6a8963c on the build of
this run::

    final-ones scrub: pass (1416 s)
    final-ones scrub_auto_resync: pass (767 s)
    final-ones scrub_cap_three_way: pass (701 s)
    final-ones scrub_conflicts: pass (1808 s)
    final-ones scrub_reset: pass (1031 s)
    final-random scrub: pass (1381 s)
    final-random scrub_auto_resync: pass (710 s)
    final-random scrub_cap_three_way: pass (740 s)
    final-random scrub_conflicts: pass (1931 s)
    final-random scrub_reset: pass (1050 s)
    synth-random scrub: pass (984 s)
    synth-random scrub_auto_resync: pass (514 s)
    synth-random scrub_cap_three_way: pass (511 s)
    synth-random scrub_conflicts: pass (1425 s)
    synth-random scrub_reset: pass (740 s)
    netlist bench: PASS, 15 of 15 runs, logs in build/scrub-netlist-bench

The 15 runs took 32 min 11 s side by side on 11 cores. The longest,
``scrub_conflicts`` on the final netlist from a random start, took 1,931 s
against 1,707 s at release 1.1.

.. list-table:: Figures of release 2.0 in this run
   :header-rows: 1

   * - Figure
     - Replica
     - Chip
   * - power in the window, typical corner (goal)
     - 13.21 mW (13.80)
     - 47.59 mW (49.5)
   * - setup slack, every mode, slow corner
     - +0.930 ns
     - +0.339 ns
   * - hold slack, every mode, fast corner
     - +0.124 ns
     - +0.073 ns
   * - flat timing across both levels, setup / hold
     - +0.281 / +0.073 ns
     -
   * - static IR drop, VDD / VSS
     - 0.0354% / 0.0238%
     - 0.211% / 0.205%
   * - electromigration, worst
     - 9.42% (VDD, Metal1)
     - 16.48% (VDD, Metal1)
   * - cells (synthesis)
     - 8,731
     - 5,946
   * - utilisation of the chip core
     -
     - 51.81%
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - DRC, LVS
     - clean
     - clean, density rules included

The exit criteria passed, all seven: the March test on all six SRAMs on RTL
and netlist, the stuck bit caught, the corruption of A, B and C each repaired
in 1,326 cycles with bus traffic equal to the model, six chains of 996, 999,
996, 999, 291 and 224 flops with one bit order in all three replicas, and the
scrubs with the stuck SRAM bit within 1,600 cycles on RTL and netlist.

The hand-off (110 lines in its manifest) now reads the same cell Liberty as
sign-off, and its timing reports give sign-off's slacks: the replica at
+0.930 ns of setup and +0.124 ns of hold, the chip at +0.339 ns and +0.073 ns
in func (release 1.1's chip read +0.184 ns there against +0.386 ns at
sign-off).

Not run here: the functional ECO scripts, which have no patch on main, and
the strict antenna deck (``make check-antenna-strict``), which is not part of
``make signoff``.
