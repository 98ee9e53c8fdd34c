Strict antenna deck on both releases
====================================

The kit's antenna deck counts a gate as protected when any diode area sits
on its net, so a driver that only a higher metal joins passes. The stricter
copy (``make check-antenna-strict``, ``checks/antenna_strict.py``) gives a
gate a ratio of zero only where a diode of over 0.16 um2 is on its net, and
holds every other gate to Ant.b (metal, 200) and Ant.d (via, 20). A metal
ratio up to 220 may stand. The script runs the deck with both rules at half
their limit, so that the report also lists the gates between 100 and 200.

It ran once on each GDS, on the layouts of the whole sign-off runs of this
session (release 1.0 as rebuilt from commit 4a799bf, and the ECO of
``runs/018-eco-scrub.rst``):

.. list-table::
   :header-rows: 1

   * - GDS
     - Gates at 100 or more
     - Over 200
     - Over 220
     - Worst metal ratio
     - Worst via ratio
     - Time
   * - replica
     - 231
     - 0
     - 0
     - 197.9 (Metal4, at 430.0, 580.5 um)
     - under 10
     - 3 min
   * - release 1.0 chip
     - 531
     - 0
     - 0
     - 198.8 (Metal3, at 744.5, 1,412.4 um)
     - under 10
     - 14 min
   * - release 1.1 chip (ECO)
     - 529
     - 0
     - 0
     - 198.8 (Metal3, at 744.5, 1,412.4 um)
     - under 10
     - 14 min

No gate of either release exceeds 200, so neither release has a ratio over
220 to fix. The ten worst gates lie at the same places in both chips, and the
ECO's list holds two gates fewer than release 1.0's. Which listed gates belong
to the ECO's new cells was not checked one by one.

``make check-antenna-strict-fault`` holds the replica's GDS to a metal ratio
of 150 and must fail: it reported 74 gates over 150.
