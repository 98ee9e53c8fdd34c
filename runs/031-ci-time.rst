CI time with the ECO's group
============================

Release 2.2 adds a fifth group to CI: ``make eco-source`` and the lock, design
and bench of ``signoff/rosefinch-eco.toml`` on the patched copy. It also adds
the chip's equivalence target on the placed chip to the flow group. A clean
clone of 2866223 (whose CI files equal the release's), run by ``.ci/run``
with an empty HOME on an otherwise idle machine, passed its 18 steps in
1,158 s (19 min 18 s). A first clone of b130923, while the hand-off and bench
simulations ran beside it (load up to 32 on 15 cores), took 1,171 s.

Cause of the time
-----------------

The chip's sign-off run is still the longest group, and within it the mutant
check (1,156 s). Its build ended about 2 minutes in, and its runs without a
mutant, each made twice, ended 6 minutes in, the scrub bench's
``scrub_conflicts`` taking about 2 minutes a run in the mutant build. The one
surviving mutant (90) then runs every run of both benches one after the
other, 13 minutes. The replica's run took 1,076 s beside it.

Fix
---

Every group but the chip's now runs at a lower priority (``renice -n 10``),
so that the chip's runs take the cores first and the other groups fill the
cores that the chip's mutants leave. With the ECO's group and the chip's
equivalence added, the run ended 64 s sooner than release 2.1's on the same
machine.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1 (8a138c7)
     - Release 2.2 (2866223)
   * - chip sign-off (bench, coverage, mutants)
     - 1,221 s
     - 1,158 s
   * - replica sign-off
     - 948 s
     - 1,076 s, lower priority
   * - scrub runs and proofs
     - 350 + 69 s
     - 421 + 68 s, lower priority
   * - flow
     - about 230 s
     - 267 s with the chip's equivalence, lower priority
   * - ECO's copy, lock, design, bench
     - (none)
     - 150 s, lower priority
   * - whole CI
     - 1,222 s, 15 steps
     - 1,158 s, 18 steps

Nothing was dropped. The margin under 20 minutes is 42 s on this machine; a
slower machine can take more, since the chip's mutant check alone is
1,156 s.
