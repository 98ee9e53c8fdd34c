Copy enables on the replica-to-replica budget
=============================================

The same flat timing run missed setup in resync::

    FAIL setup resync slow: WNS -0.087 ns, 1 endpoint
    u_replica_a/u_dsram_read.data_q[7] -> u_replica_c/u_dsram.u_macro/A_BIST_MEN

During the copy the top compares the source's word with the other healthy
replica's and decides the target's ``bist_d_men`` and ``bist_d_wen`` in the
same cycle. The path runs from one replica's BIST read register through the
top's compare into another replica's macro. The replica's constraints took
those pins as top inputs at 4 ns, so each replica spent up to 6 ns inside on a
path whose two ends and middle had to share 10 ns.

Fix (commit d0e9fdd): ``bist_i_men``, ``bist_i_wen``, ``bist_d_men`` and
``bist_d_wen`` take the replica-to-replica budget, a 7 ns input delay like the
BIST data, so each replica keeps 3 ns at its end and the top 4 ns. The plan's
section on paths between replicas gives the split. Registering the compare at
the top was not needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - replica, worst setup at ``bist_*_men`` and ``bist_*_wen``, slow
     - not the worst path (4 ns budget)
     - +0.902 ns (``bist_i_wen``)
   * - flat timing, copy paths, resync slow
     - -0.087 ns
     - +1.721 ns
   * - resync time, bench
     - 1,326 cycles
     - 1,326 cycles (unchanged)
