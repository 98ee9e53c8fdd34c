Release 2.2: the metal-only ECO of ``err``
==========================================

Release 2.2 raises ``err`` while a scrub is capped as well as while the
recovery sequencer holds it, and moves the metal revision to 1. We made it
with the metal-only ECO stage on release 2.1's routed chip (``make eco``,
``THREADS=4``), on the build of release 2.1 whose ``final.def`` equals the
release run's at both levels and whose chip GDS gives release 2.1's
base-layer digest (``make eco-base-layers``: 20 layers equal).

The edits
---------

``eco/rosefinch_err.tcl`` takes four spare gates and one spare flop:

.. list-table::
   :header-rows: 1

   * - Spare
     - Group, x (um)
     - Function in the ECO
   * - ``spare_06_nor2_0``
     - 06, 1,221
     - NOR of the D nets of ``u_recovery_sequencer.state_q[4]`` (``err``) and
       ``u_scrub_timer.state_q[27]`` (STATUS bit 13)
   * - ``spare_08_inv_0``
     - 08, 1,485
     - the OR, ``err_pin_next``
   * - ``spare_10_inv_0``, ``spare_12_inv_0``
     - 10, 1,748 and 12, 2,011
     - inverter pair repeating the OR along the south strip
   * - ``u_spare_5_3.u_flop``
     - 15, 2,394
     - the ``err`` register: D from the repeated OR, Q to the ``err`` pad and,
       as before, chain 5's scan output

Bit 8 of REVISION moves from ``u_metal_revision.u_low_0`` to ``u_high_0``.
The stage's report::

    antenna after layer changes: 0 nets
    diodes moved: 0
    antenna violations in the layout: 0
    cells added, removed or changed: 0
    nets rerouted: 13 _00464_ _03419_ _04899_ err_pin_next err_pin_next_n err_pin_next_repeat
      err_pin_next_repeat_n spare_06_low_0 spare_08_low_0 spare_10_low_0 spare_12_low_0
      u_metal_revision.revision\[0\] u_recovery_sequencer.state_q\[4\]
    other nets moved by the router: 19

The stage ran in 7 s, the views in 3 s and the GDS in 587 s.

The first edit file took the cap flag from ``state_q[28]``, which is a repair
strobe: the scrub timer's state holds a 2-bit repair field above the cap flag,
so the flag is bit 27. The stage passed it, as it checks connections and not
function, and the project's equivalence target on the ECO's final netlist
against the patched RTL failed on it::

    Found difference for PO: u_top.u_pad_gpio_11.u_io.c2p (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (1): u_top.u_spare_5_3.u_flop:data

Its first RTL patch also ORed only the flags' functional next values, while
the flops' D nets carry their shift paths too. We changed the patch to take
what each flop loads, shift included (``err_next``, ``scrub_capped_next``),
and the edit file to bit 27. The ECO netlist then proved equal
(``make eco-equivalence``: 125 boxes, 537 registers, exit 0).

.. image:: metal_eco_area.png
   :alt: The changed area of the south strip: cells in grey, the five spares
         that the ECO took in red, the 13 rerouted nets in blue

Timing, electrical and antennas
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (release run)
     - ECO
   * - setup WNS, chip sign-off (slow, every mode)
     - +0.871 ns
     - +0.667 ns, on the path into ``u_spare_5_3.u_flop/D``
   * - hold WNS, chip sign-off
     - +0.074 ns
     - +0.074 ns
   * - flat timing across both levels, setup and hold
     - +0.862, +0.073 ns
     - +0.667, +0.073 ns
   * - ``err`` output, max delay 10 ns from its register
     - met
     - +4.106 ns (slow), 0.808 ns slew at the spare's Q, 0.128 pF
   * - largest slew on the new nets (slow)
     - (new nets)
     - 0.926 ns at ``spare_06_nor2_0/Y``, limit 2.5 ns
   * - antenna, stage and sign-off
     - 0 violations
     - 0 violations, no diode moved
   * - strict antenna deck, chip
     - 438 gates at 100 or more, worst 199.2
     - 438 gates at 100 or more, worst 199.2, the same gate
   * - IR drop, chip top
     - 0.212%
     - the same
   * - power, typical, workload window
     - 47.83 mW
     - 47.83 mW

The worst path starts at ``u_recovery_sequencer.state_q[45]`` and reaches the
sequencer's ``err`` logic at 8.84 ns; the OR and the repeaters then take
2.69 ns over 1,170 um to the spare flop. The NOR2's output, 264 um long,
is the slowest edge.

Sign-off
--------

``signoff/rosefinch-eco.toml`` includes the chip's limits unchanged and reads
the patched copy, the ECO's layout and release 2.1's replica. Its first whole
run (before the bench patch) failed coverage and mutants on the scrub run
``scrub_cap_three_way``, whose release 2.1 check expects ERR_CLEAR to drop
``err``::

    error run: run test=scrub_cap_three_way,cases= of rosefinch_tb does not pass: BENCH FAIL at 11625991.0 ns:
      ERR_CLEAR did not drop err, after: scrub stopped at edge 1153544, STATUS 00002307 with 34 words written by vote

That is the change itself: bit 13 holds ``err`` after ERR_CLEAR. The bench
patch (``eco/err_2_bench.patch``) models both holders, and the second whole
run, with ``--record``, gives::

    PASS  frozen       5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% ...   control: 95.0% ...
            note: survivor 90 (control): .../rtl/spi_registers.v:334: 'scan_shift | take_write' stuck at 0 ...
    OPEN  electrical   19 of 28 items passed   (board driver, 'tool:' row as at the chip)
    OPEN  goals        8 of 9 items passed
            fail cells_removed: 2 (at most 0) [open: tool: ...]
    SIGNOFF OPEN rosefinch-eco (not signed off): 29 passed; open: electrical, goals

The frozen check counts ``nets_rerouted`` 33, against the bound of 39 (13
nets that the edits touch, and two neighbours for each), and
``cells_removed`` 2: ``u_spare_5_3.u_tie`` and ``u_metal_revision.u_low_0``,
whose one pin each the edits left open. Its own instance lists of start and
ECO (``frozen/start.txt``, ``final.txt``, 18,992 lines) are equal, and
``base_layers`` reads 0 changes. The row stands in ``tb/pending`` as a fault
of the check, with the stage's comparison of every cell and the ECO's GDS
held to release 2.1's base-layer digest (``make eco-base-layers-final``, 20
layers equal) standing in. The mutant draw on the patched copy leaves the
chip's known survivor 90 alone.

Own checks on the ECO chip
--------------------------

``make eco-checks`` ran the scan shift and four-state runs on the ECO's
netlist with the patched RTL, the floorplan targets, the base-layer digest of
the ECO's GDS and ``check-layout`` with ``CHIP=rosefinch-eco``. All passed
but the floorplan targets, which failed on the taken spares::

    FAIL spare input spare_06_nor2_0/A is not on a tie net
    ...
    FAIL spare flop u_spare_5_3.u_flop has no tie cell of its own on D

The check now takes the spares that a metal-only change took
(``SPARES_USED``, from the stage's report) out of the tie rules, and passes
with 633 spare inputs on tie nets and the six taken spares listed. The strict
antenna deck on the ECO's GDS (``make check-antenna-strict
CHIP=rosefinch-eco``) equals release 2.1's: 438 gates at a ratio of 100 or
more, none at 200, worst 199.2. The hand-off of the replica and the ECO chip
wrote 109 manifest lines, and the ECO's spare list leaves out the six taken
cells. ``make eco-scrub-bench`` passed the five scrub runs on the patched RTL.

Not checked
-----------

- The coincidences of the review run in ``scrub_stuck_bit``, which is an
  exit-criterion run; sign-off's coverage and mutants do not run it.
- ``err`` in test mode is not checked, since the specification leaves it
  open.
- The stage's antenna rule credits a driver's drain. The strict deck, which
  does not, passed on the ECO's GDS.
