Spare groups and the chip's pad cones
=====================================

Release 2.1's RTL adds 8 spare flops to each replica and 8 to the top, and
the layout adds the spare gate groups after global placement. We ran both
levels to their final layout three times: the release 2.1 RTL with release
2.0's placement scripts, the same with the chip's pad cone fixed, and with the
spare groups as well (``make finish-replica views-replica finish-rosefinch``
with ``THREADS=4``; the last one is the layout of the release run).

Pad cones
---------

The first run missed setup at the chip's placement by 4.715 ns. The worst
path ended at ``bus_ad[1]`` and ran from replica A's port through a chain of
long-wire buffers to the pad's voter, which placement had put at the east end
of the south strip, 2 mm from its pad::

     2    0.129    0.669    0.637    5.031 v max_length1809/X (sg13g2_buf_1)
     1    0.092    0.480    0.715    5.746 v max_length1810/X (sg13g2_buf_1)
     2    0.120    0.621    0.722    6.468 v max_length1811/X (sg13g2_buf_1)
     3    0.390    5.254    3.965   12.102 v _07813_/Y (sg13g2_nand3_1)

The placement script moves every cell of a pad's cone under its pad. A voter
whose output a disagreement compare of another pad reads lies in two cones,
and the loop let the last cone win. Synthesis of the new RTL ordered the cells
so that this happened to ``bus_ad[1]``. The script now keeps a cell on a
pad's own net under that pad and gives any other cell to the first cone that
reaches it. The clock tree stage's repair of that path was taken back, and the
routing stage closed it by sizing up about 200 cells and adding hold
buffers, which took the top's cells from release 2.0's 104,134 to
110,276 um2 (52.16% before any spare group).

Groups
------

The groups are laid out region by region (the plan's Spare groups section):
25 in the replica (12 south of the SRAM stack, 10 east of it, 3 in the
channel between the SRAMs) and 29 at the top (17 in the south strip, 12 in
the north strip). From the place logs::

    spare group: 10 cells, 23 inputs and a diode on 3 tie cells, 32.16 um of row
    spare groups: 25, row points out of reach: 0
    spare group: 10 cells, 22 inputs and a diode on 3 tie cells, 31.20 um of row
    spare groups: 29, row points out of reach: 0

The top's spare flops moved up to 514 um from where global placement put
them, to free groups in the middle of the south strip, and the replica's up to
122 um. They sit on chain positions with timing slack to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - Replica setup / hold (ns)
     - Chip placement WNS (ns)
     - Chip setup / hold (ns)
     - Utilization
   * - release 2.0 RTL and scripts
     - +0.931 / +0.128
     - 0 (+0.488)
     - not run
     - 51.81% (release run)
   * - release 2.1 RTL, no spares, old pad cones
     - +0.961 / +0.119
     - −4.715
     - +0.247 / +0.075
     - 52.16%
   * - the same, pad cones fixed
     - +0.961 / +0.119
     - 0 (+0.401)
     - +0.308 / +0.073
     - 51.86%
   * - spares and pad cones fixed
     - +0.969 / +0.119
     - 0 (+0.386)
     - +0.817 / +0.073
     - 52.31%

Setup and hold are the finish stages' worst slacks at the slow and fast
corners, and utilization is the finish stage's figure or the project's check. The spares take 14,352 um2
of the chip with the spare flops and revision ties, 0.50 points, and leave it
inside 52% within half a point, so the outline stays. The largest distance
from a logic cell to a group is 94.0 um in the replica's final layout and
96.2 um in the chip's, and the floorplan check holds both on the placed and
the final layouts. The sign-off record runs of this layout gave the replica
``SIGNOFF PASS`` (setup +0.916, hold +0.111 ns) and the chip ``SIGNOFF OPEN``
on the electrical 'tool:' row alone (setup +0.871, hold +0.074 ns).

Spare cells and their tie nets are equal in the placed and final layouts at
both levels, so no repair step moved or rewired them. The electrical check of
both sign-off runs passed every tie net at 8 loads or fewer.
