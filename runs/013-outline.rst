Outline at 52% utilization
==========================

At the RTL freeze the die was 2,960 x 1,748 um (5,174,080 um2) and the cells
and SRAMs took 53.39% of the core (``make check-separation-utilisation``), so
the die lay below the outline band that the specification's limits now set,
5,225,000 to 5,286,000 um2.

52% of 1,224,900 um2 asks for a core of 1,051.8 um on the 2,239.68 um width,
278 rows, where the floorplan had 271. The seven rows went to the south strip
(39 rows, 147.42 um), at the top level alone, so the replica stayed as it was.
The utilisation check now holds 52% to half a point, and its damaged input
adds 5 rows (19 um) instead of 100.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core rows (south strip, replicas, north strip)
     - 271 (32, 231, 8)
     - 278 (39, 231, 8)
   * - core
     - 2,239.68 x 1,024.38 um
     - 2,239.68 x 1,050.84 um
   * - die
     - 2,960 x 1,748 um, 5,174,080 um2
     - 2,960 x 1,774 um, 5,251,040 um2
   * - utilisation
     - 53.39%
     - 51.97% (cells 563,451 um2, SRAM 659,708 um2)
   * - replica separation
     - 39.84 um
     - 39.84 um

The figures after are from the layout of commit 6ca7bfe; the closing run gives
the final ones.
