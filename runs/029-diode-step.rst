Diode step of the metal-only stage
==================================

If layer changes leave a touched net over the antenna rule, the metal-only
ECO stage moves the nearest free spare diode off its tie net and onto that
net. The trial of release 2.1 never reached that step. We ran it once on
copies of release 2.1's routed databases, the chip with its ``io_views`` and
the replica with its views, taken from the main build into a build folder of
our own. Every run used ``THREADS=4``.

Cases that layer changes cure
-----------------------------

The router's rule gives a gate credit for the drain of the net's driver. Every
standard cell output in the kit has at least 0.2 um2 of diffusion, over the
0.16 um2 at which the limit rises from 200 to 3,200 and more. A driven net
can therefore only fail on a partial net below the top layer, and a bridge
cures that. A net fed from a replica port or a pad has no diffusion in the
rules, so all of its Metal5 counts against its gates at the top layer. The
router still kept each such net under the limit by moving wire down to
Metal3, and in one case to Metal1. The worst pin of each port or pad net
ended between 189 and 196:

.. list-table:: Scratch edits that the stage cured without a diode
   :header-rows: 1

   * - Level
     - Edit
     - Source
     - Metal3, Metal5 (um)
     - Worst ratio
   * - replica
     - spare_00_inv_0/Y to spare_21_inv_0/A, 1.3 mm apart
     - inverter
     - 8, 586
     - 487.8 against 12,648 with the drain's credit
   * - replica
     - spare_05_inv_0/A onto port ``bist_d_din[1]``
     - port
     - 286, 280
     - 195.5
   * - replica
     - ``gpio_in[15]`` through spare_22's inverters, one gate on the port net
     - port
     - 102, 233
     - 194.6
   * - chip
     - spare_16_inv_0/A onto the ``bus_ad[0]`` pad net
     - pad
     - 1,650, 392
     - 189.2
   * - chip
     - ``gpio[0]`` through spare_28's inverters, 2.2 mm
     - pad
     - 1,563, 196
     - 192.0
   * - chip
     - spare_16_inv_0/A onto the ``clk`` pad net
     - pad
     - 568, 1,663
     - 196.0

The ``clk`` pad net reaches the bus clock gate's clock pin, so the chip's
``-clock Metal4-Metal5`` range does not hold it, and the router took it down
to Metal3.

The case
--------

The SPI clock's pad net (``_00489_``, from ``u_pad_spi_sck.u_io/p2c`` to
``u_spi_clock_mux.u_mux/A0``) is a clock net that reaches no register's clock
pin. The router therefore keeps it to Metal4 and Metal5. The release routed it
there (339 um of Metal4 and 387 um of Metal5), and its finish stage put the
diode ``ANTENNA_101`` on it. ``trial/metal/diode_case.tcl`` takes that diode
off and connects spare_16_inv_0/A, 1.8 mm east of the mux at the east end of
the south strip, to the net. Each half on its own failed to trigger the step:

- with the diode removed and no inverter added, the router ran about 190 um
  of the net's east-west length on Metal4 against its preferred direction
  (554 um of Metal4, 203 um of Metal5) and reached 190.9;
- with the inverter added and the diode kept, the net had diffusion and no
  violation.

What the stage did
------------------

The report of ``make metal-trial-diode``::

    edit disconnect ANTENNA_101/A from _00489_
    edit connect spare_16_inv_0/A to _00489_ (from spare_16_low_0)
    antenna after layer changes: 1 nets _00489_
    edit connect spare_16_diode/A to _00489_ (from spare_16_low_2)
    diodes moved: 1
    antenna violations in the layout: 0
    cells added, removed or changed: 0
    nets rerouted: 3 _00489_ spare_16_low_0 spare_16_low_2
    other nets moved by the router: 13 _00073_ _00090_ _00116_ _00118_ _00135_ _00187_ _00196_ _00199_ _00217_ _00449_ net215 net3274 net3320

On the global routes ``repair_antennas -jumper_only`` counted no violation,
since its count there leaves out what bridges might cure. The detailed route
then tried bridges, gave up and added no cell::

    [INFO GRT-0012] Found 1 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on 1 net(s), _00489_ among them.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0001] Found 2 pin violations.
    metal eco: touched nets over the antenna rules after layer changes: 1

The diode moved was spare_16_diode, taken off its group's tie net
spare_16_low_2. Its origin lies 13.6 um (x plus y) from spare_16_inv_0/A and
1.9 mm from the mux pin. The stage picked it because it was the nearest free
diode to any input pin of the net.

.. list-table:: ``_00489_`` at each step
   :header-rows: 1

   * - Step
     - Pins
     - Metal4, Metal5 (um)
     - Ratio at Metal5 (mux A0, inverter A)
     - Limit
   * - release 2.1
     - pad, mux A0, ANTENNA_101
     - 339, 387
     - 345.5 (mux A0 alone)
     - 40,308 (ANTENNA_101's diffusion)
   * - after the edits and layer changes
     - pad, mux A0, spare_16_inv_0
     - 515, 2,236
     - 956.7, 955.7
     - 200
   * - after the diode
     - the same and spare_16_diode
     - 528, 2,246
     - 961.2, 960.1
     - 40,308 (2.0154 um2 of diffusion)

The gate area on the net is 0.468 um2 (0.2262 for the mux input, 0.2418 for
the inverter). The stage's own ``check_antennas`` over the whole layout found
no violation afterwards, and its DRC report is empty. Both tie nets were
routed again inside their group (13.0 um for spare_16_low_0, 12.1 um for
spare_16_low_2), and spare_16_low_2 now holds 7 loads. No cell was added,
removed, moved or changed. No untouched net lost or gained wires. The router
moved 13 neighbouring nets to make way, which the stage counts and allows.

The stage ran in 7 to 8 s (``make metal-trial-diode``: 8.06 s and 8.71 s
wall), not the few minutes that we expected. Three runs wrote the same
``final.def`` and ``metal_eco.rpt``, byte for byte. The diode step worked on
its first real run, so ``flow/common/metal_eco.tcl`` was not changed.

Strict antenna deck
-------------------

We streamed the result's ``final.def`` with the chip's own stream script and
the release's replica GDS (658 s), and ran ``checks/antenna_strict.py`` on it
and on release 2.1's chip GDS side by side. We did not use ``make
check-antenna-strict``, which also runs the unchanged replica. The two runs
took 1,421 s and 1,410 s, against the 14 minutes of one run alone:

.. list-table:: Strict antenna deck on the chip
   :header-rows: 1

   * - GDS
     - Gates at 100 or more
     - At or over 200
     - Worst metal ratio
     - Worst via ratio
   * - release 2.1
     - 438
     - 0
     - 199.2 (Metal4, at 277.0, 664.1 um)
     - under 10
   * - diode case
     - 438
     - 0
     - 199.2 (the same gate)
     - under 10

::

    metal: 438 gates at half the limit or more, 0 at or over 200, worst 199.2 (Ant.b_Metal4, ...)
    ANTENNA STRICT PASS build/rosefinch-diode/final.gds

The two reports list the same 1,972 markers. Neither pin of ``_00489_``
(near 706, 505 um and 2,527, 433 um) is among them, so the strict deck
counts both gates as protected by spare_16_diode. The 13 nets that the router
moved gave no new gate at 100 or more.

Make target
-----------

``make metal-trial-diode`` (in ``trial/metal/trial.mk``) copies the chip's
``io_views``, runs the stage on ``build/rosefinch/final.odb`` with
``METAL_DIODE_EDITS`` (by default the case above) into
``build/rosefinch-diode/``, and passes only if the stage ends with status 0
and its report reads ``diodes moved: 1`` and ``antenna violations in the
layout: 0``::

    metal eco: touched nets over the antenna rules after layer changes: 1
    metal eco: connect spare_16_diode/A to _00489_ (from spare_16_low_2)
    metal eco: antenna violations 0
    metal eco: cells added, removed or changed 0, untouched nets that lost or gained wires 0
    metal eco: nets rerouted 3, other nets moved by the router 13, diodes moved 1
    metal-trial-diode: PASS, one spare diode moved and no antenna violation left, in 8 s

We saw it fail once on a bad input, an edit file that keeps ``ANTENNA_101``
and adds only the inverter. That run ended with ``diodes moved 0`` and
``metal-trial-diode: FAIL with status 0``. On a clean build the target first
builds both levels. It passed again in the project's build of release 2.1 in
9 s, with the same report.

Not checked, and weaknesses
---------------------------

- The ratios before the diode come from a copy of the stage with print lines
  added, run on the same inputs, not from the stage as committed. The stage
  does not report the diode's distance, so we measured it from the placement.
- ``ANTENNA_101`` is left in place on no net. DRC, LVS, timing and sign-off
  were not run on the result. The SPI clock now runs 2.75 mm to an inverter
  whose output is open, and its effect on timing was not studied.
- The stage's rule gives credit for drains, but the strict deck does not. The
  first case in the table passed the stage with no diode at a ratio of 487.8
  on Metal5, from 586 um of Metal5 on one inverter input. The strict deck
  should fail it, but that case was not streamed.
- The stage takes the diode nearest to any input pin of the net, not to the
  pin that fails. Here both pins failed on Metal5, where any diode on the net
  cures. A failure on a lower layer could get its diode at the wrong end.
- The stage calls ``detailed_route`` without ``-bridge_antennas``. The
  router's help says that this option limits its cure to bridges and adds no
  cells, and that repeaters can cure antennas when timing is on. In this run
  the router added no cell. If it ever does, the stage stops on the added
  cell before it reaches its diode step.
