Closing run: make signoff from a clean checkout
===============================================

``make signoff`` ran on a clean clone of commit 86b6010, with ``build/``
empty, in 36 min 47 s::

    build-replica                pass       52 s
    build-rosefinch              pass      495 s
    signoff-replica              FAIL      562 s
    signoff-rosefinch            FAIL      781 s
    check-chains                 pass        1 s
    check-scan-shift             pass        7 s
    check-four-state             pass        1 s
    check-floorplan              pass        4 s
    check-flat-timing            pass       77 s
    check-tm2-spacing            pass        2 s
    check-electromigration       pass       11 s
    check-separation-utilisation pass        3 s
    check-clock-slew             pass        0 s
    check-board-transition       pass        5 s
    check-pad-list               pass        0 s
    exit-criteria                pass       85 s
    handoff                      pass      120 s
    SIGN-OFF FAIL: 2 of 17 steps failed

The two sign-off logs ended::

    SIGNOFF PASS replica: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN rosefinch (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The chip's step fails rightly, since only ``SIGNOFF PASS`` signs a level off.
The replica's step was misread: the script compared the whole last line with
``SIGNOFF PASS``, while the command prints the level and its counts after the
verdict. It now matches the verdict at the start of the line and writes it
into the summary. Every figure of the run equals the README's, which came from
the whole sign-off runs and checks of the same layouts before it (the record
check passed at both levels, within 2% of ``runs/signoff.csv``).

.. list-table:: Figures of the closing run
   :header-rows: 1

   * - Figure
     - replica
     - rosefinch
   * - setup slack, every mode, slow
     - +0.842 ns
     - +0.598 ns
   * - hold slack, every mode, fast
     - +0.133 ns
     - +0.076 ns
   * - flat timing, func and resync slow (setup / hold fast)
     - both levels together
     - +0.482 ns / +0.076 ns
   * - cells after synthesis
     - 9,482
     - 5,638
   * - power on the workload
     - 3.03 mW
     - 13.75 mW
   * - static IR drop, VDD and VSS
     - 0.0123%, 0.0107%
     - 0.0642%, 0.0656%
   * - electromigration, worst segment
     - 2.69% (VSS, Metal1)
     - 14.77% (VSS, Metal1)
   * - utilisation of the chip core
     -
     - 52.09%, die 2,960 x 1,774 um
   * - TM2.bR, closest long run
     -
     - 5.000 um
   * - board driver edge, slow
     -
     - 2.538 ns against 3.5 ns
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20

Release run
-----------

``make signoff`` ran again on a clean clone of commit 4a799bf, which holds
that fix, with ``build/`` empty, in 32 min 56 s::

    build-replica                pass       41 s
    build-rosefinch              pass      434 s
    signoff-replica              pass      431 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL      734 s  SIGNOFF OPEN rosefinch (not signed off)
    check-chains ... handoff     pass      (all 13 steps)
    SIGN-OFF FAIL: 1 of 17 steps failed

The chip's step stays failed because it is open, not signed off. Every figure
in the table above came out the same, and the README declares release 1.0 at
this commit.

Not run in this command: CI's steps (a clean clone of the same commit passed
``.ci/run`` with 10 of 10 steps in 18 min 17 s), and the stricter antenna
deck (a copy of the kit's antenna rules that counts only diodes as protection).
