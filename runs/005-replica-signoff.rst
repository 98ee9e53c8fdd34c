First whole sign-off of the replica
===================================

The replica was taken through the clock tree, routing, fill and GDS, and the
whole sign-off ran on the final layout (commit d0f251e, 420 s on 4 cores).

::

    SIGNOFF FAIL replica: 24 groups pass; failed: bench, coverage, mutants, gatesim, record

Layout and timing groups all pass: DRC (862 rules, extra rules included),
LVS, routing, antenna, slack, electrical, clocks, sdc, crossings, equivalence,
power and IR.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Worst setup slack
     - +1.039 ns
     - +1.690 ns
     - +2.017 ns
   * - Worst hold slack
     - +0.428 ns
     - +0.244 ns
     - +0.143 ns

Clock skew 0.097 ns, port skew 0.061 ns (limit 0.5), clock slew 60 ps at the
typical corner (limit 150), utilisation 60.6% of the block, power 3.04 mW on
the workload, IR drop 0.009%.

Two fixes came out of the first whole run, which had failed sdc and crossings
as well:

- Port delays now count from the mean clock arrival at the registers. Before,
  sign-off read the bus inputs at 15.2 ns against the 16.2 ns budget, since
  the tree's 1 ns latency was not counted.
- ``clk`` and ``bus_clk`` are declared related clocks: ``bus_clk`` is ``clk``
  with every second pulse gated.

Hold at the SRAMs' BIST data pins (0.82 ns against a 0 ns minimum input delay)
is repaired inside the replica with delay cells, so the top needs none.

The remaining failures are the bench's ``march`` and ``flag_phases`` runs,
which also fail on the RTL; coverage and mutants, which need every run to
pass; and ``record``, which needs a row in ``runs/signoff.csv``.

A later whole run, with the bench's new checks for the surviving mutants,
ended ``SIGNOFF PASS replica: 28 passed``: mutants 28 of 30 over all modules
and 16 of 20 in control logic, gatesim 24 of 24, and the same timing, DRC and
LVS figures. Its figures are the replica's rows in ``runs/signoff.csv``.
