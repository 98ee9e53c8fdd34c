Chip back end and its first whole sign-off
==========================================

The chip top was taken through its clock tree, routing, fill, seal ring and
GDS around the routed replica, and the whole sign-off ran on the layout of
15:35 and the GDS of 15:41 (commit of the chip back end).

::

    SIGNOFF FAIL rosefinch: 21 checks pass; failed: design, mutants, gatesim,
    equiv, rtl, crossings, drc, electrical, levels, record

Placement first missed 10 ns on the rotate enable, which fans out inside each
replica to about 1,550 chain-mux selects and the core clock gate: WNS
-0.627 ns, TNS -1.584 ns in func with ideal clocks. The replica's constraints
hold rotate constant in func and resync, so that fan-out is timed only at the
40 ns shift period. The clock plan now clocks the sequencer's rotate register
early, at the replicas' pin arrival plus 0.12 ns, which meets sign-off. The
lasting fix belongs in the replica (time rotate at 10 ns there, or register
it inside), and is open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - placement, ideal clocks
     - -0.627 ns
     - not judged
     - flag path on ``bus_clk`` now +7.46 ns
   * - clock tree
     - -0.005 ns
     - 0
     - replica pins aligned at 1.42 to 1.47 ns
   * - routing, extracted
     - 0 (+0.074 ns)
     - 0 (+0.029 ns)
     - router DRC 0, antennas 0, 1,240 diodes

The sign-off failures, and what followed:

- drc: fill rules (AFil.c1, GFil.d, GFil.j, M2Fil.h, M4Fil.h) and two TopMetal1
  rules at the corner supply wires. The GDS step now keeps the corner wires
  inside the corner cells' metal, adds a second Metal2 and Metal4 fill pass
  over the replicas and an own device fill. DRC with density and LVS then
  passed on the final GDS (``--only drc,lvs``).
- design and mutants: the pad cells, listed as macros for their LEF, need
  simulation models; the kit's input pad has an inout pin that the mutated
  bench cannot build. The project now gives its own pad models.
- gatesim: the SRAM wrappers' assertion fired before reset from a random
  start. It now starts at the first reset.
- equiv and rtl: the 70 bond pads exist only in the layout. Open.
- crossings: 618 crossings had no entry. After the SPI and reset entries, two
  items remain open (the chip-select synchronizer behind its chain mux, and the
  reset check through the test-mode bypass).
- electrical: the board's driver model at each bidirectional port is held to
  its own 2.19 pF limit against the 10 pF board load. Open, as a fault of the
  check.
- levels and record: the replica's run and a recorded row were missing.

Utilisation on the final layout is 53.4% of the chip core against the 52%
target. Power on the workload is 13.87 mW.

The final whole run, after those fixes and with the replica signed off:

::

    SIGNOFF OPEN rosefinch: 26 passed; open: equiv, rtl, crossings, electrical

DRC with density, LVS, slack (+0.074 ns setup, +0.029 ns hold), clocks,
electrical limits other than the board driver, mutants (29 of 30, 18 of 20),
gatesim (24 of 24), coverage, IR, power (13.87 mW) and levels pass. The four
open checks stand in ``signoff/pending`` with their reasons.

The project's layout checks on the final chip: TM2.bR passes with the closest
long run exactly 5.000 um apart; separation 39.84 um with all three replicas
R0; utilisation 53.39%, within two points of the target; no SDC sets a
clock-path slew limit. The electromigration check fails because 59 TopMetal
segments of sign-off's current file match no shape of the DEF; the matched
ones are at most 12.3% of their limits.

Flat timing across both levels (``make check-flat-timing``, both final
netlists and parasitics) disagrees with sign-off's timing through the
replica's views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat setup WNS
     - Flat hold WNS
     - Chip through views
   * - func
     - slow
     - -0.485 ns (76 ends)
     - +0.246 ns
     - +0.074 / +0.247 ns
   * - func
     - fast
     - +5.927 ns
     - +0.012 ns
     - +5.756 / +0.029 ns
   * - resync
     - slow
     - -0.086 ns (1 end)
     - +0.246 ns
     - +0.231 / +0.247 ns
   * - shift
     - slow
     - +14.495 ns
     - +0.246 ns
     - +15.080 / +0.247 ns

The func misses all start at the sequencer's rotate register and end in the
replicas' pipeline flops through the chain-mux selects: the early clock that
the chip gives that register meets the replica's view but not the flat
paths, since the replica's own constraints hold ``rotate`` constant in func.
The resync miss is the copy path from one replica's data SRAM read register
to another's ``A_BIST_MEN``. Both stay open (``signoff/pending``), and the
fix for the first is to time ``rotate`` at 10 ns in the replica.
