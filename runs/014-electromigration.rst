Electromigration on the chip
============================

The project's electromigration check judges each segment of sign-off's
current files against the technology LEF's DC limit. On the first routed chip
it failed::

    FAIL 59 segments on TopMetal1-TopMetal2 match no shape

The 59 were TopVia2 arrays of the chip's own grid, where a TopMetal1 stripe
crosses a TopMetal2 strap, in the core rows below and above the replicas. The
solver joins each array to grid nodes just outside its box (0.12 to 3.3 um),
so neither end of the segment lay in a via. Such a segment now goes to the
array that overlaps the shapes of both its nodes, within 10 um. A segment that
matches nothing still fails, and a damaged current file with one via segment
moved off the grid is seen to fail.

.. list-table:: Worst segment per rail, final layouts
   :header-rows: 1

   * - Level and rail
     - Before
     - After
   * - chip VDD
     - 59 segments not judged
     - 9.90% of the limit (Metal1)
   * - chip VSS
     - 59 segments not judged
     - 14.77% of the limit (Metal1)
   * - replica VDD
     - 2.65% (Metal1)
     - 2.20% (Metal1)
   * - replica VSS
     - 4.50% (Metal1)
     - 2.69% (Metal1)

The I/O supplies get no current file from sign-off and are listed as not
judged. The figures after are from the chip's sign-off run of 21:53.
