Metal-only ECO trial on release 2.1
===================================

We tried the metal-only ECO stage on release 2.1's routed databases before the
release, with ``make metal-trial`` (``THREADS=4``) on the layouts of the
record run, which equal the release run's (same ``final.def`` at both levels).
The changes leave the logic as it is, except for the metal revision:

- replica: spare_01's two inverters in series in front of ``_09356_/A``, an
  inverter on ``u_decode.pc_d_q[28]`` with 7.19 ns of setup slack
  (``trial/metal/replica_inverters.tcl``, picked by
  ``make metal-trial-pick-replica``);
- chip: metal revision 1 (``trial/metal/revision.patch`` and
  ``rosefinch_revision.tcl``, bit 8 of REVISION from ``u_low_0`` to
  ``u_high_0``) and spare_09's two inverters in front of ``_05956_/A``, with
  2.38 ns of slack. The chip reads the trial replica's views and GDS.

From the stage's reports::

    replica:  nets rerouted: 4 spare_01_low_0 spare_01_trial_middle spare_01_trial_out u_decode.pc_d_q\[28\]
              other nets moved by the router: 0
    chip:     nets rerouted: 5 _00240_ spare_09_low_0 spare_09_trial_middle spare_09_trial_out u_metal_revision.revision\[0\]
              other nets moved by the router: 16 _00045_ _00052_ ... net1071
    both:     cells added, removed or changed: 0; antenna violations in the layout: 0; diodes moved: 0

Device fill
-----------

The first comparison of the chip's GDS failed off the metal layers::

    FAIL cell rosefinch: instance of device_fill at r0 *1 1780,505 is only in the base
    FAIL cell rosefinch: instance of device_fill at r0 *1 690,405 is only in the trial
    FAIL 2 differences off metal

The GDS script kept its Activ and GatPoly fill out of the outline of every
instance of the top cell, and the routing's vias are instances there too, so
two vias that the trial moved shifted three fill squares. The fill now keeps
out of cell outlines alone (commit 1cd92c3), both GDS were streamed again,
and the comparison passes: 349 cells in base and trial, every shape off the
metal layers equal, 481 um2 of Metal3 and smaller areas on the other metals
changed, and 98 and 160 of about 23,000 metal fill instances moved with
the wires.

Sign-off of the trial
---------------------

Each trial configuration (``trial/metal/replica-metal.toml``,
``rosefinch-metal.toml``) includes its level's limits and a [frozen] table
against release 2.1's ``final.def`` of that level, keeping base layers, ports,
pins, pin order and outline. We ran the logic, timing, layout and deck groups,
and at the chip the bench and gate-level runs as well, since those read
REVISION; coverage and mutants were not run on the trial, whose RTL differs
from the release's in one constant only.

.. list-table::
   :header-rows: 1

   * - Item
     - Replica trial
     - Chip trial
   * - cells added, removed, resized, moved (frozen figures)
     - 0, 0, 0, 0
     - 0, 1 (see below), 0, 0
   * - nets rerouted (frozen)
     - 4
     - 22
   * - frozen (base_layers, ports, pins, pin_order, outline)
     - pass
     - pass
   * - equiv, rtl
     - pass, pass (against the release's RTL)
     - pass, pass (against the patched RTL, metal revision 1)
   * - routing, antenna, DRC, LVS
     - pass, pass, pass, pass
     - pass, pass, pass, pass
   * - setup, hold (sign-off)
     - +0.916, +0.111 ns
     - +0.894, +0.074 ns
   * - bench and gate-level runs
     - not run
     - pass (12 runs on the RTL, 24 on the synthesized and final netlists,
       REVISION read as 0x0000_0121)
   * - electrical
     - pass
     - the chip's 'tool:' row (64 board-facing pins, as at the release)
   * - strict antenna deck (``make metal-trial-antenna``)
     - pass: 173 gates at half the limit or more, worst metal ratio 199.2, no via ratio at 10
     - pass: 438 gates at half the limit or more, worst 199.2 (in the trial replica), no via ratio at 10

The router moved 16 neighbouring nets at the chip to route the five touched
ones, all in the south strip next to spare_09 and the revision row. The stage
counts them and refuses none; they are metal alone and the [frozen] table
counts them in nets_rerouted. No net needed a diode, so the path that moves a
group's diode onto a net was not exercised by the trial; the stage's two fault
edits (a created cell, an untouched net's wires removed) stop it as they must
(``make metal-eco-fault``).

The frozen check's figures at the chip count one cell removed, against the
trial's goal of none. Its own instance lists of start and trial (every
instance with its cell, place and orientation) are equal line for line, and
base_layers reads no change: the count takes ``u_metal_revision.u_low_0``,
whose one pin is open once bit 8 has moved to the tie-high cell, as removed.
The item stands in ``tb/pending`` as a fault of the check
(``rosefinch-metal:goals:cells_removed``), with the stage's own comparison of
every cell and the GDS comparison standing in. The chip trial's electrical
item is the chip's 'tool:' row, listed for the trial too.
