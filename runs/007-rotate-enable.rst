Rotate enable timed at 10 ns in the replica
===========================================

Flat timing of the chip's first routed layout (commit c6e9218, both levels'
final netlists with the parasitics of their whole sign-off runs) missed setup
in func at the slow corner::

    FAIL setup func slow: WNS -0.485 ns, 76 endpoints
    worst: u_recovery_sequencer.state_q[45] -> u_replica_b/u_memory.result_w_q[4]

The replica's constraints held ``rotate`` at 0 in func and at 1 in resync, so
its fan-out to about 1,550 chain-mux selects and the core gate's enable was
timed only in shift, at 40 ns. The sequencer switches it at full speed at the
start and end of every rotation. The chip met sign-off only because its clock
plan clocked the rotate register early, which the replica's views allowed but
the flat netlist did not.

Fix (commit d0e9fdd and the chip flow after it):

- ``rotate`` is free in the replica's func mode, with the top's 4 ns share of
  the period as its input delay, so repair builds the fan-out to 6 ns.
- The replica's placement no longer buffers ``rotate`` by hand, since it is
  no longer under case analysis in func.
- The chip's clock plan clocks the rotate register with the other top
  registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - replica, paths from ``rotate``, func slow (flow's final timing)
     - timed at 40 ns only
     - +1.382 ns
   * - flat timing, func slow
     - -0.485 ns, 76 ends
     - +0.492 ns (gpio output of replica C), no rotate path among the worst
   * - chip sign-off setup, func slow
     - +0.074 ns
     - see the closing run

The flat figure is from ``make check-flat-timing`` on the layout of commit
6ca7bfe with the chip's sign-off parasitics of that layout.
