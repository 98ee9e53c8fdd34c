Release 2.0: clock gating, judged by sign-off's power check
===========================================================

Release 1.1's replica drew 17.25 mW in the power window (the ``workload``
run between its marker writes, typical corner), and its chip 61.93 mW. The
per-instance table of that run (``power/instances.tsv``) put 2.77 mW in the
register file's 480 flops, 0.55 mW in the trap unit's CSRs and 2.13 mW in the
replica's clock tree, although at most one register-file word is written in a
cycle and the CSRs almost never. At the top the sequencer, the SPI registers,
the BIST controller, the scrub timer and the mismatch counters held in every
cycle of the window and still took 2.3 mW in their flops.

We gated every register group that holds (section Release 2.0 of the plan):
25 gates in the replica behind the core gate and 13 at the top. Each enable is
the OR of every load condition of the flops behind it, and the hold paths
went. Both levels were then laid out again from the RTL and judged by a whole
sign-off run each, with ``--record``.

Replica
-------

The first layout with the replica's gates met the goal. Sign-off's power check
on it (``make signoff-replica SIGNOFF_FLAGS=--record``, layout of 96c5f52,
SIGNOFF PASS)::

    PASS  power        4 of 4 items passed, 953 s
            note: activity is counted from 710575 to 877175 ns of the run's 899767
    figures: ... power_mw=13.21 ... setup_slack_ns=0.93004 hold_slack_ns=0.12378

The instance table, summed by group (mW, typical corner, in the window):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, release 1.1
     - Power, release 1.1
     - Cells, release 2.0
     - Power, release 2.0
   * - register file flops
     - 480
     - 2.768
     - 480
     - 0.452
   * - CSR flops (trap unit)
     - 104
     - 0.549
     - 104
     - 0.038
   * - I/O and bus interface flops
     - 52
     - 0.275
     - 52
     - 0.033
   * - capture registers and capture copies
     - 74
     - 0.293
     - 74
     - 0.196
   * - pipeline flops (decode hold and held load address included)
     - 487
     - 3.350
     - 487
     - 3.098
   * - BIST read registers
     - 64
     - 0.437
     - 64
     - 0.430
   * - port stage
     - 69
     - 0.183
     - 69
     - 0.182
   * - clock tree
     - 218
     - 2.130
     - 245
     - 1.450
   * - clock gates
     - 4
     - 0.019
     - 29
     - 0.071
   * - combinational
     - 9,568
     - 2.039
     - 8,758
     - 2.057
   * - SRAMs
     - 2
     - 5.204
     - 2
     - 5.204
   * - total
     -
     - 17.247
     -
     - 13.210

A register-file flop now averages 0.94 uW against 5.77 uW when it was
clocked in every cycle. The clock tree lost 0.68 mW because the words'
branches stand still, and gained 27 buffers at the gates' outputs. Synthesis
counts 8,733 cells against 9,408, since the hold multiplexers are gone.

Chip
----

The first chip layout with the top's gates stopped at its clock tree script,
which took the bus clock gate to be the only kit gate at the top. It now finds
that gate by name, hangs the other 13 on the top's register tree and builds a
tree behind each. The whole sign-off run of that layout (``make
signoff-rosefinch SIGNOFF_FLAGS=--record``, layout of f681266) met the power
goal at 47.53 mW and failed two items::

    FAIL  clocks       14 of 15 items passed, 65 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.6778 ns (at most 1.2), u_spi_port.frame_q[36]$_DFFE_PN0P_/CLK at 1.295, mean 2.973; 81 of 509 port registers over
    FAIL  slack        67 of 69 items passed, 66 s
            fail output_hold/func/fast_1p32V_m40C: -0.026745 ns (at least 0), u_replica_a/bus_ad_oe[0] to bus_ad[0]; 1 of 38 endpoints miss, by 0.02675 ns in all

The gated groups now arrive after the register tree (the BIST controller's
153 flops at 3.66 ns, against 2.74 ns for the ungated ones), which moved the
mean arrival of the port registers in shift from 2.45 ns (release 1.1) to
2.97 ns. The SPI registers, which take ``clk`` through the clock mux straight
from the pad in shift, stayed at 1.30 ns. The clock tree script now puts
buffers in front of the mux's ``clk`` input until the SPI registers reach the
other registers' mean in shift (18 buffers, 3.22 ns against 3.20 ns). The SPI
clock of func and resync enters the mux's other input and does not pass them.

The hold miss sits behind the voter of ``bus_ad[0]``, whose delay cells the
script adds until the placement estimate shows 0.05 ns of hold. The extracted
layout read 0.08 ns less, so the pads are now repaired to 0.15 ns (123 delay
cells before the voters, against 99).

With both fixes (34cbd86), ``signoff run signoff/rosefinch.toml --only
clocks,slack`` passed (setup +0.339 ns, hold +0.073 ns), and the whole run
with ``--record`` passed every item but one and the electrical 'tool:' row::

    FAIL  drc          3 of 4 items passed, 1278 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00) in rosefinch

The window from (1200, 400) to (2000, 1200) um, over the south strip and two
replicas, read 24.655% of Metal2 and fill. The GDS script's second pass of
small fill squares covered only the replicas. It now covers the whole core,
which brings that window to 25.52% in the GDS. The change touches only the
GDS, so the record run's figures stand.

The top's instance table, summed by group (mW, typical corner, in the
window, the replicas left out):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, release 1.1
     - Power, release 1.1
     - Cells, release 2.0
     - Power, release 2.0
   * - BIST controller flops
     - 153
     - 0.814
     - 153
     - 0.000
   * - SPI register and port flops
     - 166
     - 0.453
     - 166
     - 0.087
   * - recovery sequencer flops
     - 79
     - 0.435
     - 79
     - 0.255
   * - scrub timer flops
     - 59
     - 0.310
     - 59
     - 0.164
   * - mismatch monitor flops
     - 54
     - 0.277
     - 54
     - 0.024
   * - other flops (clock and reset unit)
     - 4
     - 0.037
     - 4
     - 0.038
   * - clock tree
     - 79
     - 0.908
     - 121
     - 0.521
   * - clock gates
     - 1
     - 0.007
     - 14
     - 0.026
   * - combinational
     - 7,811
     - 0.721
     - 7,712
     - 0.619
   * - pads
     - 140
     - 6.223
     - 140
     - 6.223
   * - total without the replicas
     -
     - 10.184
     -
     - 7.957

The chip counts each replica with the replica's own 13.21 mW, so it gives
7.96 + 3 x 13.21 = 47.59 mW against 61.93 mW for release 1.1 (sign-off's
split: sequential 0.57, clock 0.77, combinational 0.40, replicas 39.63, pads
6.22). The sequencer's 47 ungated flops and the scrub timer's 31 keep their
clock, and their groups keep most of their power. The pads keep 6.22 mW, of
which ``bus_clk_out`` takes 6.18 (run record 022).

Unchecked here
--------------

- The release 1.1 baseline of each table is the per-instance file of release
  1.1's release run (the build of 5fec29d), grouped by the instance names.
  Its groups and release 2.0's were summed by a short script outside the
  project.
- Equivalence of release 2.0's RTL with release 1.1's, and the claim that the
  BIST controller's enable covers every load of its flops, were shown by
  proofs in scratch folders that are not part of the project. In the project
  the bench covers them, and sign-off's equiv and rtl prove each netlist
  against release 2.0's RTL only.
