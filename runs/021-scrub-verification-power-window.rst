Release 1.1 verification: scrub cases, netlist runs and the power window
========================================================================

Release 1.1's RTL and layout are unchanged here. The work closed the scrub's
cases that no run made, ran the scrub's runs on netlists, and moved the power
check to the sustained part of the ``workload`` run.

Release run
-----------

``make signoff`` ran on a clean clone of commit 5fec29d, with ``build/`` empty,
in 104 min 42 s::

    build-replica                pass       56 s
    build-rosefinch              pass      522 s
    signoff-replica              pass      523 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL      772 s  SIGNOFF OPEN rosefinch (not signed off)
    check-chains                 pass        1 s
    check-scan-shift             pass        6 s
    check-four-state             pass        1 s
    check-floorplan              pass        7 s
    check-flat-timing            pass       82 s
    check-tm2-spacing            pass        2 s
    check-electromigration       pass       12 s
    check-separation-utilisation pass        3 s
    check-clock-slew             pass        0 s
    check-board-transition       pass        7 s
    check-pad-list               pass        0 s
    build-rosefinch-eco          pass      542 s
    signoff-rosefinch-eco        FAIL     1278 s  SIGNOFF OPEN rosefinch-eco (not signed off)
    eco-exit-criteria            pass     1116 s
    eco-netlist-bench            pass     1707 s
    eco-checks                   pass       98 s
    eco-bench                    pass       89 s
    eco-proofs                   pass       36 s
    eco-proofs-fault             pass      238 s
    exit-criteria                pass       91 s
    handoff                      pass      208 s
    SIGN-OFF FAIL: 2 of 25 steps failed

The three sign-off logs ended::

    SIGNOFF PASS replica: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN rosefinch (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rosefinch-eco (not signed off): 31 passed; open: electrical; not applicable: rebuilt, faults

The chip's and the ECO's steps read FAIL because only ``SIGNOFF PASS`` signs a
level off. Each leaves only the electrical 'tool:' row of ``signoff/pending``
open, which version 1.6d of the sign-off command still fails the same way.

A first run of the new steps, on a clean clone of 0a323df, ended in 88 min 52
s with three failing steps, all on sign-off's ``record`` check: the power
figures had moved to the window (replica 17.247 mW against the recorded
3.028) and the marker-time figures were new. The record runs of the three
levels (``signoff run ... --only bench,power --record``, the replica's as a
whole run so that the chip counts its figure) wrote them in 5fec29d. That run
passed every other step, the scrub's two older runs on all three netlists
among them.

Scrub cases
-----------

Three bench runs were added from the interface specification, and three
proofs with SymbiYosys cover what no run can time to its edge or reach in
a run's time (counter saturation needs 255 intervals). Each new check was seen
failing on a copy of the RTL changed for it (the patched bench's README lists
the changes), and each proof fails on mutated copies (``make
eco-proofs-fault``, 23 mutants, 6 by a counterexample from reset and 17 by an
induction that no longer closes).

.. list-table:: New runs, Verilator and the simulator on the patched RTL
   :header-rows: 1

   * - Run
     - Simulated
     - Verilator
     - Simulator
   * - ``scrub_reset``
     - 34.6 ms
     - 18.5 s
     - 64 s
   * - ``scrub_auto_resync``
     - 22.5 ms
     - 10.6 s
     - 45 s
   * - ``scrub_cap_three_way``
     - 23.1 ms
     - 10.8 s
     - 51 s

The times were taken on a loaded machine, with up to six runs at once. The
specification now gives the start of a scrub that waited for ``run`` (R + 2,
since that release has no blank time) and BIST_CTRL's reading after reset
(2, done).

.. list-table:: Proofs in this run
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-proof-scrub-timer``
     - complete proof by k-induction, 3 s
   * - ``eco-proof-sequencer``
     - complete proof by k-induction, 13 s
   * - ``eco-proof-monitor``
     - complete proof by k-induction, 20 s
   * - ``eco-proofs-fault``
     - every proof fails on each of its 23 mutants, 238 s

The bench's Verilator build slowed from about 2.5 to over 20 minutes once the
three runs were in. Verilator inlines every task into the initial block that
calls it, and the one block that dispatched all runs became a single 248,000
line coroutine (17.5 MB of C++) that the compiler took over 20 minutes on at
-O1. Each scrub run now starts from an initial block of its own, the largest
function is 140,000 lines, and the build took 6 min 51 s on the same loaded
machine. CI's release 1.1 sign-off step took 452 s.

Netlist runs
------------

Sign-off's gate-level check runs only the first bench, so ``make
eco-netlist-bench`` runs the five scrub runs on release 1.1's final netlist
from a random start (``-initreg random:1``) and from all ones, and on its
synthesized netlist from a random start, one core a run, eleven side by side,
beside release 1.1's exit criteria. That the simulator's ``-initreg`` sets the
kit's flip-flops was checked on eight ``sg13g2_dfrbp_1`` cells (0, 1 and two
random patterns). The same script on release 1.0's final netlist, which has
no scrub, fails ``scrub`` (SCRUB_PERIOD reads 0, 306 s), as it must.

.. list-table:: Netlist runs in the release run, seconds a run (all pass)
   :header-rows: 1

   * - Run
     - final, random start
     - final, all ones
     - synthesized, random start
   * - ``scrub_conflicts``
     - 1707
     - 1574
     - 1127
   * - ``scrub``
     - 1253
     - 1215
     - 830
   * - ``scrub_reset``
     - 973
     - 978
     - 647
   * - ``scrub_cap_three_way``
     - 648
     - 644
     - 415
   * - ``scrub_auto_resync``
     - 651
     - 676
     - 438

The fifteen runs took 1,707 s side by side, set by the two ``scrub_conflicts``
runs on the final netlist (five intervals); release 1.1's exit criteria ran
beside them in 1,116 s.

Power window
------------

The ``workload`` run prints the times of its two marker writes as FIGURE
lines, and every level's sign-off configuration takes its power between them.

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - Level
     - Figure
     - Sequential
     - Clock
     - Combinational
     - Macros
     - Pads
   * - replica
     - window 17.25
     - 7.86
     - 2.15
     - 2.04
     - 5.20
     - 0
   * - replica
     - whole run 3.03
     - 1.71
     - 0.52
     - 0.48
     - 0.33
     - 0
   * - chip, release 1.0
     - window 61.39
     - 2.02
     - 1.03
     - 0.38
     - 51.74
     - 6.22
   * - chip, release 1.0
     - whole run 13.75
     - 2.05
     - 1.04
     - 0.14
     - 9.09
     - 1.43
   * - chip, release 1.1
     - window 61.93
     - 2.33
     - 1.23
     - 0.40
     - 51.74
     - 6.22
   * - chip, release 1.1
     - whole run 14.27
     - 2.36
     - 1.24
     - 0.15
     - 9.09
     - 1.43

The window runs from 710,575 to 877,175 ns (166.6 us) of the run's 899,767 ns.
Window figures are this run's; whole-run figures are those of the release run
of cd17320. The chip's macros are its three replicas, each counted with the
replica's own figure. Static IR drop and the electromigration check follow the
higher power: the chip top's drop is 0.277% on VDD (0.0642% over the whole
run), release 1.1's 0.278%, the replica's 0.0329%, and the worst current is
15.64% of its limit (release 1.1, VSS Metal1), all within their limits.

In the window the replica runs its program: its flip-flops take 7.86 mW
against 1.71 mW over the whole run, and its SRAMs 5.20 mW against 0.33 mW.
At the chip, the pads rise from 1.43 to 6.22 mW, because the forwarded clock
runs at 50 MHz into its 10 pF load throughout the window and is stopped while
the program loads. The top's own flip-flops and tree change little.

CI
--

The last clean CI took 22 min 22 s with its steps in a row, 11 of them on
the replica's bench, coverage and mutants (652 s) and the chip's (398 s). The
steps now run in four groups side by side (chip, replica, release 1.1, flow),
no step dropped and the proofs added, and a clean clone of 4c97b5e passed 14
of 14 steps in 9 min 55 s. The replica's sign-off step (594 s) sets that time.

Not checked
-----------

- The scrub interval of exactly P x 2^20 counted cycles is measured at the
  pins by the runs but not proved, and that a stale disagreement has left the
  flag registers by the end of a blank time is neither proved nor made.
- The proofs assume the BIST lanes' repair strobes (only during a copy, at
  most one every third cycle a lane, none after an abort).
- The netlist runs simulate without delays, as sign-off's gate-level check
  does.
- The whole-run power figures are those of cd17320's release run; this run
  measured only the window.
