CI time: the bench's generated code
===================================

A clean clone of a8e0d49, run by ``.ci/run`` with an empty HOME on an idle
machine, took 58 min 53 s, and the machine's load stayed between 2 and 5 of 15
cores. The chip's group took 59 min (bench and coverage about 2,730 s each,
mutants 3,532 s) and the replica's 38 min, while a sign-off run spent about
33 s simulating. The time went into building the bench: each build compiled
19.6 MB of C++, 18.5 MB of it the testbench module, with one file of 10.0 MB
that took about 8 minutes on one core, and the mutant build took 34 minutes.

Cause
-----

The simulator inlines every task and function at every call site, and with
timing each inlined task that waits becomes part of the caller's coroutine.
The bench made 11,568 such calls. The SPI frame loop alone was copied into
about 715 places, through ``spi_read``, ``spi_write``, ``expect_register`` and
the tasks that call them, and the twelve runs sat in one initial block, a
single coroutine of about 5 MB. The simulator's metacomment that keeps a task
out of line does not serve here, since it refuses tasks that use module
variables, which every bench task does.

Fix
---

One process makes every register access and its comparison, and the tasks
only hand it the request and wait. Fifteen widely shared tasks run the same
way in processes of their own, the pacer is one permanent process, and each
run has its own initial block. The processes wait on one shared pair of call
and return counters, since a pair for each task made ``isa`` 50% slower. Every
run prints what it printed before and gives the same figures.

Built with the sign-off's own options and four jobs, one build after another:

.. list-table::
   :header-rows: 1

   * - Build
     - All C++
     - Testbench module
     - Compile
     - Total
   * - release 2.0 bench
     - 19.63 MB in 35 files
     - 18.46 MB, largest file 10.0 MB
     - 492.4 s
     - 501.8 s
   * - release 2.1 bench
     - 5.63 MB
     - 3.86 MB, largest file 0.94 MB
     - 25.5 s
     - 30.5 s

CI runs
-------

.. list-table::
   :header-rows: 1

   * - Clone
     - Chip's jobs
     - Chip's group
     - Replica's group
     - Scrub, flow
     - Whole run
   * - a8e0d49 (release 2.0)
     - 4
     - 59 min
     - 38 min
     - not recorded
     - 58 min 53 s
   * - 03380c7
     - 8
     - 1,278 s (bench and coverage ended at 200 s, mutants at 1,276 s)
     - 948 s
     - 419 s, 258 s
     - 21 min 18 s, 15 of 15 steps
   * - 8a138c7
     - 12
     - 1,221 s (mutants ended at 1,220 s)
     - 948 s
     - 419 s, 249 s
     - 20 min 22 s, 15 of 15 steps

The chip's mutant check runs both benches, the scrub's five runs included,
for every mutant that the first bench leaves standing, and the scrub's
``scrub`` and ``scrub_conflicts`` runs simulate four and five intervals of
2^20 cycles (21 and 27 s). In the last minutes of the 03380c7 run one process
was left, running those runs for the last mutants, so the chip's group sets
the time. The 03380c7 run shared the machine for its first nine minutes with
the hand-off steps of the release run, which took under three minutes of one
to four cores. The 8a138c7 run had the machine to itself.

Twelve jobs in place of eight gained under a minute, because the chip's
mutant check ends on one process. In the 8a138c7 run every mutant but one
was caught by 01:04, nine minutes in, and the last ten minutes ran the one
survivor (90, a term of the SPI command register's gate enable that the
frame's read request covers) through every run of both benches, one after
the other, in the mutant build, where the scrub's long runs take several times
their 21 and 27 s, and then through the check's own proof (which found the
mutant's netlist not equivalent with free inputs, frame 0). CI therefore takes
20 min 22 s, 22 s over the 20 minutes aimed at. A test that catches survivor
90 would end the check about ten minutes sooner; the bench's README gives why
no run within the interface specification's SPI timing shows it.
