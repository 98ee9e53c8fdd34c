Flat timing: every net annotated, and the pin skew between two clocks
=====================================================================

The flat timing script reads the chip's final netlist with the replica's for
each of the three instances and each level's parasitics from its whole
sign-off run. Its first run on the routed chip left drivers unannotated and
did not fail on them::

    154 drivers without parasitics

They sat on 56 special nets of the chip that the extractor leaves out: 52 pad
nets without wires (port, pad cell pin and bond pad pin overlap) and the four
supplies. Each session now counts the unannotated drivers with the timer's own
report, gives the wireless special nets an empty entry, counts again and fails
on any driver left. A second damaged input (one net taken out of the replica's
parasitics) is seen to fail.

With the rotate and copy budgets fixed (runs 007 and 008), setup met, and the
first fully annotated run missed hold by 1 ps::

    FAIL hold func fast: WNS -0.001 ns, 1 endpoint
    u_replica_a/u_capture.bus_ad_q[7] -> u_replica_a/u_copies.bus_ad_q[7]

The same path had +0.190 ns in the replica alone. The top lines up the
replicas' ``clk`` and ``bus_clk`` pins on average over the three replicas only,
and at replica A the two stood 0.14 ns apart at the fast corner (0.16 ns at
slow). The replica's constraints now give paths between its two clocks 0.2 ns
more setup and hold uncertainty, and the chip's stages rerun when the
replica's views change, which they had not.

.. list-table:: Flat timing of the final layouts (``make check-flat-timing``)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS after
   * - func slow
     - -0.485 ns (76 ends)
     - +0.482 ns
     - +0.252 ns
   * - func fast
     - met
     - +6.169 ns
     - +0.076 ns
   * - resync slow
     - -0.087 ns
     - +0.482 ns
     - +0.252 ns
   * - resync fast
     - met
     - +6.179 ns
     - +0.076 ns
   * - shift slow
     - met
     - +16.627 ns
     - +0.252 ns
   * - shift fast
     - met
     - +24.335 ns
     - +0.076 ns

Every driver is annotated in every mode and corner. The figures after are from
the layouts and sign-off runs of 21:16 (replica) and 21:53 (chip).
