Release 1.1: the scrub as an ECO on release 1.0's routed chip
=============================================================

The scrub (``scrub_timer``, registers 0x16 to 0x18, STATUS bit 13) was built as
a functional ECO. ``make eco`` applies the two patches of ``eco/`` to a copy of
the RTL, bench and constraints, synthesizes that copy, writes the ECO netlist
and applies it to release 1.0's routed chip database, then runs release 1.0's
own finish stage and GDS. The figures below come from the ECO layout that the
whole sign-off runs of this record read.

ECO netlist
-----------

The script compared the 1,912 input pins of every register, pad, block and
macro of the new synthesis with release 1.0's routed netlist. Random patterns
proposed the matches, and the SMT solver proved or refuted 16,382 of them
before use. From ``build/rosefinch-eco/netlist.rpt``::

    cells added: 816
    registers added: 59
    cells removed: 388 (and 0 diodes)
    endpoint pins compared: 1912
    pins moved to new drivers: 64

The 64 moved pins are the D pins of 36 sequencer bits, 17 BIST controller and
lane bits, 10 SPI register bits, and the ``gpio[10]`` pad's data input, where
chain 4 now ends in the scrub timer. Every other register kept its cone.

The first netlist missed this: 170 nets of release 1.0 shared one pattern,
because wide address decodes read as constant under random patterns, and a
match on patterns alone would have rewired them. Every match is now proved.

ECO stage
---------

Release 1.0's 9,160 cells were locked. The new cells were legalised beside
their fan-in and fan-out, in the south strip and, for the ``gpio[10]`` scan
output mux, in the north strip beside its pad. The 59 new registers took the
nearest leaf of the clock tree with room. Release 1.0's leaves hold 8 sinks
each, so 8 new leaf buffers were hung on the leaves' own parent nets, at the
same depth.

The first layouts failed in four ways, each fixed in the script or the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause and fix
   * - first RTL
     - setup -0.579 ns after repair, utilisation 52.7%, 397 rebuffer cells
     - the lanes' repair strobes come late in the cycle, and the scrub counted
       them and decided the cap in the same cycle. The timer now counts them a
       cycle later and stops a capped copy a cycle after the cap (review row 48)
   * - sign-off
     - 146 nets without parasitics, new registers named with bare brackets
     - the database keeps brackets of a name escaped. New names are escaped
       once timing is done, and nets of cells that repair moves are routed
       again
   * - ECO stage
     - ODB-0373 and ODB-0370 on do-not-touch nets and pads
     - an edit lifts release 1.0's mark for its own change and restores it
   * - finish stage
     - 16,510 supply pins on no net
     - the stage's own do-not-touch marks had reached VDD and VSS. All marks
       are restored to release 1.0's

Log lines of the final ECO stage and finish (``build/rosefinch-eco``)::

    new leaf buffers of the clock tree: 8
    nets whose wires were taken out: 596, nets to route: 1753
    eco_detailed_route func_slow: setup WNS -0.929 ns, TNS -9.932 ns
    eco func_slow: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS 0.000 ns, TNS 0.000 ns
    utilisation: top cells 104404 um2, replica cells and SRAMs 376870 um2 each, core 2353545 um2, 52.5%

.. image:: eco_area.png
   :alt: The changed area of the south strip: release 1.0's cells grey, the ECO's new cells red

Sign-off of the ECO
-------------------

``signoff run signoff/rosefinch-eco.toml`` with the frozen table against
release 1.0's routed chip:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1 ECO
   * - setup slack, every mode, slow
     - +0.598 ns
     - +0.386 ns
   * - hold slack, every mode, fast
     - +0.076 ns
     - +0.076 ns
   * - cells after synthesis
     - 5,638
     - 6,055
   * - top cell area
     - 102,276 um2
     - 111,355 um2
   * - power on the workload
     - 13.75 mW
     - 14.27 mW
   * - cells added, removed, moved, resized
     - none
     - 1,054, 388, 0, 0 (targets at most 1,200 added and 500 removed, none moved)
   * - nets rerouted
     - none
     - 2,957 (target at most 3,500)
   * - flat timing, setup slow and hold fast
     - +0.482 ns, +0.076 ns
     - +0.111 ns, +0.076 ns
   * - utilisation (check)
     - 52.09%
     - 52.47%
   * - static IR drop, VDD and VSS
     - 0.0642%, 0.0656%
     - 0.0755%, 0.0842%

The whole run (``runs/020-release-1.1-run.rst``) ended::

    SIGNOFF OPEN rosefinch-eco (not signed off): 31 passed; open: electrical; not applicable: rebuilt, faults

DRC, LVS, the power grid, IR drop, routing, antennas, the frozen table and the
ECO's targets, equivalence with the patched RTL (equiv and rtl), crossings,
gate-level simulation of the twelve runs from four start states, coverage
(100% of 1,040 lines and 624 branches, with the scrub's second bench) and
mutants (30 of 30, 20 of 20) passed, and so did every timing check. The
electrical item stays open on the same 'tool:' row as release 1.0's chip.

Not checked by sign-off: the scrub's two runs of the second bench on
netlists, since gate-level simulation takes only the design's own bench.
``scrub_stuck_bit`` ran on the final netlists in ``make eco-exit-criteria``.
