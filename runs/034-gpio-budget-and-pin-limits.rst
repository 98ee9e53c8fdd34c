GPIO budget and pin limits
==========================

Both levels were rebuilt to GDS from commit 8d18cdd with the two changes
below, and sign-off ran only the groups named here. No whole sign-off run was
made.

GPIO output budget of the replica
---------------------------------

The replica's constraints derived the due time of ``gpio_out`` and
``gpio_oe`` as 20 + 5.7 − 9 ns, as if their board setup counted from the
forwarded clock, which reaches its pin 5.7 ns after the internal bus clock
edge. The chip times GPIO against the internal edge, as the board budgets
state. The replica therefore allowed 20 − 10.6 = 9.4 ns from its clock to its
pins, where the chip leaves it 3.7 ns. The output delay is now derived from
the internal edge, 20 − (11 − 6.3 − 1.0) = 16.3 ns, in the constraints and in
the replica's port budget of the sign-off configuration. The derivation is in
the design plan (Budgets, GPIO and interrupts).

Worst slack over the 32 GPIO outputs from
``signoff run signoff/replica.toml --only timing``, before on the layout of
8d18cdd with the 10.6 ns budget, after on the layout rebuilt with 16.3 ns
(ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, resync
     - slow
     - +7.666
     - +2.672 (``gpio_oe[11]``)
     - +0.533
     - +0.468
   * - func, resync
     - typical
     - +8.257
     - +2.954
     - +0.301
     - +0.266
   * - func, resync
     - fast
     - +8.598
     - +3.121
     - +0.178
     - +0.157
   * - shift
     - slow
     - +27.666
     - +22.672
     - +0.533
     - +0.468
   * - shift
     - typical
     - +28.257
     - +22.954
     - +0.301
     - +0.266
   * - shift
     - fast
     - +28.598
     - +23.121
     - +0.178
     - +0.157

Held to 16.3 ns, the old layout would have had 7.666 − 5.7 = +1.966 ns at the
slow corner, so the budget is met without a change to the layout scripts. The
run's other figures were setup +0.847 ns and hold +0.088 ns over all modes, and
its eight groups passed.

The chip's slack group on the rebuilt chip gave +0.929 ns of output setup at
``gpio[5]`` (from replica B's ``gpio_oe[5]``), a worst setup of +0.406 ns,
from ``bus_wait_n`` into replica A, and a worst hold of +0.078 ns at the fast
corner. A timing session of our own with the same
parasitics gave both figures again, and on 8d18cdd's chip with that run's
parasitics it gave +1.09 ns and +0.67 ns. The replica's own slack at
``bus_wait_n`` did not move (+2.53 and +2.55 ns), so the difference lies in
the top's new layout. Both still pass.

Pin limits at the chip
----------------------

The pending row of the chip's capacitance items waived each item whole, so any
pin of the chip over its limit would have passed as the same open item. The
new check (``make check-electrical-limits``) reads the final netlist with the
parasitics of the chip's sign-off run in every mode and corner, and lists
every pin that the timer finds over its capacitance, slew or fanout limit. The
board's driving cell at the 32 bidirectional ports may stand over its limits.
The 40 pad pins that the sign-off configuration lists as facing the board are
held to the load range of their own tables, and their slew is not judged. Any
other pin over its limit fails the check.

On the rebuilt chip, with the parasitics of
``signoff run signoff/rosefinch.toml --only parasitics,electrical``, the
figures were the same in func, resync and shift:

.. list-table::
   :header-rows: 1

   * - Corner
     - Over capacitance limit
     - Board's driver
     - Pads within tables
     - Pads beyond tables
     - Other pins
     - Worst other pin
   * - slow
     - 72
     - 32
     - 8
     - 32 (10.292 pF)
     - 0
     - ``u_recovery_sequencer.state_q[8]$_DFF_PN0_/Q``, 0.247 of 0.300 pF
   * - typical
     - 72
     - 32
     - 8
     - 32 (10.284 pF)
     - 0
     - the same pin, 0.222 pF
   * - fast
     - 72
     - 32
     - 8
     - 32 (10.278 pF)
     - 0
     - the same pin, 0.197 pF

Slew: 72 pins over at every corner, the 32 board driver pins and the 40 pads
facing the board. The worst other pin was ``_07177_/B1`` at the slow corner
(2.047 of 2.507 ns). Fanout: no pin over, the worst at 8 of 8.

The check fails on the 32 bidirectional pads. Their tables end at 10 pF, as do
those of every bidirectional cell in the kit, and the timer adds the pad's own
input capacitance (up to 0.29 pF at the slow corner) to the 10 pF board load, so
their output delays are extrapolated by about 3%. The layout has no wire on
these nets and cannot change the figure. This is a miss of the chip, listed
with the pending row and in the integration notes. No other net was over its
limit, so no layout script was changed.

``make check-electrical-limits-fault`` multiplies the capacitance of the
forwarded clock register's output net by 100 at the slow corner and must fail
on that pin::

    FAIL capacitance func slow_1p08V_125C: u_clock_reset.bus_clk_out_q$_DFF_PN0_/Q 1.0181 pF, over its limit of 0.6000 pF

A scratch copy of the slow pad Liberty whose bidirectional tables end at
11 pF gave ``ELECTRICAL LIMITS PASS`` in func, which shows the passing path.

The board transition check's second fault (the 16 mA pad's input index ending
at 1.5 ns) no longer failed, since the 30 mA driver's edge at the fast corner
is 1.21 ns. Its index now ends at 1.0 ns, and the fault target passes again.

Not run
-------

No whole sign-off run of either level, no flat timing, and none of the own
checks on the ECO chip or the metal-only trial. Their pending rows still name
the board transition check alone.
