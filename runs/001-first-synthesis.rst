First synthesis and the register count
======================================

The replica was synthesized at the slow corner with both register counts, to
set ``NUM_REGS`` by the rule of the specification: the value whose replica cell
count is nearest 8,500, as long as the rotated chain segment L keeps the
resync within budget.

.. list-table::
   :header-rows: 1

   * - NUM_REGS
     - Cells
     - Cells without buffers
     - Flops
     - Core-gate flops C
     - L
     - Worst resync, 1,036 + L
     - Estimated slack
   * - 16 (RV32E)
     - 9,420
     - 8,507
     - 1,330
     - 1,160
     - 290
     - 1,326
     - +0.23 ns
   * - 32 (RV32I)
     - 12,282
     - 10,915
     - 1,842
     - 1,672
     - 418
     - 1,454
     - +0.20 ns

Both counts include the four clock gates and the two SRAMs. The shift
multiplexers of the chains written in the RTL are built from gates, about one
cell per flop, which is why both counts sit above the architecture's estimate.

We chose 16 registers. With 32 the replica is about 3,800 cells over the
estimate, with 16 about 900. Both meet the resync budget.

Not checked in this run: placed timing, equivalence and the bench.
