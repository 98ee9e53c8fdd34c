Board driver at the bidirectional pins
======================================

Sign-off's electrical check holds the board's driving cell at each
bidirectional port to that cell's own Liberty capacitance limit, against the
10 pF that the specification's limits put on every port. No kit cell drives
10 pF within its limit, so that item stays pending as a fault of the check.
The project's board transition check (``make check-board-transition``) stands
in: at every corner, the edge that the board's driver model gives at each
bidirectional pad pin must lie within the index range of that pad's input
tables (0.12 to 3.5 ns).

Its first run, with the board's driver taken to be a 16 mA pad like the chip's
own, failed at the slow corner::

    slow_1p08V_125C: 32 of 32 pins outside, largest 3.859 ns against 3.500 ns

A 16 mA pad gives 3.76 ns into 10 pF at the slow corner by its own table, and
the pin adds 0.29 pF. Input timing at those pins therefore rested on an
extrapolation. The constraints and the sign-off configuration now take the
kit's 30 mA pad as the board's driver, and the integration notes ask the board
for at least that drive.

.. list-table::
   :header-rows: 1

   * - Corner
     - 16 mA driver
     - 30 mA driver
   * - slow
     - 3.859 ns, 32 pins outside
     - 2.538 ns, none outside
   * - typical
     - 2.517 ns
     - 1.658 ns
   * - fast
     - 1.776 ns
     - 1.210 ns

The 30 mA pad's own limit is lower (0.67 pF at slow, against 2.19 pF for the
16 mA pad), so sign-off's pending item remains, with its reason in
``signoff/pending``.
