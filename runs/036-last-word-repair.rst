Repair of the last word
=======================

The interface specification gave every repaired instruction word 4 added
cycles. On release 2.3 the bench's ``repair_unrecoverable`` run printed
another figure for the instruction stream's last word, and its check took
anything from 1 to 8 cycles, so the difference passed:

.. code-block:: text

   repair of instruction word 1000 in A added 4 cycles to the recovery
   repair of instruction word 1023 in C added 2 cycles to the recovery

The lane finds a repair two cycles after it reads the word, when the stream
has already read the next two addresses. After the repair write it returns to
the stream and reads those two again. After the write at the last address
there is nothing to read again, and the lane goes idle, so that repair costs
2 cycles fewer. The chip
is right: a shorter sequence serves the 1,600-cycle bound as well. No RTL,
layout or timing changed.

Changes
-------

- The interface specification's repair cap gives a stream's last word 2
  cycles, and a scrub's length with word 1,023 among the repaired words is
  two cycles shorter. The same section, the integration notes and the plan
  now say that a word that all three replicas hold differently ends a
  sequence as unrecoverable only where the copy repairs it, before the cap,
  as release 2.3 does.
- ``repair_unrecoverable`` requires exactly 4 cycles for word 1,000 and 2
  for word 1,023.

Check
-----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Word 1,000
     - Word 1,023
     - Result
   * - ``make bench RUN=repair_unrecoverable``
     - main
     - 4
     - 2
     - pass
   * - ``make bench RUN=repair_unrecoverable``
     - copy whose lane drains after the last word's repair
     - 4
     - 4
     - fail, ``repair of instruction word 1023 added 4 cycles, 2 expected``
   * - ``signoff run signoff/rosefinch.toml --only bench``
     - main
     - 4
     - 2
     - pass, 16 of 16 items

``make bench-all`` passed all 16 runs on the change.

The scrub runs take their expected lengths from the scrub model, which counts
repaired instruction words but not their addresses, so a scrub that repaired
word 1,023 would be expected 2 cycles too long. No scrub run repairs that
word. The bench's limits in ``tb/README.rst`` list this.

Electrical group tried again
----------------------------

``signoff run signoff/rosefinch.toml --only electrical`` on the release 2.3
layout, with the installed sign-off version, gave the same result as the
release run: 19 of 28 items pass, and each of the nine capacitance items
(3 modes x 3 corners) fails on 64 pins, the 32 board drivers of the
bidirectional ports and the 32 pads' board pins.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 64 pins over; worst bus_ad[0] 1.029e+04 fF (at most 668.7)
   fail capacitance/func/fast_1p32V_m40C: 64 pins over; worst bus_ad[0] 1.028e+04 fF (at most 9999)
   pass fanout/func/slow_1p08V_125C: 0 pins over; worst _06025_/Y 8 (at most 8)
   pass port_buffers: 0 ports meet logic with no buffer or pad between

The pending row of these items stays as it was.

The replica's timing views were already written one corner per session, so
the fast view carries the fast corner's clock-to-output, and nothing changed
there.

CI
--

``.ci/run`` on a clean clone of 79bbc22 (the bench change), with the lock
files compared and an empty HOME, passed 16 of 16 steps in 13 min 22 s.
