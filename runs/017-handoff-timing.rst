Hand-off timing reports
=======================

``make handoff`` in the closing run (clean checkout of 86b6010) wrote one
timing report per level, mode and corner into ``build/handoff/LEVEL/timing/``
from the final netlist, that corner's sign-off parasitics and the level's
constraints, with a manifest of 107 files, their sizes, SHA-256 and the
commit. The worst slack over all clocks of each report:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - replica
     - func
     - slow
     - +0.779
     - +0.390
   * - replica
     - func
     - typ
     - +1.483
     - +0.220
   * - replica
     - func
     - fast
     - +1.871
     - +0.111
   * - replica
     - resync
     - slow
     - +0.779
     - +0.390
   * - replica
     - resync
     - typ
     - +1.483
     - +0.220
   * - replica
     - resync
     - fast
     - +1.871
     - +0.111
   * - replica
     - shift
     - slow
     - +9.779
     - +0.390
   * - replica
     - shift
     - typ
     - +10.483
     - +0.220
   * - replica
     - shift
     - fast
     - +10.871
     - +0.111
   * - rosefinch
     - func
     - slow
     - +0.564
     - +0.252
   * - rosefinch
     - func
     - typ
     - +4.400
     - +0.141
   * - rosefinch
     - func
     - fast
     - +6.428
     - +0.076
   * - rosefinch
     - resync
     - slow
     - +0.564
     - +0.252
   * - rosefinch
     - resync
     - typ
     - +4.400
     - +0.141
   * - rosefinch
     - resync
     - fast
     - +6.428
     - +0.076
   * - rosefinch
     - shift
     - slow
     - +16.682
     - +0.252
   * - rosefinch
     - shift
     - typ
     - +21.685
     - +0.141
   * - rosefinch
     - shift
     - fast
     - +24.348
     - +0.076

Port budgets of the chip in func at the slow corner (``ports.tsv``)::

    output  bus_ad[15:0] bus_ale bus_cs_n[1:0] bus_oe_n bus_we_n  bus_clk_out  8.0 ns  setup  4.229  hold 0.704
    input   bus_ad[15:0] bus_wait_n                                bus_clk_out  9.0 ns  setup  0.966  hold 6.055
    output  gpio[15:0]                                             bus_clk      9.0 ns  setup  0.564  hold 4.414
    input   gpio[15:0] irq[3:0]                                    bus_clk      9.0 ns  setup  5.706  hold 1.511
    output  spi_miso                                               spi_sck     45.0 ns  setup 47.114  hold 6.167
    input   spi_cs_n spi_mosi                                      spi_sck     40.0 ns  setup  4.373  hold 1.075
    output  bus_clk_out                                            clk          2.0 ns  no path

The 2 ns bound on ``bus_clk_out`` times no path, because that port is the
source of the generated clock ``bus_clk_out``: its edge reaches the board
budgets as that clock's latency instead. The replica's own reports time its
ports against the budgets of its constraints, not against the board.

These figures are the hand-off step's own timing (OpenSTA with the kit's
current cell Liberty). They lie within 10 to 70 ps of sign-off's, which reads
the flow platform's older copy of the same Liberty.
