Rosefinch-TMR integration notes
===============================

Rosefinch-TMR is a radiation-tolerant controller in which three lockstep RV32E
replicas drive every output through a bitwise majority voter at its pad. The
board sees one controller: a 16-bit multiplexed bus at 50 MHz with a forwarded
clock, 16 GPIOs, four interrupts, an SPI register port, an error pin and the
test pins. These notes are for whoever places the chip on a board or in a
package. Pins, registers and protocols are defined in the Interface
specification, and budgets and their derivations in the design plan.

Die and pad ring
----------------

The die is 2,960 um wide, seal ring included, and its height follows the core.
It carries 70 pads, 52 for signals and 18 for supplies, in a ring of the kit's
80 um I/O cells between 180 um corner cells. Every pad has a 70 um bond pad
outside its cell and centred on it. The Interface specification (section Pad
list) gives each pad's edge, position from the first corner of its edge, cell,
signal, direction, drive and board budget. The pad list check holds that table
to the floorplan script and to the chip's layout.

.. list-table:: Pads by edge
   :header-rows: 1

   * - Edge
     - Order
     - Signals
     - Supply pairs
   * - south
     - west to east
     - ``bus_ad[15:0]``, ``bus_ale``, ``bus_oe_n``, ``bus_we_n``,
       ``bus_wait_n``, ``bus_cs_n[1:0]``, ``bus_clk_out``
     - one core, two I/O
   * - west
     - south to north
     - ``clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``
     - one core, one I/O
   * - north
     - west to east
     - ``gpio[15:0]``, ``irq[3:0]``
     - one core, one I/O
   * - east
     - south to north
     - ``test_mode``, ``scan_en``, ``err``
     - one core, one I/O

The south row is full. The west and east pads close up from the south end and
the north pads are spread over their edge, so no position measured from an
edge's first corner depends on the die height.

Supplies
--------

- The core runs at 1.2 V from VDD and VSS, one pair on each edge. A core ring
  on TopMetal1 and TopMetal2 joins the VDD and VSS pads of all four edges and
  feeds the grid over the replicas and the strips.
- The I/O cells run at 3.3 V from IOVDD and IOVSS, one pair on each edge and a
  second pair on the south edge, where the 23 bus pads are. The I/O supplies
  run in the pad ring, and pads, corners and fillers join their rings by
  abutment.
- Signal pads take their levels from the 3.3 V I/O supply. Outputs and
  bidirectional pads are 16 mA cells, and board loads of up to 10 pF are
  allowed on every output.
- The input pads are characterized for edges of up to 3.5 ns. The board's
  drivers on ``bus_ad`` and ``gpio`` must therefore be at least as strong as
  the kit's 30 mA pad, which gives 2.4 ns into 10 pF at the slow corner. The
  chip's constraints assume that driver, and a 16 mA driver (3.8 ns) is too
  weak at that load.
- The static IR drop budget of the top is 2.0% (24 mV), counted from the pads
  to the replicas' pins and to the top's own cells.
- Release 2.0 draws 47.59 mW in the core and the pads at the typical corner
  while the program runs its sustained loop (each replica 13.21 mW, the
  pads 6.22 mW, almost all of it ``bus_clk_out`` driving its 10 pF at 3.3 V),
  against 61.93 mW for release 1.1. The figures are sign-off's, from
  activity without cell delays, so glitch power is left out.

The specification sets no order or ramp for the two supplies.

Board timing
------------

The bus is timed against the forwarded clock ``bus_clk_out`` at its pin. It
runs at 50 MHz, rises with the internal bus clock, stays high for one ``clk``
cycle (10 ns) and stops low during reset and recovery. GPIO and interrupt pins
are timed against the internal bus clock, whose rising edges are every second
rising edge of ``clk``. That clock is not at any pin.

.. list-table:: Board budgets
   :header-rows: 1

   * - Pins
     - Reference
     - Outputs valid before the next edge
     - Inputs valid after the edge
   * - ``bus_ad``, ``bus_ale``, ``bus_oe_n``, ``bus_we_n``, ``bus_cs_n``,
       ``bus_wait_n``
     - ``bus_clk_out``, 20 ns
     - 8 ns
     - 9 ns (11 ns before the next edge)
   * - ``gpio``, ``irq``
     - internal bus clock, 20 ns
     - 9 ns
     - 9 ns
   * - ``spi_miso``, ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck``, 100 ns
     - 45 ns
     - 40 ns

Minimum delays are 0 both ways. The budgets are timed at the slow corner
(1.08 V, 125 °C) for setup and at the slow and fast corners for hold.

- A GPIO or interrupt input that changes inside the capture window can be
  taken differently by the three replicas. They then diverge, and a later
  disagreement starts a recovery, so these inputs must keep to their 9 ns.
- ``bus_wait_n`` acts one cycle ahead. A board that needs an extra cycle in
  D1 drives it low during A2, and keeps it low during D1 for each further
  cycle.
- ``spi_miso`` changes on the rising edge of ``spi_sck`` and is sampled by the
  master on the next rising edge. Its first bit is driven from the falling
  edge of ``spi_cs_n``.
- ``err`` is a level that the board reads without a clock. ``rst_n`` is
  asynchronous.

Reset and power-up
------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 50 ns (five ``clk`` cycles)
     - every register of the chip, the SPI frame logic included. The bus
       outputs go idle, ``bus_clk_out`` stops low, ``err`` is 0 and the
       replicas stay stopped
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI frame logic only

Reset asserts at once, so ``rst_n`` can be held low while the supplies come
up. It is released on the second ``clk`` edge after the pin rises, so ``clk``
must be running by then.

After ``rst_n`` rises the chip writes zeros to all six SRAMs. STATUS.ready
(bit 9) is set 1,031 ``clk`` cycles after the pin rises. Until then writes of
``run``, LOAD_DATA, BIST_CTRL, RESYNC_CMD and INJECT_CTRL are refused and set
STATUS bit 12, while SPI reads are served at once.

An SPI frame is served only if ``spi_cs_n`` was high at the first ``clk``
edge after ``rst_n`` rose, or went high later. A frame that was under way when
the reset ended is dropped whole, and the next one is served normally.

Program load and start
----------------------

The program is loaded over the SPI register port (mode 0, up to 10 MHz). A
frame is 48 rising edges of ``spi_sck``, most significant bit first: a command
byte (bit 7 set for a write, bits 6:0 the register address), eight turnaround
edges and 32 data bits. ``spi_miso`` returns the register as read after edge 8,
at edges 17 to 48. A frame with fewer than 48 edges writes nothing, and
``spi_cs_n`` must stay high for at least 100 ns between frames.

A load and start runs as follows:

#. Read ID (0x00), which returns ``0x5246_5431``.
#. Read STATUS (0x02) until bit 9 (ready) is set.
#. If wanted, run the March test: write 1 to BIST_CTRL (0x08), read it until
   bit 1 (done) is set, then read BIST_RESULT (0x09) and BIST_FAIL_ADDR_0 to
   _5 (0x0A to 0x0F). The test leaves every SRAM zeroed.
#. Write LOAD_ADDR (0x10) with the first word address in bits 9:0 and bit 16
   clear for the instruction SRAM (1,024 words) or set for the data SRAM (512
   words).
#. Write each word to LOAD_DATA (0x11). A write stores the word in all three
   replicas and increments the address.
#. To read back, write LOAD_ADDR with the address, the macro and the replica
   in bits 21:20 (0 A, 1 B, 2 C), then read LOAD_DATA.
#. Write CONFIG (0x01) with bit 0 (``run``) set and bit 1 (``auto_resync``)
   as wanted. Its reset value is 2, so 3 keeps recovery on. The replicas are
   released on a bus clock edge and start at address 0, and STATUS bit 11
   shows them running.

A refused write sets STATUS bit 12 until the next accepted write, so the bit
shows only the fate of the last write, and the read back is the check of a
whole load. Loads and read back are refused while the replicas run. Clearing
``run`` stops them at the next bus clock edge.

Manufacturing scan
------------------

With ``test_mode`` high every clock gate is open, the SPI logic runs on
``clk``, the reset synchronizers are bypassed so that ``rst_n`` acts directly,
and six scan chains reach the GPIO pads. ``gpio[5:0]`` are then scan inputs and
``gpio[11:6]`` scan outputs. The chains shift at up to 25 MHz on ``clk`` while
``scan_en`` is high. The tester drives and strobes the pins against ``clk``
with a quarter of the shift period (10 ns) on each side.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Path
     - Length
   * - 0 to 3
     - ``gpio[0]`` to ``gpio[3]``
     - ``gpio[6]`` to ``gpio[9]``
     - replica chain k in A, then B, then C
     - 3 × (L + tail k): 1,002, 1,005, 1,002, 1,005
   * - 4, 5
     - ``gpio[4]``, ``gpio[5]``
     - ``gpio[10]``, ``gpio[11]``
     - the shared logic
     - 295, 228

L is the length of a rotated chain segment, 292 from release 2.1 (290
before), and the CHAIN_LENGTH register (0x15) reads it. The lengths include
the spare flip-flops of release 2.1, two at the end of every rotated segment
and four at the end of chains 4 and 5, which load 0 in a capture cycle. The bit order is the same in all three
replicas. While ``scan_en`` is high in test mode no SRAM port makes an access,
so SRAM contents survive a shift, and a shift that returns every chain its own
bits leaves the chip in the state it had before.

In the mission ``test_mode`` is held low. ``scan_en`` is read only in test
mode.

Release 2.0 gates the clock of most register groups, and ``test_mode`` opens
every gate. A capture cycle therefore loads a gated flop's functional next
value where release 1.1 held it, and test patterns must come from release
2.0's netlist. Shift and the chain order are unchanged.

Recovery at the pins
--------------------

In normal operation the voters mask an upset in one replica at once, and the
outvoted replica's MISMATCH counter (0x03 to 0x05) counts the event. With
``auto_resync`` set, a disagreement of exactly one replica starts a recovery,
which the board sees as one long bus cycle:

- The replica outputs start to disagree at the bus edge that starts cycle n.
  Cycle n + 1 is stretched. ``bus_clk_out`` rises at its start, falls one
  ``clk`` cycle later and stays low until the release. Every bus and GPIO pin
  holds the value that it took at the start of cycle n + 1.
- ``err`` rises together with that fall of ``bus_clk_out``, at the third
  ``clk`` edge after the disagreement's bus edge, and falls at the release.
- At the release ``bus_clk_out`` restarts in phase, and the stretched cycle ends
  normally. The board never sees a new cycle start during a recovery.
- The recovery takes at most 1,036 + L ``clk`` cycles with no repaired SRAM
  word, and each repaired word adds at most 8. From release 2.3 a copy
  repairs at most C = 34 words and copies the rest without repairs, so a
  recovery ends within 1,036 + L + 8 x C = 1,600 cycles, which is 16 us at
  100 MHz, however many words differ. Bench runs ``resync_a``, ``resync_b``
  and ``resync_c`` measured 1,328 cycles with no repaired word (L = 292;
  1,326 before release 2.1).
- RESYNC_CYCLES (0x06) holds the length of the last recovery. At the pins it
  equals the ``clk`` edges from the rise of ``err`` to the restart of
  ``bus_clk_out``, plus three.

The board must therefore accept ``bus_clk_out`` held low for up to 16 us in
the middle of a cycle, and must not time out the stretched cycle.

A recovery started by RESYNC_CMD (0x07), and a fault injection, stop and
release the bus in the same way but leave ``err`` low. With ``auto_resync``
clear a disagreement is counted and shown on ``err``, and the replicas keep
running.

When two or three replicas disagree in one event, or all three hold different
values in an SRAM word that the copy repairs (one before the cap), the recovery
ends as unrecoverable: ``err`` stays high, the bus outputs go idle and the
replicas stop. STATUS bit 8 is set. A write of
bit 0 to ERR_CLEAR (0x14) drops ``err``, and the replicas run again only after
a reset. With ``auto_resync`` set, an ``err`` that stays high for more than
1,600 ``clk`` cycles therefore means this halted state, or a scrub that
reached its repair cap (STATUS bit 13, see below); STATUS tells the two
apart.

Scrub (release 1.1)
-------------------

Release 1.1 scrubs the three replicas on its own. The host turns the scrub on
by writing SCRUB_PERIOD (0x16) with the interval in steps of 2^20 ``clk``
cycles (10.49 ms at 100 MHz, up to 2.67 s at 255). The timer counts only
while ``run`` and ``auto_resync`` are set and the sequencer is idle, and it
restarts after every recovery, RESYNC_CMD sequence and scrub. Software may
rewrite its configuration freely: a write of the value already in
SCRUB_PERIOD does not restart the timer.

At the pins a scrub looks like a RESYNC_CMD recovery: ``bus_clk_out`` stops
low for 1,033 + L cycles (1,325 at L = 292) plus a few cycles for each word
that the copy repairs, ``err`` stays low, and the board sees one stretched bus
cycle. A scrub never runs past 1,600 cycles, since its copy stops at the cap
of repaired words, so the board's allowance for a recovery covers it.

SCRUB_COUNT (0x17) counts completed scrubs and REPAIR_COUNT (0x18) the SRAM
words repaired by vote in any sequence. A rising REPAIR_COUNT with no flagged
event shows latent upsets that the scrub has cleared. STATUS bit 13 set means
that a scrub reached its cap, which a stuck SRAM bit causes: the host should
then stop the replicas and run a March test (BIST_CTRL), which names the
macro. A write of SCRUB_COUNT clears the bit.

Revisions and metal-only changes
--------------------------------

From release 2.1 the REVISION register (0x19) tells software and test which
layout it talks to. Bits 7:0 give the base revision, 0x21 for release 2.1,
and bits 15:8 the metal revision, 0 for the base layers as released. A later
fix made in metal alone moves the metal revision, keeps the base revision and
needs new metal masks only.

Such a fix changes neither the outline, the pads, the pin positions nor the
replica's abstract, so the package, the board and the chip's floorplan carry
over. Its hand-off gives a new GDS, netlist, parasitics and timing views, and
timing reports per mode as for a release. The spare cells that a fix may use
are listed per level in the hand-off (``build/handoff/LEVEL/LEVEL_spares.tsv``:
instance, cell, location and group). Test patterns must come from the netlist
of the metal revision that they test, since a spare flip-flop taken into use
captures its new logic in a capture cycle.

Release 2.2 is the first such fix: metal revision 1 of base 0x21, so
REVISION reads ``0x0000_0121``. It changes one thing at the pins: ``err``
also stays high while STATUS bit 13 is set, that is after a scrub stopped at
its repair cap, until the host writes SCRUB_COUNT. ERR_CLEAR clears only the
recovery sequencer's part. A board that wires ``err`` to an edge-triggered
interrupt must read STATUS after each acknowledgement and serve again while
``err`` is still high, because a second event that arrives while the first
holds the pin gives no new edge (Interface specification, Error output).
Software written for release 2.1 that polls STATUS needs no change. The
pinout, the pad cells, the board budgets and the replica are release 2.1's.

Release 2.3 is a new base, 0x23, with metal revision 0, so REVISION reads
``0x0000_0023``. It keeps release 2.2's ``err`` and the pinout, pad cells
and board budgets of release 2.1, and bounds every recovery to 1,600 cycles
(see Recovery at the pins above). Its base layers are new, so masks
of release 2.1 and 2.2 do not carry over. The ``err`` register is an ordinary
flop at the end of shared chain 5, and the chip's spare list has seven spare
flops. In test mode ``err`` is not specified, so test patterns must not
compare it.

What is open
------------

At release 2.3 the replica is signed off (``SIGNOFF PASS``). The chip ends
``SIGNOFF OPEN`` on one item pending in ``tb/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - electrical, capacitance in every mode and corner
     - Sign-off holds the board's driving cell at each bidirectional port
       (``bus_ad``, ``gpio``), the kit's 30 mA pad, to that cell's own
       capacitance limit against the 10 pF board load, and no kit cell
       drives 10 pF within its limits. Input timing at 10 pF passes, and the
       board transition check passes at every corner. The electrical limits
       check stands in for every other pin and finds none over its limit,
       but the chip's 16 mA bidirectional pads drive 10.28 to 10.29 pF (the
       board's 10 pF, their own input capacitance and the wire to the bond
       pad), and the tables of every bidirectional pad of the kit end at
       10 pF. Their output delays are therefore extrapolated by up to 2.9%
       past the tables. That check fails on these 32 pins alone.

Every other own check of the project passes on the final layouts of both
levels (chains, scan shift, four-state, floorplan, flat timing, TM2.bR,
electromigration, separation and utilization, board transition, clock slew,
pad list, equivalence), and so do the exit-criteria runs.
