Runs
====

One row per run that reached a stage. Slack is the worst at the slow corner
for setup and at the fast corner for hold, over all modes, with ideal clocks
before the clock tree. The record named in the last column gives the reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - replica
     - synthesis, NUM_REGS 16 and 32
     - +0.23 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 141,709 (16)
     - 001-first-synthesis
   * - replica
     - placement
     - 0 (+0.589)
     - 0
     - -0.747 (before repair)
     - not run
     - not run
     - 146,643
     - 002-replica-placement
   * - rosefinch
     - placement, replica views estimated
     - -1.602
     - -2.787
     - not run
     - not run
     - not run
     - 86,785 (shared logic)
     - 003-top-placement
   * - replica
     - GDS, whole sign-off
     - 0 (+1.039)
     - 0
     - +0.143
     - 0
     - 0
     - 156,870
     - 005-replica-signoff
   * - replica
     - GDS, whole sign-off PASS
     - 0 (+1.039)
     - 0
     - +0.143
     - 0
     - 0
     - 158,051
     - 005-replica-signoff
   * - rosefinch
     - placement, routed replica views
     - -0.627
     - -1.584
     - not judged
     - not run
     - not run
     - 92,191 (shared logic, final)
     - 006-chip-signoff
   * - rosefinch
     - GDS, whole sign-off
     - 0 (+0.074)
     - 0
     - +0.029
     - 0
     - 0
     - 92,191 (shared logic)
     - 006-chip-signoff
   * - replica
     - GDS, whole sign-off PASS (rotate and copy budgets, clock-pair margin)
     - 0 (+0.842)
     - 0
     - +0.133
     - 0
     - 0
     - 157,327
     - 007, 008, 009
   * - rosefinch
     - GDS, whole sign-off OPEN (electrical, a fault of the check)
     - 0 (+0.598)
     - 0
     - +0.076
     - 0
     - 0
     - 102,280 (shared logic)
     - 010 to 015
   * - rosefinch-eco
     - ECO stage, first RTL of the scrub, repair at 0.3 ns of setup in hand
     - -0.579
     - -3.505
     - 0
     - 0
     - 0
     - 109,407 (top cells, utilisation 52.7%)
     - 018-eco-scrub
   * - rosefinch-eco
     - ECO stage, strobes counted a cycle late, stop a cycle after the cap
     - 0 (-0.929 before repair on extracted wires)
     - 0
     - 0
     - 0
     - 0
     - 104,404 (top cells)
     - 018-eco-scrub
   * - rosefinch-eco
     - GDS, whole sign-off (electrical, a fault of the check)
     - 0 (+0.386)
     - 0
     - +0.076
     - 0
     - 0
     - 111,355 (shared logic)
     - 018, 020
   * - rosefinch, rosefinch-eco, replica
     - GDS, strict antenna deck
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 gates over 200
     - unchanged
     - 019-antenna-strict
   * - replica, rosefinch, rosefinch-eco
     - GDS, release run with the power window and the scrub's netlist runs
       and proofs (chips OPEN on electrical, a fault of the check)
     - 0 (+0.842, +0.598, +0.386)
     - 0
     - +0.133, +0.076, +0.076
     - 0
     - 0
     - 157,327, 102,276, 111,355
     - 021-scrub-verification-power-window
   * - replica
     - GDS, whole sign-off with the register-group gates (PASS, 13.21 mW)
     - 0 (+0.930)
     - 0
     - +0.124
     - 0
     - 0
     - 152,239
     - 023-clock-gating
   * - rosefinch
     - GDS, whole sign-off with the top's gates (port skew in shift, bus
       output hold, 47.53 mW)
     - 0 (+0.510)
     - 0
     - -0.027
     - 0
     - 0
     - 112,470
     - 023-clock-gating
   * - rosefinch
     - GDS, whole sign-off after the SPI shift clock and pad hold fixes
       (M2Fil.h density, 47.59 mW)
     - 0 (+0.339)
     - 0
     - +0.073
     - 0
     - 1 (density)
     - 111,243
     - 023-clock-gating
   * - replica, rosefinch
     - GDS, release run of 684046d (chip OPEN on electrical, a fault of the
       check; the scrub's netlist runs again at 6a8963c)
     - 0 (+0.930, +0.339)
     - 0
     - +0.124, +0.073
     - 0
     - 0
     - 152,239, 111,243
     - 024-release-2.0-run
   * - replica, rosefinch
     - routed, release 2.1 RTL without spares (chip pad cones as before)
     - 0 (+0.961, +0.247)
     - 0
     - +0.119, +0.075
     - 0
     - 0
     - 152,542, 110,276 (finish stage)
     - 025-spare-groups
   * - replica, rosefinch
     - routed, spare groups and pad cones fixed (release 2.1 layout)
     - 0 (+0.969, +0.817)
     - 0
     - +0.119, +0.073
     - 0
     - 0
     - 155,544, 114,182
     - 025-spare-groups
   * - replica-metal, rosefinch-metal
     - metal-only trial, routed and streamed (chip electrical 'tool:' row and
       the frozen count of the open tie cell pending)
     - 0 (+0.916, +0.894)
     - 0
     - +0.111, +0.074
     - 0
     - 0
     - 155,544, 114,182
     - 026-metal-only-trial
   * - replica, rosefinch
     - GDS, release run of de98304 (chip OPEN on electrical; flat timing
       check fixed in 717e29b and run again on that build)
     - 0 (+0.916, +0.871)
     - 0
     - +0.111, +0.074
     - 0
     - 0
     - 155,544, 114,182
     - 028-release-2.1-run
   * - replica, rosefinch
     - GDS, release run of 8a138c7 (chip OPEN on electrical, every other step
       passing)
     - 0 (+0.916, +0.871)
     - 0
     - +0.111, +0.074
     - 0
     - 0
     - 155,544, 114,182
     - 028-release-2.1-run
   * - rosefinch
     - metal-only diode step on a scratch edit of release 2.1's chip, routed
       (not streamed by make; strict deck equal to release 2.1's)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 114,182
     - 029-diode-step
   * - rosefinch-eco
     - release 2.2 ECO, GDS; first whole sign-off FAIL on coverage and mutants
       (release 2.1's bench), electrical and cells_removed
     - +0.667
     - 0
     - +0.074
     - 0
     - 0
     - 114,182
     - 030-release-2.2-eco
   * - rosefinch-eco
     - release 2.2 ECO, GDS; whole sign-off with the bench patch, OPEN on the
       electrical and cells_removed 'tool:' rows
     - +0.667
     - 0
     - +0.074
     - 0
     - 0
     - 114,182
     - 030-release-2.2-eco
   * - replica, rosefinch, rosefinch-eco
     - GDS, release run of ea88d35 (release 2.1 rebuilt, the release 2.2 ECO
       made on it; both chips OPEN on their 'tool:' rows, every other step
       passing)
     - 0 (+0.916, +0.871, +0.667)
     - 0
     - +0.111, +0.074, +0.074
     - 0
     - 0
     - 155,544, 114,182, 114,182
     - 032-release-2.2-run
   * - replica, rosefinch
     - GDS with the replica's GPIO output delay derived from the internal bus
       clock (16.3 ns); the replica's sign-off timing and the chip's
       parasitics, electrical and slack groups only
     - 0 (+0.847, +0.406)
     - 0
     - +0.088, +0.078
     - not run
     - not run
     - not measured
     - 034-gpio-budget-and-pin-limits
   * - replica, rosefinch
     - GDS, release run of 06c0a63 (release 2.3, a new layout at both
       levels; the chip OPEN on its 'tool:' row, the electrical limits
       check failing on the bidirectional pads, every other step passing)
     - 0 (+0.847, +0.406)
     - 0
     - +0.088, +0.078
     - 0
     - 0
     - 156,080, 115,984
     - 035-release-2.3-run
