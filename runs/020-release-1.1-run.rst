Release 1.1 run: make signoff from a clean checkout
===================================================

``make signoff`` ran on a clean clone of commit cd17320, with ``build/``
empty, in 88 min 51 s. It rebuilt release 1.0's replica and chip, ran
their whole sign-off and checks, then built release 1.1's ECO on release
1.0's routed chip, ran its whole sign-off, its own checks, its scrub runs,
both sets of exit criteria and the hand-off of all three levels::

    build-replica                pass       51 s
    build-rosefinch              pass      506 s
    signoff-replica              pass      581 s  SIGNOFF PASS replica
    signoff-rosefinch            FAIL      877 s  SIGNOFF OPEN rosefinch (not signed off)
    check-chains                 pass        0 s
    check-scan-shift             pass        9 s
    check-four-state             pass        1 s
    check-floorplan              pass        4 s
    check-flat-timing            pass       82 s
    check-tm2-spacing            pass        2 s
    check-electromigration       pass       11 s
    check-separation-utilisation pass        2 s
    check-clock-slew             pass        1 s
    check-board-transition       pass        5 s
    check-pad-list               pass        0 s
    build-rosefinch-eco          pass      561 s
    signoff-rosefinch-eco        FAIL      959 s  SIGNOFF OPEN rosefinch-eco (not signed off)
    eco-checks                   pass      112 s
    eco-bench                    pass      109 s
    exit-criteria                pass      103 s
    eco-exit-criteria            pass     1187 s
    handoff                      FAIL      169 s
    SIGN-OFF FAIL: 3 of 22 steps failed

The three sign-off logs ended::

    SIGNOFF PASS replica: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN rosefinch (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rosefinch-eco (not signed off): 31 passed; open: electrical; not applicable: rebuilt, faults

The chip's and the ECO's steps read FAIL because only ``SIGNOFF PASS`` signs a
level off; each leaves the electrical 'tool:' row of ``signoff/pending`` open.

The hand-off step failed on release 1.1's level, on two faults of the
hand-off rules, not of the layout. The views that the chip's view script
writes carry the design's name, ``rosefinch``, so the copy of
``rosefinch-eco.lef`` found no file, and the timing sessions then linked the
level's name, which is no module. Both were fixed (commits 5521b0c and
79e743a, which change only the hand-off rules and scripts), and ``make
handoff`` ran again at 79e743a on the build of this run and passed in 3 min 44
s: 160 lines in the manifest, with release 1.1's views, netlist, GDS,
parasitics, constraints per mode and timing reports beside the two levels of
release 1.0. Its timing reports read release 1.1's chip at +0.184 ns of setup
at the slow corner in func, with the kit's cell Liberty that the flow reads,
against +0.386 ns at sign-off, which reads the platform's older copy (the
same difference as release 1.0's, listed in the README).
Release 1.0's figures equal those of its release run (setup +0.842 and +0.598
ns, hold +0.133 and +0.076 ns, utilisation 52.09%).

An earlier start of this run, on commit f2b0218, was stopped after its release
1.0 part: ``check-flat-timing`` failed because a folded make argument left a
space that split the command (``env: 'build/rosefinch': Permission denied``),
and ``scrub_stuck_bit`` on the netlist had been seen to stop at the
simulation checks' 600 s limit after its first scrub. Both were fixed before
cd17320: the arguments are stripped, and that one run has an hour (it took 967
s in a separate run).

.. list-table:: Figures of release 1.1's chip in this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, every mode, slow (sign-off)
     - +0.386 ns
   * - hold slack, every mode, fast (sign-off)
     - +0.076 ns
   * - flat timing across both levels, setup slow / hold fast
     - +0.111 ns / +0.076 ns
   * - utilisation (check)
     - 52.47%
   * - static IR drop, VDD and VSS
     - 0.0755% (0.906 mV), 0.0842% (1.01 mV)
   * - electromigration, worst segment
     - 14.71% of its limit (VSS, Metal1)
   * - cells added, removed, moved; nets rerouted
     - 1,054, 388, 0; 2,957
   * - cells after synthesis
     - 6,055
   * - coverage, mutants
     - 100% and 100%; 30 of 30 and 20 of 20
   * - power on the workload
     - 14.27 mW
   * - chains 4 and 5
     - 291 and 224 flops
