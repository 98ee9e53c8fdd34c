Replica placement and the technology LEF
========================================

The first placement of the replica (720 x 873.18 um, 231 rows, data SRAM at the
north-west, instruction SRAM below it with a 40 um channel) met setup in every
mode at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS
     - TNS
     - Worst setup slack
   * - func
     - 0
     - 0
     - +0.589 ns
   * - resync
     - 0
     - 0
     - +0.589 ns
   * - shift
     - 0
     - 0
     - +9.589 ns

Utilisation was 58.3% placed (146,643 um2 of cells). The worst path ran from
``bist_d_din[2]`` to the data SRAM's ``A_BIST_DIN`` over about 1.1 mm of wire.

The early sign-off on the placed DEF could not read it::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the technology and cell LEFs of the kit's flow platform, whose
TopVia1 rule has another name than the library copy that the flow had read.
Both the layout and synthesis now read the platform's LEFs. After that and the
replica's port budgets in its sign-off configuration, the early run passed its
constraints, exceptions and port budgets in all three modes (SIGNOFF PARTIAL,
30 of 30 sdc items).
