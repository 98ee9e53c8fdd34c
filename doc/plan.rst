Rosefinch-TMR design plan
=========================

Rosefinch-TMR is a radiation-tolerant spacecraft controller on IHP SG13G2 at
100 MHz. Three identical RV32 replicas run one program in lockstep, each from
its own instruction and data SRAM. Every output that the board sees comes from
a port-stage register in each replica and passes through a bitwise majority
voter straight into its pad, so a single upset is masked in the cycle it
appears and is flagged one cycle later.

A flag starts a recovery. We stop the three replicas on a bus clock boundary
and freeze the board by stopping the forwarded clock low. We copy a healthy
replica's SRAMs into the faulty one through the macros' BIST ports, rotate the
scan chains of all three at 100 MHz through a per-replica majority, and release
them together on a bus edge. The worst case is 1,036 + L cycles, where L is the
length of a rotated chain segment, against a limit of 1,600.

The board sees a 16-bit multiplexed bus at 50 MHz, 16 GPIOs, four interrupts,
an SPI register port and an error pin. Pins, bus protocol, memory map and SPI
registers are given in the Interface specification, which this plan follows.

Levels and units
----------------

We harden the replica once and place it three times. Resync shifts state from
one copy into another at 100 MHz, so all three need the same chain order and
the same chain timing, which one layout gives by construction.

.. list-table::
   :header-rows: 1

   * - Level
     - Contains
     - Instances
   * - ``replica``
     - RV32 pipeline and trap unit, 1024x32 ISRAM
       (RM_IHPSG13_1P_1024x32_c2_bm_bist), 512x32 DSRAM
       (RM_IHPSG13_1P_512x32_c2_bm_bist), bus interface, I/O registers, port
       stage, capture registers and copies, BIST read registers, four clock
       gates, four scan chains
     - ``u_replica_a``, ``u_replica_b``, ``u_replica_c``
   * - ``rosefinch``
     - 70 pads, voters and flags, input fan-out, rotation feed,
       ``recovery_sequencer``, ``bist_controller``, ``spi_port`` and
       ``spi_registers``, ``clock_reset_unit``, test control, two scan chains
     - chip top

SRAMs, clock gates, the SPI clock mux, synchronizers and pads sit behind
wrappers (``sram_1024x32``, ``sram_512x32``, ``clock_gate``, ``clock_mux``,
``sync_cell`` and one per pad type), and so, from release 2.1, do the spare
flops and the metal revision's tie cells (``spare_flop``,
``metal_revision``). The top instantiates ``replica`` without a
parameter override, so the three copies are one netlist.

Size and register count
~~~~~~~~~~~~~~~~~~~~~~~

The estimate is 8,500 cells per replica and 4,000 shared, about 29,500 in all.
The parameter ``NUM_REGS`` moves it most. It is 16 (RV32E) or 32 (RV32I), and
we set its default at the first synthesis to the value whose replica cell count
is nearest 8,500, provided that L stays at 540 or less. Both counts below come
from that synthesis (see the run record of the first synthesis); cell counts
include the four clock gates and the two SRAMs.

.. list-table:: Register count, first synthesis
   :header-rows: 1

   * - ``NUM_REGS``
     - Replica cells
     - Core-gate flops C
     - L = ceil(C / 4)
     - Worst resync, 1,036 + L
   * - 16
     - 9,420
     - 1,160
     - 290
     - 1,326
   * - 32
     - 12,282
     - 1,672
     - 418
     - 1,454
   * - chosen
     - 16
     -
     -
     -

The plan was first made for 32 registers, about 1,700 flops per replica of which
about 1,550 are on the core gate, so L is about 390. The chosen 16 registers
give L = 290, and release 2.1's eight spare flops make it 292. Every figure
below that depends on L says so.

Replica
-------

Pipeline
~~~~~~~~

The SRAMs set the pipeline. At the slow corner the 1024x32 macro's Liberty
gives A_DOUT 7.25 ns after A_CLK and the 512x32 macro 6.38 ns, at the smallest
clock slew and load of its tables. A_DOUT may drive only 64 fF. With 5% derate
the ISRAM read is 7.61 ns, and 0.3 ns of uncertainty and about 0.3 ns of setup
for a scan flop leave under 1.8 ns of the 10 ns period for the A_DOUT wire and
the skew between the memory gate and the core gate. No logic fits there, so
read data is captured in a register beside the macro's pin edge and used one
cycle later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - next PC to the ISRAM address pins
   * - F2
     - ISRAM read, captured in the instruction register at the macro
   * - D
     - decode, register file read, bypass
   * - E
     - ALU, branch resolution, DSRAM address and store data
   * - M
     - DSRAM read, captured in the load register at the macro
   * - W
     - load alignment, sign extension, write back

Full bypassing gives one instruction per cycle where no hazard stalls. The
designers may move work between stages where placed timing asks for it, but the
instruction and load registers stay at the macros. The core fetches only from
the ISRAM. Loads and stores reach the DSRAM, the external bus and the I/O
registers. The trap unit takes the four interrupts, ECALL, EBREAK, illegal
instructions and the exceptions that the Interface specification lists
(section Processor).

Bus interface and port stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus state machine is core-gate logic on ``clk`` that acts only at bus edges
(cycles with ``bus_phase`` high). A word takes four bus cycles (A1, A2, D1, D2),
and the pipeline stalls for the whole access. ``bus_wait_n`` is sampled at every
bus edge, and a low sample at the edge that starts a data-phase cycle repeats
that phase in the next cycle. The state machine can act on a sample only at the
next port-stage load, which is why the board drives the request one cycle ahead.

Every voted bit leaves the replica from a port-stage flop on ``bus_clk`` behind
the port gate. The port stage holds no state of its own. Each flop is reloaded
at every bus edge from the state machine's next outputs, which depend on core
flops only. With ``bus_idle`` high it loads idle bus values (``bus_ale`` 0,
``bus_oe_n`` and ``bus_we_n`` 1, ``bus_cs_n`` 11, ``bus_ad_oe`` 0,
``bus_ad_out`` 0) while GPIO outputs keep reloading from the GPIO registers. Its
reset value is the idle bus with ``gpio_out`` and ``gpio_oe`` at 0. The port
stage is held during recovery, so the pads keep their values, and it reloads
from the resynced core at the release edge.

Capture registers and capture copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bus, GPIO and interrupt input is sampled at every bus edge by a capture
register at the replica's pin, on ``bus_clk`` behind the bus gate. At the next
mid edge (the ``clk`` edge that is not a bus edge) the core copies each capture
register into a capture copy, which is a core-gate flop in a rotated segment.
All core logic reads the copies only.

The copies make the stop and the release exact without refreshing the capture
registers:

- At bus edge m − 1 the capture registers take their last sample.
- At mid edge m, the core's last edge, the copies take that sample, so every
  sample that the capture registers took has reached a copy before the core
  stops.
- After m the bus and port gates stay closed and ``bus_clk_out`` stays low, so
  the board holds its outputs.
- The copies are rotated with the rest of the core, so the faulty replica ends
  with the majority's copies.
- At the release bus edge r + 1 the capture registers of all three replicas
  sample the frozen pads, which hold the values the board drove before the stop.
  The copies take them at r + 2.

The bus gate is therefore open only while ``run`` is high.

Clock gates
~~~~~~~~~~~

Each gate is a ``clock_gate`` wrapper around sg13g2_slgcp_1 (GATE is the
enable, SCE is ``test_mode``). The latch takes its enable while the clock is
low, so an enable that the top registers at edge t acts from edge t + 1 on.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Clocks
   * - core
     - ``clk``
     - ``run | rotate``
     - pipeline, register file, trap unit, bus state machine, I/O registers,
       capture copies, held addresses, instruction and load registers
   * - memory
     - ``clk``
     - ``run | bist_clk_en``
     - A_CLK and A_BIST_CLK of both SRAMs, both BIST read registers
   * - bus
     - ``bus_clk``
     - ``run``
     - capture registers
   * - port
     - ``bus_clk``
     - ``run | bus_idle``
     - port stage

Both clock pins of a macro take the memory gate's output because the macro's
Liberty times A_DOUT from A_CLK alone. A read through the BIST port is timed
only when both pins share one clock.

Behind the core gate, release 2.0 adds 25 gates for the register groups that
hold in most cycles of a run. Their flops still count as core-gate flops for
the scan chains, since their clock passes the core gate first. The section
Release 2.0 gives each gate's flops and enable.

SRAM pins and the BIST path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional pins are wired straight to the pipeline, and the BIST controller
and sequencer reach a macro only through its BIST pins. No gate is added to the
functional address, data or read-data paths. A_MEN is a control pin, so gating
it with ``run`` adds nothing to those paths.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Driven by
   * - A_ADDR, A_DIN, A_BM
     - pipeline, with the store byte mask expanded to bits
   * - A_MEN
     - pipeline request and ``run``
   * - A_WEN, A_REN
     - pipeline
   * - A_DLY
     - tied to 1, as the datasheet asks
   * - A_CLK, A_BIST_CLK
     - memory gate
   * - A_BIST_EN
     - ``bist_x_en``
   * - A_BIST_ADDR
     - held address while ``replay`` is high, else ``bist_x_addr``
   * - A_BIST_MEN, A_BIST_REN
     - ``bist_x_men`` or ``bist_x_ren``, each ORed with ``replay``
   * - A_BIST_WEN
     - ``bist_x_wen`` and not ``replay``
   * - A_BIST_DIN
     - ``bist_x_din``
   * - A_BIST_BM
     - tied to all ones

A 32-bit BIST read register beside each macro takes A_DOUT at every memory edge
and drives ``bist_x_dout``, so BIST and copy reads never touch the pipeline's
registers.

The datasheet allows no read or write in the cycle before and the cycle after
A_BIST_EN changes. Every change therefore has an idle memory edge on each side,
with A_MEN and A_BIST_MEN low. A_DOUT holds through idle edges. The pipeline's
last memory access can fall on the stop edge itself, so a stop raises
A_BIST_EN only after two idle edges, one with A_BIST_EN still low and one with
it high. The SRAM wrappers hold an assertion that fails on any access, through
either port, at a memory edge next to a change of A_BIST_EN. The behavioural
model of the macro does not check the rule, so the assertion is the only check.

Replay
~~~~~~

A copy reads the source's macros through their BIST ports, which changes their
A_DOUT. At the stop the pipeline may have issued an ISRAM or DSRAM read whose
data is not yet captured. The replica holds the address of the last ISRAM read
(the F2 fetch address) and of the last DSRAM read (the M-stage load address) in
core-gate flops, which are rotated. For one cycle before release, ``replay``
re-reads both addresses through the BIST ports of all three replicas. A_DOUT
holds through the idle edges that follow, so the instruction and load registers
of all three see the same data at the first edge after release.

Scan chains
~~~~~~~~~~~

The chains are written in the RTL, not stitched by the layout flow. The
testbench must run recovery through the chains on RTL and on every netlist, so
the rotation path has to exist in the RTL. Every flop of both levels is on a
chain, and the bit order is the RTL's and is the same in the three replicas
because they are one module. Synthesis maps the shift mux into the scan flop.

Each replica has four chains. Chain k runs from ``scan_in[k]`` through a rotated
segment of exactly L flops to ``rot_out[k]`` (the Q of its last rotated flop),
then through a tail to ``scan_out[k]``.

- Every core-gate flop is in exactly one rotated segment, and every flop in a
  rotated segment is on the core gate.
- Every other flop (port stage, capture registers, BIST read registers) is in a
  tail. These are off during a rotation, so the tails hold.
- All four segments have exactly L = ceil(C / 4) flops, where C is the
  core-gate flop count. One core gate shifts them together, so a shorter segment
  would end displaced. Up to three padding flops are added to reach equal
  lengths, and for no other reason.
- From release 2.1 the last two flops of every segment are spare flops, which
  count in C (section Release 2.1). The elaboration check fails unless each
  segment holds its share of the other core-gate flops, its two spares and no
  more than the allowed padding.
- The shift select of every chain mux in the replica is ``scan_en | rotate``.
- Every flop has an asynchronous reset, the register file included, so all
  three replicas start from identical state.

L is written once as ``localparam ROTATE_LENGTH`` in ``chain_length.vh``, which
the replica and the top both include. The replica checks at elaboration that its
own segment lengths equal it, and the SPI register CHAIN_LENGTH reads it.

Replica ports
~~~~~~~~~~~~~

The module header keeps this order. ``x`` stands for ``i`` (ISRAM, 10 address
bits) and ``d`` (DSRAM, 9 address bits).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - 100 MHz core clock
   * - ``bus_clk``
     - in
     - 1
     - bus clock from the top's gate, one ``clk`` pulse every second cycle
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, from the top's synchronizer
   * - ``test_mode``
     - in
     - 1
     - forces the four gates open
   * - ``scan_en``
     - in
     - 1
     - shift enable, already gated with ``test_mode`` by the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chain input, chain output at the end of each tail
   * - ``rot_out``
     - out
     - 4
     - rotation taps
   * - ``run``
     - in
     - 1
     - opens core, memory, bus and port gates
   * - ``rotate``
     - in
     - 1
     - opens the core gate, every chain mux selects its scan input
   * - ``replay``
     - in
     - 1
     - re-read of the held fetch and load addresses at the edge that ends it
   * - ``bus_phase``
     - in
     - 1
     - high in each ``clk`` cycle that ends on a bus edge
   * - ``bus_idle``
     - in
     - 1
     - opens the port gate, port stage loads idle bus values
   * - ``bus_ad_out``, ``bus_ad_oe``
     - out
     - 16 each
     - port stage, one enable per pad
   * - ``bus_ale``, ``bus_oe_n``, ``bus_we_n``
     - out
     - 1 each
     - port stage
   * - ``bus_cs_n``
     - out
     - 2
     - port stage
   * - ``bus_ad_in``
     - in
     - 16
     - capture registers
   * - ``bus_wait_n``
     - in
     - 1
     - capture register
   * - ``gpio_out``, ``gpio_oe``
     - out
     - 16 each
     - port stage
   * - ``gpio_in``
     - in
     - 16
     - capture registers
   * - ``irq_in``
     - in
     - 4
     - capture registers
   * - ``bist_clk_en``
     - in
     - 1
     - opens the memory gate while ``run`` is low
   * - ``bist_x_en``, ``bist_x_men``, ``bist_x_wen``, ``bist_x_ren``
     - in
     - 1 each
     - A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN
   * - ``bist_x_addr``
     - in
     - 10 or 9
     - A_BIST_ADDR
   * - ``bist_x_din``
     - in
     - 32
     - A_BIST_DIN
   * - ``bist_x_dout``
     - out
     - 32
     - BIST read register

The ISRAM group (``bist_i_*``) comes before the DSRAM group (``bist_d_*``).

Shared logic
------------

Voters and flags
~~~~~~~~~~~~~~~~

Each voted bit has one majority function of the three port-stage outputs
driving its pad cell directly. The kit has no majority cell, so each voter takes
two or three cells. The voted bits are ``bus_ad`` data and enable (16 + 16),
``bus_ale``, ``bus_oe_n``, ``bus_we_n``, ``bus_cs_n[1:0]`` and ``gpio`` data and
enable (16 + 16), 69 in all.

A replica is outvoted on a bit when it differs from the majority. The outvoted
terms are ORed per replica into three flag registers at the top. Port-stage
outputs change only after bus edges, so the flag registers are clocked by
``bus_clk`` and the path from a port stage through the voters and the OR tree
has a whole bus cycle. Clocked by ``clk`` it had half of one, which missed
10 ns by 1.6 ns at the first top placement. The flags feed the sequencer, the three mismatch
counters (one count when a replica's disagreement starts) and the ``err``
register, which rises one cycle after a flag and stays high as the Interface
specification describes (section Replicas, voting and recovery). The test-mode muxes for scan out
sit ahead of the voters on all three inputs, so the voters see three equal
values in test mode.

Input fan-out and rotation feed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bus, GPIO and interrupt input pad drives the capture registers of all
three replicas with no top register in between. Buffers on these nets are
allowed.

Each replica's ``scan_in[k]`` takes its own majority of the three
``rot_out[k]``, XORed with that replica's injection bit. There are three
separate majority gates per chain, so one upset gate touches one replica. In
test mode ``scan_in[k]`` takes the previous element of manufacturing chain k.

Recovery sequencer
~~~~~~~~~~~~~~~~~~

The sequencer's states are idle, stop, copy, rotate, replay, release, blank and
halted (STATUS codes 0 to 7). A flag with exactly one outvoted replica F starts
a recovery while ``auto_resync`` is set. The source H is the first healthy
replica in the order A, B, C, and G is the other healthy one. An SPI resync
command runs the same sequence with a named source and target.

The sequence below counts ``clk`` edges. Edge n ends cycle n. The disagreement
appears at the pads after bus edge −2, and the flag registers load it at bus
edge 0. Bus edges are the even ones.

.. list-table:: Recovery from a flag, cycle by cycle
   :header-rows: 1

   * - Edge
     - State after it
     - Action
   * - 0
     - idle
     - the flag registers load the disagreement. Last edge of the bus and port
       gates, last rising edge of ``bus_clk_out``
   * - 1 (m)
     - stop
     - ``err`` rises. Last core edge. Capture copies load. ``run`` ← 0,
       ``forward_enable`` ← 0, ``bist_clk_en`` ← 1. ``bus_clk_out`` falls and
       stays low. The pipeline's last memory access may fall here
   * - 2
     - stop
     - idle memory edge with A_BIST_EN low. ``bist_x_en`` ← 1 on both macros of
       all three replicas
   * - 3
     - copy
     - idle memory edge with A_BIST_EN high
   * - 4 to 1,029
     - copy
     - 1,026 copy edges. H and G are read at the same address on edges 4 to
       1,027 (ISRAM words 0 to 1,023, DSRAM words 0 to 511 in parallel). Two
       edges after each read, F's BIST port writes H's read register and the
       top compares H's and G's. At 1,029 ``bist_clk_en`` ← 0 and
       ``rotate`` ← 1
   * - 1,030 to 1,029 + L
     - rotate
     - L core edges shift every chain by one. ``rotate`` ← 0 and
       ``bist_clk_en`` ← 1 and ``replay`` ← 1 at the last of them
   * - 1,030 + L
     - replay
     - replay read in all three replicas
   * - 1,031 + L
     - replay
     - idle edge with A_BIST_EN high. ``bist_x_en`` ← 0
   * - 1,032 + L (i)
     - release
     - idle edge with A_BIST_EN low. ``bist_clk_en`` ← 0
   * - r
     - release
     - first mid edge at or after i (r = i for odd L, i + 1 for even L).
       ``run`` ← 1, ``forward_enable`` ← 1
   * - r + 1
     - blank
     - bus edge, the first edge of every gate. ``bus_clk_out`` rises, the
       capture registers sample the frozen pads and the port stages reload.
       ``err`` falls
   * - r + 2 to r + 5
     - blank
     - flags ignored for two bus cycles and one ``clk`` cycle (edges r + 1 to
       r + 5), then idle. The first idle cycle then ends on a mid edge, like
       the cycle after a new flag, so a disagreement that outlasts the blank
       stops the replicas on the edge that raises ``err``

The recovery takes r + 3 cycles, counted from the disagreement's first cycle
to the release edge. That is 1,035 + L for odd L and 1,036 + L for even L, so at most
1,036 + L. RESYNC_CYCLES holds this count. At the pins it equals the number of
``clk`` edges from the rise of ``err`` to the restart of ``bus_clk_out``, plus
three, and the bench checks that relation.

Note that the release must be allowed on the idle edge i itself when i is a mid
edge. Waiting for the next mid edge after i would cost two more cycles for odd
L and break the 1,036 + L bound.

Copy repair by vote
~~~~~~~~~~~~~~~~~~~

The copy compares H with G word by word. Where they differ, a single
unnoticed SRAM upset in H or G must not turn a recovery, or an SPI resync used
as a scrub, into a full stop. The stream of that macro pauses, F's old word at
that address is read through F's BIST port, and the word that two of the three
hold is written into every replica that differs from it (H or G, and F). The
stream then resumes at the next address. Only when all three words differ is
the event unrecoverable.

A repaired word costs at most 8 cycles. The DSRAM stream finishes 512 edges
before the ISRAM stream, so a repair there costs nothing until its pauses add
up to more than that, and we count every repair as if it fell in the ISRAM
stream. The number of repaired words that still fits in 1,600 cycles is
floor((1,600 − 1,036 − L) / 8). That is 21 at the estimated L of about 390 and
only 3 at the limit L = 540, so the count follows the first synthesis. The cost
as built is measured in the repair run (see Verification).

Unrecoverable events
~~~~~~~~~~~~~~~~~~~~

Two or three replicas outvoted in one event, or three different words in one
SRAM address during a copy, are unrecoverable. While the replicas run, the
sequencer registers ``run`` ← 0, ``forward_enable`` ← 0 and ``bus_idle`` ← 1 at
the first mid edge, so the port gate passes the next bus edge and all three port
stages load idle bus values. When the fault is found during a copy the replicas
are already stopped, and only ``bus_idle`` ← 1 is needed. The sequencer then
enters halted with ``bus_idle`` high and ``err`` high. ERR_CLEAR drops ``err``,
and the replicas run again only after a reset.

Other sequences
~~~~~~~~~~~~~~~

The same steps, in the order of the table above, serve the other sequences.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Steps
   * - start after reset (``run`` set, ready, memories loaded)
     - A_BIST_EN rise with its two idle edges (the replicas are already
       stopped), replay, the two idle edges of the fall, release
   * - stop by clearing ``run``
     - the stop edge m, then ``bist_clk_en`` ← 0
   * - SRAM fault injection
     - stop and the A_BIST_EN rise, read F's word through its BIST port, write
       it back with one bit inverted, replay, fall, release, blank
   * - chain fault injection
     - stop and the A_BIST_EN rise, rotation with F's ``scan_in[k]`` inverted
       in the chosen cycle, replay, fall, release, blank

BIST controller
~~~~~~~~~~~~~~~

One controller drives the BIST pins of all six macros, in parallel, at
100 MHz. Its address and data drivers serve, in order of priority, the
sequencer's copy and repair, then SPI requests.

- Memory clear after reset. It writes zeros into every word of all six SRAMs
  before program load, injection, the March test or ``run`` is accepted. A copy
  compares whole macros, and unwritten words would differ between replicas.
- March C− on request (BIST_CTRL bit 0) on all six macros in parallel. It
  reports a fail bit and the first failing word address per macro. The test
  ends with ⇕(r0), so it leaves the macros zeroed.
- Zeroing on request (BIST_CTRL bit 1), the same pass as the clear after reset.
- Program load. A LOAD_DATA write stores one word at the same address in all
  three replicas and increments LOAD_ADDR.
- Read back. A LOAD_DATA read returns the word at LOAD_ADDR from the named
  replica, through its BIST read register.
- SRAM injection, the read and inverted write-back of one word in F.

Every access is made with the replicas stopped, and every A_BIST_EN change gets
its idle edges.

SPI port
~~~~~~~~

The frame logic (bit counter, shift register and MISO register) runs on
``spi_sck`` and is held in asynchronous reset while ``spi_cs_n`` is high or the
chip reset is asserted. ``spi_sck`` runs only inside a frame, and the reset is
released at the falling edge of ``spi_cs_n`` while SCK is low, half a period
before its first rising edge, so no synchronizer on ``spi_sck`` is needed.
``spi_mosi`` is sampled on rising edges. ``spi_miso`` changes on rising edges
and is 0 from the falling edge of ``spi_cs_n`` until the read data starts.

Transfers between the SPI domain and ``clk`` use a toggle and held data in each
direction:

- Read. After edge 8 the SPI side holds the address and flips a read toggle.
  The ``clk`` side sees it through a ``sync_cell``, reads the register and
  loads a read holding register within five ``clk`` cycles. The SPI side loads
  that register into its shift register at edge 16, eight SCK periods (800 ns
  at 10 MHz) after the request, so the data has been still for over 700 ns.
- Write. At edge 48 the SPI side loads the address and data into a write
  holding register and flips a write toggle. The ``clk`` side sees the toggle
  through a ``sync_cell`` and takes the held data, which cannot change before
  edge 48 of the next frame.

The toggles and the write holding register are reset by the chip reset only,
not by ``spi_cs_n``. A write whose frame ends just before ``spi_cs_n`` rises is
thus still taken over by the ``clk`` side.

The ``clk`` side keeps an armed bit, cleared by reset and set from then on once
its synchronized ``spi_cs_n`` is high. Toggles that arrive while it is clear are
consumed and ignored, so a frame that was under way when the reset ended is
dropped whole. Its read returns the holding register's reset value, 0. The next
frame is served normally.

Clock and reset unit
~~~~~~~~~~~~~~~~~~~~

- Reset synchronizer. A ``sync_cell`` asserts the ``clk`` domain reset at once
  and releases it on the second ``clk`` edge after ``rst_n`` rises. It is
  bypassed in test mode.
- ``bus_tick``, a ``clk`` register that is high in the cycle before each bus
  edge. It goes to the replicas as ``bus_phase``.
- The bus clock gate, a ``clock_gate`` with GATE = ``bus_tick`` and
  SCE = ``test_mode``. Its output ``bus_clk`` is ``clk`` with every second pulse
  removed, so its rising edges are ``clk`` rising edges.
- The forwarded clock register ``bus_clk_out_q <= bus_tick & forward_enable``,
  placed at the ``bus_clk_out`` pad. It rises with ``bus_clk``, falls one
  ``clk`` cycle later and stays low while ``forward_enable`` is low.

Test control and chains
~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` forces every clock gate open, clocks the SPI domain from ``clk``
through ``clock_mux``, bypasses the reset synchronizers so that ``rst_n`` acts
directly, and routes six chains to the GPIO pads. In test mode the SPI frame
reset comes from ``rst_n`` alone, so that scan controls it like every other
reset. The top's shift select, and the ``scan_en`` given to the replicas, is
``test_mode & scan_en``.

.. list-table::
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
     - 3 × (L + tail k)
   * - 4, 5
     - ``gpio[4]``, ``gpio[5]``
     - ``gpio[10]``, ``gpio[11]``
     - every flop of the shared logic
     - set by the RTL

In test mode ``gpio[11:6]`` drive the chain outputs and ``gpio[5:0]`` are
inputs. Shift runs at 25 MHz on ``clk``.

Clocks and modes
----------------

.. list-table:: SDC clocks
   :header-rows: 1

   * - Clock
     - Source
     - func
     - resync
     - shift
   * - ``clk``
     - ``clk`` pad
     - 10 ns
     - 10 ns
     - 40 ns
   * - ``bus_clk``
     - generated on the bus gate's output, edges 1, 2 and 5 of ``clk``
     - 20 ns, 5 ns high
     - 20 ns, 5 ns high
     - gate open, ``clk`` passes
   * - ``bus_clk_out``
     - generated on the ``bus_clk_out`` port, edges 1, 3 and 5 of ``clk``
     - 20 ns, 10 ns high
     - 20 ns, 10 ns high
     - not defined
   * - ``spi_sck``
     - ``spi_sck`` pad
     - 100 ns, asynchronous to ``clk``
     - 100 ns
     - not defined, the SPI domain runs on ``clk``

- func is the mission mode, at-speed BIST included. Case analysis holds
  ``test_mode`` and ``scan_en`` at 0. ``rotate`` stays free, because the
  sequencer switches it at full speed at the start and end of every rotation,
  so its fan-out to every chain mux and the core gate is timed at 10 ns.
- resync times the rotation at 100 MHz. Case analysis sets ``rotate`` to 1, so
  the chain muxes take the rotation path. Only core-gate flops rotate, so
  ``bus_clk`` keeps 20 ns and every port budget holds as in func.
- shift sets ``test_mode`` to 1 and leaves ``scan_en`` free. Both shift and
  capture cycles are then timed at 25 MHz, including capture paths between the
  SPI logic and the ``clk`` logic, which are asynchronous in the mission and
  timed in no other mode.

The replica's own SDC has ``clk`` and ``bus_clk`` on its pins in the same three
modes, with ``bus_clk`` 20 ns, 5 ns high and aligned with ``clk``. Uncertainty
is 0.3 ns for setup and 0.05 ns for hold on every clock in every mode. We apply
5% derates, early and late, on cells and nets at every corner. Port budgets of
the requirements hold in func and resync, at the slow corner (1.08 V, 125 °C)
for setup and at the slow and fast corners for hold.

.. list-table:: Paths between clocks
   :header-rows: 1

   * - From
     - To
     - How
   * - ``bus_clk``
     - ``clk``
     - synchronous, one ``clk`` period (capture registers to capture copies);
       the port stage reaches the flag registers within ``bus_clk``
   * - ``clk``
     - ``bus_clk``
     - synchronous, one ``clk`` period (state machine's next outputs to the
       port stage)
   * - ``spi_sck``
     - ``clk``
     - toggles through ``sync_cell``, held data sampled only after its toggle
       is seen. The data paths get ``set_max_delay -ignore_clock_latency`` of
       10 ns and no hold check
   * - ``clk``
     - ``spi_sck``
     - read holding register, loaded over 700 ns before the SPI side uses it.
       Same bound of 10 ns
   * - ``rst_n``, ``spi_cs_n`` pads
     - ``clk``
     - ``sync_cell`` (reset synchronizer, ``spi_cs_n`` level for the armed bit)
   * - ``spi_cs_n`` pad
     - ``spi_sck``
     - asynchronous reset of the frame logic, timed as an SPI input with its
       recovery check against the first rising SCK edge

GPIO and interrupt inputs are timed against the bus clock. An input that
changes inside a capture register's setup window can be taken differently by
the three replicas. The replicas then diverge and a later disagreement starts a
recovery, so the board must keep these inputs to their 9 ns budget.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` low
     - 50 ns (five ``clk`` cycles)
     - every flop of both levels, the SPI frame logic, toggles and holding
       registers included. Bus outputs go idle, ``bus_clk_out`` stops low,
       ``err`` is 0, the replicas are stopped
     - SRAM contents (cleared afterwards, see below)
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI frame logic (bit counter, shift register, MISO register)
     - every register, the toggles, the write holding register and a write
       already sent to the ``clk`` side

Every flop has an asynchronous reset, so assertion acts at once. The 50 ns of
``rst_n`` cover the reset tree's insertion delay and pulse width with a wide
margin. The ``clk`` domain leaves reset on the second ``clk`` edge after
``rst_n`` rises. The 100 ns of ``spi_cs_n`` are ten ``clk`` cycles, so the
two-flop synchronizer of the armed bit sees every high interval.

No port takes a transfer while the logic behind it is in reset. During
``rst_n`` the frame logic is held in reset and the bus is idle. After ``rst_n``
the SPI port serves no frame until the armed bit is set.

After reset the BIST controller clears all six SRAMs. The access rules need
1,030 edges from the rise of ``rst_n``: two for the reset synchronizer, two idle
edges for the A_BIST_EN rise, 1,024 write edges (the DSRAM's 512 in parallel)
and two idle edges for the fall. STATUS.ready is set at most 1,040 cycles after
``rst_n`` rises, as the Interface specification states. Until then writes of
``run``, LOAD_DATA, BIST_CTRL, RESYNC_CMD and INJECT_CTRL are refused, and SPI
reads are served. The replicas stay stopped until the program is loaded and
``run`` is set.

In test mode the synchronizers are bypassed and ``rst_n`` resets every flop
directly, the SPI frame logic included.

Budgets
-------

Die and core
~~~~~~~~~~~~

The south row sets the die width. Two 180 um corner cells and 29 pads of 80 um
give 2 × 180 + 29 × 80 = 2,680 um. The 70 um bond pads outside the pad cells and
the seal ring add 140 um on each side, so the die is 2,680 + 2 × 140 = 2,960 um
wide.

The core sits 360 um inside the die edge (140 um of bond pad and seal ring,
180 um of pad, 40 um of core ring and clearance). It is
2,960 − 2 × 360 = 2,240 um wide.

The core height comes from 52% utilization, counted as standard-cell and SRAM
area over core area::

   H_core = (A_cells + A_SRAM) / (0.52 × 2,240 um)
   H_die  = H_core + 2 × 360 um

A_SRAM is fixed by the macros' LEF outlines, 416.64 × 336.46 um and
416.64 × 191.34 um, so 3 × (140,184 + 79,720) = 659,713 um².

.. list-table:: Core height, first synthesis
   :header-rows: 1

   * - Figure
     - Estimate
     - First synthesis
   * - A_cells, standard cells of all levels
     - 583,900 um² (5,400 scan flops at 63.5 um², 24,100 cells at 10 um²)
     - 495,800 um² (3 × 141,709 of the replica and 70,622 shared)
   * - A_SRAM
     - 659,713 um²
     - 659,713 um²
   * - H_core
     - 1,073 um
     - 992 um
   * - die
     - 2,960 × 1,793 um
     - 2,960 × 1,712 um

Replica blocks and strips
~~~~~~~~~~~~~~~~~~~~~~~~~

The core height is split into a 90 um south strip for the shared logic, the
replica row and a 30 um north strip for the GPIO and interrupt voters. The
replicas are therefore H_core − 120 um tall, 950 um at the estimate, and 700 um
wide. Three blocks and two 40 um gaps take 2,180 um of the 2,240 um core,
leaving 30 um at each end. The gaps are 10 um over the 30 um that keeps one
particle track to one replica.

In the replica the SRAM stack is 416.64 um wide and
336.46 + 40 + 191.34 = 567.8 um tall. At the estimate a replica holds
219,904 um² of SRAM and about 176,000 um² of cells (1,700 flops at 63.5 um²,
6,800 cells at 10 um²), 60% of its 665,000 um². The block outline follows the
first synthesis with the core.

As built, the replica is 1,500 sites by 231 rows, 720 × 873.18 um, and the
gaps are 39.84 um, since the core is 2,239.68 um wide on the site grid. The
south strip was widened from 24 to 32 rows when the 90 um strip failed global
routing, and the north strip has 8 rows (30.24 um). With 32 south rows the
core was 1,024.38 um high and the cells and SRAMs took 53.4% of it (1,224,900 um²
at the RTL freeze). 52% asks for 1,224,900 / (0.52 × 2,239.68) = 1,051.8 um,
278 rows, so the south strip takes the 7 rows left over and has 39 rows
(147.42 um). The core is 2,239.68 × 1,050.84 um and the die
2,960 × 1,774 um (5,251,040 um²). The utilisation that the check measures on
the final layout is given in the README, with the run that measured it.

Top-level signals stay on Metal1 to Metal5 and never cross a replica, so they
run in the strips and the gaps. The busiest cut of the south strip is the one
between two replicas, which carries one replica's BIST buses (about 160 nets),
its rotation nets (8), voter inputs of bus bits whose pads lie beyond the cut
(about 60) and the bus inputs (17), about 250 nets. The strip has
90 / 0.42 = 214 tracks on each of Metal3 and Metal5, about 430 together, before
the Metal5 straps. This is an estimate, and global routing of the top decides
it.

Bus output
~~~~~~~~~~

The forwarded edge reaches its pin about 5.7 ns after the internal edge (tree
1.0, register 0.4, 16 mA pad into 10 pF 4.3). Data launched by ``bus_clk`` at
the port stage must be valid 8 ns before the next forwarded edge, so it is due
at its pin 20 + 5.7 − 8 − 0.3 = 17.4 ns after the internal edge.

.. list-table:: Bus output path, estimate
   :header-rows: 1

   * - Part
     - ns
   * - port stage clock latency
     - 1.5
   * - port stage clock to Q
     - 0.5
   * - replica edge
     - 0.5
   * - top route, up to 2 mm
     - 1.5
   * - voter
     - 0.5
   * - output pad into 10 pF
     - 4.3
   * - total, against 17.4
     - 8.8

For hold the same data must reach its pin after the forwarded edge of the
launching cycle. Both paths end in a pad of about 4.3 ns. Before the pad the
data takes 4.5 ns on the longest route and about 3.2 ns on the shortest,
against 1.4 ns for the forwarded clock, so about 1.8 ns of hold margin remain at
the slow corner (an estimate, less at the fast corner). Extra latency in the
forwarded clock's tree gives the output budget that time and takes it from the
input budget.

Bus input
~~~~~~~~~

Data reaches its pad 5.7 + 9 = 14.7 ns after the internal edge. The input pad
(about 1 ns), up to 2 mm of route (1.5 ns) and the replica edge (0.5 ns) bring
it to the farthest capture register at about 17.7 ns. It is captured at 20 ns
plus the capture register's clock latency (about 1.5 ns), less 0.3 ns of setup
and 0.3 ns of uncertainty, so about 3.2 ns remain. This is the tighter of the
two bus budgets, and each nanosecond of extra latency at the forwarded clock
register is taken from it.

GPIO and interrupts
~~~~~~~~~~~~~~~~~~~

GPIO and interrupts are timed against the bus clock, 9 ns each way. A GPIO
output follows the bus output path (8.8 ns) against 20 − 9 − 0.3 = 10.7 ns,
so about 1.9 ns remain for the longest north-strip route, from replica C to
``gpio[0]``. A GPIO or interrupt input arrives at about 9 + 1 + 1.5 + 0.5 = 12 ns
against about 20.9 ns. The output is the tight one.

The replica's constraints count from the same internal edge. A GPIO output is
due at its pin 20 − 9 = 11 ns after that edge. The top's route, voter and pad
take 1.5 + 0.5 + 4.3 = 6.3 ns and the top's clock reaches the replica's
registers 1.0 ns after the edge, so the replica has 11 − 6.3 − 1.0 = 3.7 ns
from its clock to ``gpio_out`` and ``gpio_oe``, an output delay of
20 − 3.7 = 16.3 ns. The bus outputs have 10.4 ns (an output delay of 9.6 ns),
because their reference edge reaches the board 5.7 ns after the internal one.
GPIO and interrupt inputs keep the bus inputs' input delay of 16.2 ns, which
places the board's edge 5.7 ns later than theirs and is therefore the harder
of the two.

SPI
~~~

The output budget is 45 ns of 100 ns. A launch on the falling SCK edge would
leave 5 ns for SCK pad, tree, register and a MISO pad into 10 pF (about 7 ns),
so MISO changes on the rising edge and the master samples it one period later,
with 55 ns available. The first bit is driven from the falling edge of
``spi_cs_n``. The input budget of 40 ns leaves about 60 ns for MOSI. With a
minimum input delay of 0, the MOSI and ``spi_cs_n`` paths must be longer than
the SCK tree for hold, so we expect hold buffers there.

SRAM read
~~~~~~~~~

.. list-table:: ISRAM read to the instruction register
   :header-rows: 1

   * - Part
     - ns
   * - A_CLK to A_DOUT, slow Liberty at its smallest slew and load
     - 7.25
   * - with 5% derate
     - 7.61
   * - uncertainty
     - 0.3
   * - setup of the scan flop, slow Liberty, about
     - 0.3
   * - left for the A_DOUT wire and gate-to-gate skew
     - 1.79

At 0.1 ns of clock slew and 34 fF the Liberty gives 7.37 ns, 7.74 ns derated,
and the margin falls to about 1.66 ns. The DSRAM (6.38 ns, 6.70 ns derated)
leaves about 2.7 ns. The memory gate and the core gate are separate branches of
the ``clk`` tree, so their skew counts here.

Paths between replicas
~~~~~~~~~~~~~~~~~~~~~~

The rotation feed (``rot_out`` of one replica through a majority and an XOR to
``scan_in`` of another), the copy data (H's BIST read register to F's
A_BIST_DIN) and the compare of H with G, which decides F's ``bist_x_men`` and
``bist_x_wen`` in the same cycle, run from one replica to another in one
``clk`` period. From replica A to replica C the route is about 1.5 mm. We
estimate each at about 5 ns of the 10 ns (register 0.5, edges 1.0, route 2.0,
gates 0.7, setup 0.3, uncertainty 0.3), with the skew between two replicas'
trees on top. The flat timing script checks them.

The replica's constraints share each of these paths as 3 ns at the launching
replica (read register or rotation tap to its pin), 4 ns at the top and 3 ns at
the capturing replica (pin to flop or macro pin), so the replica's input delay
on ``scan_in``, ``bist_x_din``, ``bist_x_men`` and ``bist_x_wen`` is 7 ns and its
output delay on ``rot_out``, ``scan_out`` and ``bist_x_dout`` is 7 ns. Control
that a top register launches (``run``, ``rotate``, ``replay``, the BIST
addresses and the other BIST enables) arrives at the replica's pins at 4 ns and
has 6 ns inside.

Resync
~~~~~~

The worst recovery is 1,036 + L cycles with no repaired word. The limit of
1,600 cycles gives L ≤ 564. We keep L at 540 or less, so that at least 24 cycles
of margin remain (1,600 − 1,576). At the estimated L of about 390 the worst case
is about 1,426 cycles and 21 repaired words fit.

Floorplan and power grid
------------------------

Floorplan
~~~~~~~~~

- The three replicas are placed R0, side by side west to east (A, B, C), 40 um
  apart in the replica row.
- In each replica the DSRAM sits at the north-west corner and the ISRAM below
  it with a 40 um channel, both R0 with their pins on the bottom edge. The
  ISRAM, whose read binds hardest, faces the pipeline directly. The pipeline
  fills the area east and south of the stack.
- The port stage and capture registers sit along the block edge at their pins.
  The instruction and load registers sit at their macros' pin edges.
- Bus, BIST, scan, rotation, clock and reset pins are on the replica's south
  edge, GPIO and interrupt pins on its north edge east of the DSRAM.
- The south strip holds the bus voters under their pads, the sequencer, BIST
  controller and rotation majorities near the centre, the SPI port and the
  clock and reset unit at the west end, and test control at the east end. The
  forwarded clock register sits at the ``bus_clk_out`` pad.
- The north strip holds the GPIO voters under their pads and the interrupt
  fan-out.

Power grid
~~~~~~~~~~

- Replica: Metal1 rails, Metal5 straps across the whole block and over the
  SRAMs to meet their supply pins, and TopMetal1 straps that are the block's
  supply pins.
- Top: a core ring on TopMetal1 and TopMetal2 joined to the VDD and VSS pads on
  all four edges, TopMetal2 straps across the core and over the replicas joined
  to their TopMetal1 pins, and TopMetal1 and Metal5 over the strips. The I/O
  supplies run in the pad ring.
- Static IR drop is at most 3% per rail. The drops of the two levels add, so we
  give 2.0% to the top (pad to replica pins, and to the top's own cells) and
  1.0% to the inside of the replica. At 1.2 V these are 24 mV and 12 mV.
- TopMetal2 lines wider than 5 um keep 5 um from a neighbour that they run
  beside for over 50 um (TM2.bR), in the ring and the straps too.
- DC currents stay within the technology LEF's electromigration limits.

Verification
------------

The reference is an instruction-set and bus model in SystemVerilog. The
testbench is written from this plan and the Interface specification, apart
from the RTL, and it compares every bus transaction with the model. It reaches the design only through its pins. Programs are loaded over
SPI, and upsets are made with INJECT_CTRL. The SRAM wrapper assertion is active
in every run. Every run passes on RTL and on the netlists.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``isa``
     - every RV32 instruction class, CSRs, traps and exception causes, against
       the model
   * - ``workload``
     - a sustained loop in local memory, ``FIGURE ipc_permille`` between two bus
       marker writes, and the activity for power between the same two writes,
       whose times it prints as figures
   * - ``bus``
     - reads and writes on both chip selects, sub-word loads, refused sub-word
       stores, wait states before and in each data phase
   * - ``irq``
     - the four interrupts, masking by mie and mstatus.MIE, lowest number
       first, mepc and MRET
   * - ``march``
     - March C− on all six macros passes, BIST_RESULT and BIST_FAIL_ADDR read
       clean, zeroing and read back
   * - ``resync_a``, ``resync_b``, ``resync_c``
     - an SRAM and a chain upset in replica A, B or C mid-program, the first
       recovery after reset included. Recovery within 1,036 + L, bus traffic
       equal to the model, RESYNC_CYCLES against the pins,
       ``FIGURE resync_cycles``. The B run also issues a RESYNC_CMD scrub
   * - ``flag_phases``
     - a flag in each of the four bus phases, in a wait state and with a
       memory access on the stop edge. The board model fails on any spurious
       bus cycle
   * - ``repair_unrecoverable``
     - a latent SRAM upset in the source repaired by vote, a latent chain upset
       in a healthy replica voted away during rotation, three different words
       and two replicas outvoted in one event ending halted with the bus idle,
       ERR_CLEAR
   * - ``resets``
     - ``rst_n`` at 50 ns and ``spi_cs_n`` high at 100 ns, alone and together,
       from a random start state, in mid-traffic, in each ``clk`` cycle of an
       SPI transfer between clocks, an access in the first cycle after each,
       the first-frame rule, STATUS.ready within 1,040 cycles
   * - ``spi_conflicts``
     - every row of the Interface specification's Conflicts section, with
       STATUS bit 12

The bench can make no macro fail, so the March run checks only fault-free
macros. That the controller reports a failure is left to mutation testing.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - Measured
   * - ``ipc_permille``
     - ``workload``
     - at least 900
     - 974
   * - ``resync_cycles``
     - ``resync_a``, ``resync_b``, ``resync_c``
     - at most 1,600, and 1,036 + L by design
     - 1,328 (L = 292; 1,326 at L = 290 before release 2.1)
   * - cycles per repaired word
     - ``repair_unrecoverable``
     - at most 8
     - 4

Beside the sign-off command, the project's own scripts make these checks. Each
is seen to fail once on a bad input.

.. list-table:: Project scripts
   :header-rows: 1

   * - Script
     - Check
   * - chains
     - four rotated segments of exactly L flops in the replica netlist, every
       rotated flop on the core gate, every core-gate flop rotated
   * - scan shift
     - a shift simulation through all six chains of the chip netlist. Each
       chain has its expected length, and one bit order holds in all three
       replicas
   * - four-state
     - a short four-state run in the simulator in which no control output is
       unknown after reset
   * - flat timing
     - both levels timed together with each replica's parasitics, every mode
       and corner, for bus, GPIO, rotation and copy paths
   * - utilization
     - standard-cell and SRAM area over core area at 52% within half a
       point, and the
       floorplan targets (keep-outs, pin sides, macro orientation, routing
       layers)
   * - replica separation
     - at least 30 um between any two replica regions
   * - TM2.bR
     - 5 um between TopMetal2 lines over 5 um wide that run side by side for
       over 50 um, power included
   * - electromigration
     - DC current in every grid segment against the technology LEF's limits
   * - clock-tree slew
     - where the SDC limits clock slew, the slew at every clock-tree pin in
       every mode and corner on the final layout

Release 1.1: autonomous scrub
-----------------------------

Release 1.0 corrects a replica only after the voters flag it or the host
writes RESYNC_CMD. A latent upset in an SRAM word that the program never reads,
or in a flop that never reaches a pin, stays until a second upset at the same
place in another replica makes the event unrecoverable. Release 1.1 adds a
scrub that the chip starts on its own. Its registers, timing and conflicts are
specified in the interface note (sections Scrub and Conflicts). The replica is
not touched.

Function
~~~~~~~~

- ``scrub_timer`` is a module of its own on ``clk``. It holds SCRUB_PERIOD, a
  20-bit prescaler and an 8-bit count, the due flag, the next target, the
  scrub's repair count, SCRUB_COUNT, REPAIR_COUNT and the cap flag. It gives the
  sequencer a request and a target, and takes back the sequencer's idle state
  and the BIST lanes' repair strobes.
- A scrub is the RESYNC_CMD sequence with target A, B, C in turn and source B,
  C, A. Copy repair by vote corrects a latent word in any of the three SRAMs,
  and the rotation gives every replica the majority of the three chains, so
  one scrub clears latent upsets in all three replicas.
- The scrub is the lowest request. The timer counts only while the replicas
  run with ``auto_resync`` set and the sequencer idle, and every sequence that
  copies and rotates restarts it, since it has just scrubbed.

Repair cap
~~~~~~~~~~

A stuck SRAM bit makes about half the words of that macro differ in every
scrub whose source or compare replica holds it. With bit 5 of replica B's data
SRAM stuck at 0 that is about 256 words. At the measured 4 cycles a repair
they pause the DSRAM stream by 1,024 cycles, of which 512 fall inside the
ISRAM stream's longer run, so the scrub takes 1,326 + 512 = 1,838 cycles, far
past 1,600. A scrub therefore repairs at most
C = floor((1,600 − 1,036 − L) / 8) words, the count of the section on copy
repair, 34 at L = 290 and still 34 at release 2.1's L = 292. Counting 8 cycles a word keeps the bound at the
specified worst case, not at the measured cost. The copy stops at the cap,
the words after it keep the target's own contents, and the sequence rotates
and releases as usual. The stop takes effect one cycle after the repair write
that reaches the cap, so that the late repair strobes of the BIST lanes stay
out of the sequencer's next state, and a scrub repairs at most C + 1 words.
STATUS bit 13 then asks the host for a March test,
which names the macro. From release 2.3 every copy counts toward the cap (see
Release 2.3).

ECO method
~~~~~~~~~~

Release 1.0's RTL, constraints and scripts stay as they are, so make rebuilds
its database. The change is a patch in ``eco/`` that make applies to a copy of
the RTL, the bench and the constraints.

- The patched RTL keeps every register name of release 1.0. New fields of an
  existing state vector go above its top bit, so no register is renumbered.
- The new flops are on shared chain 4 in the RTL, as every flop is, so the
  layout stitches nothing and the scan shift check measures the new length.
- The top is synthesized flat, so gate and net names differ between two
  syntheses, while register names match. The ECO netlist keeps release 1.0's
  routed netlist and replaces, for every register and macro or pad pin whose
  next-state function changed, its fan-in cone with the one of the new
  synthesis. A net of the new cone whose function an existing net already has
  is taken from the layout, and cells that then drive nothing are swept.
- A scripted stage on release 1.0's routed chip database applies that netlist.
  Release 1.0's cells stay locked. New cells go into free sites of the south
  strip next to their fan-in and fan-out, new flops take the nearest leaf
  buffer of the existing clock tree, and only touched nets are routed again.
  Fill, seal ring and GDS follow as in release 1.0.
- The ECO has its own sign-off configuration, a variant of the chip with the
  same limits and a frozen table against release 1.0's routed chip. Its
  equivalence checks prove the ECO netlist against the patched RTL.
- Its targets are no release 1.0 cell moved, at most 1,200 cells added and
  500 removed, and at most 3,500 nets rerouted. The added cells are the
  scrub's own 59 flops and about 300 gates, the replaced cones (about 400
  cells, against about 400 swept), and the buffers of repair and hold fixing
  on the new paths. The router also reroutes neighbours of the touched nets.

The names of the synthesized gates and nets carry no meaning across two
syntheses, so the ECO netlist matches nets by function. Every net is given
4,096 random patterns of the registers, ports and block outputs that it
depends on, drawn at several biases so that wide decodes also toggle. Equal
patterns only propose a match: an SMT solver then proves each match, and each
pin that is taken as unchanged, before it is used. A proposal that fails
falls back to the next candidate or to a new cell.

Budgets
~~~~~~~

The utilisation check holds the core to 52% within half a point, and release
1.0 stands at 52.09%, so the ECO has about 0.41 points of the 2,239.68 ×
1,050.84 um core, 9,600 um². The timer holds 62 flops (8 for SCRUB_PERIOD, 20
for the prescaler, 8 for the count, 16 for SCRUB_COUNT and REPAIR_COUNT, 6 for
the scrub's repair count, 2 for the next target, and the due and cap flags).
At 63.5 um² a flop and with about 200 gates they come to about 5,900 um², or
6,900 um² with buffers and hold cells, 52.38%. As built the timer holds 59
flops: the due flag is a compare, the step count also counts the scrub's
repaired words, and the repair strobes and the cap's stop take three flops.
Shared chain 4 grows from 232 to 291 flops. The timer
and its compare run at 100 MHz inside the ``clk`` domain, and the only new
crossing is the SPI write of SCRUB_PERIOD through the existing write path. A
scrub with no repaired word stops the replicas for 1,033 + L = 1,323 cycles, since it starts
on its own stop edge, three cycles after the point from which a flagged recovery counts.

Verification
~~~~~~~~~~~~

The scrub's five bench runs (``scrub``, ``scrub_conflicts``, ``scrub_reset``,
``scrub_auto_resync`` and ``scrub_cap_three_way``) are written from the
interface note and run at the real interval of 2^20 cycles. They run on the
RTL, and on the final netlist from a random start and from all ones
and on the synthesized netlist from a random start, since sign-off's
gate-level check runs only the first bench. Cases that a run cannot time to
their edge, or that need more time than a run has (the counters reach 255
after 255 intervals), are proved with SymbiYosys by k-induction on
``scrub_timer``, ``recovery_sequencer`` and the units around them, and each
proof is seen to fail on mutated copies of the RTL. ``scrub_stuck_bit`` in
the exit criteria holds every scrub with a stuck SRAM bit to 1,600 cycles.

Release 2.0: low-power revision
-------------------------------

Release 1.1 spends most of its power in flop clock pins. In the ``workload``
run's sustained section, between its two marker writes, the replica draws
17.25 mW at the typical corner: 7.86 mW in its 1,330 flops, 2.15 mW in its
clock tree, 2.04 mW combinational and 5.20 mW in its two SRAMs. The chip draws
61.93 mW, 51.74 mW of it in the three replicas and 6.22 mW in the pads. Most
of those flops hold in almost every cycle: at most one of the register file's
15 words is written in a cycle, the CSRs and I/O registers change a few times
in a program, and the top's sequencer, BIST controller, SPI registers and
counters wait while the program runs. Release 2.0 gates the clock of every
register group that holds, and is rebuilt from the RTL at both levels. The
function at the pins is release 1.1's.

Source
~~~~~~

Release 1.1's RTL and bench changes are part of ``rtl/`` and ``tb/``, so the
scrub is ordinary RTL now and the bench is release 1.1's bench exactly. The
scrub's five runs stay the chip configuration's second bench, and its proofs
(``formal/``) read ``rtl/``. Releases 1.0 and 1.1 are rebuilt from their
release commits (4a799bf and 5fec29d). The functional ECO scripts stay for the
next ECO on release 2.0's routed chip.

Power window
~~~~~~~~~~~~

Power is judged in the sustained part of the ``workload`` run, between the
two marker writes that the bench prints as ``workload_start_ns`` and
``workload_end_ns`` (710,575 to 877,175 ns), at the typical corner in
functional mode. The whole run is about 80% program load over SPI with the
replicas stopped, which would report the load and not the program. The window,
the run and the corner are part of the specification's limits at both levels.

Clock gating
~~~~~~~~~~~~

Every new gate is a ``clock_gate`` wrapper (sg13g2_slgcp_1), written in the
RTL like release 1.0's four gates.

- A gate's enable is the OR of every condition under which any flop behind it
  loads a new value, whichever unit causes the load. The flops then lose their
  hold path, since the clock does the holding. Where the flops of one gate load
  under different conditions, each keeps a hold for the others' loads.
- Every replica gate's enable contains ``shift`` (``scan_en | rotate``), so
  the rotation and a scan shift clock every flop. Every gate's test enable is
  ``test_mode``.
- The replica's new gates take ``clk_core``, the core gate's output, so a
  stopped replica stays stopped, and their flops still count as core-gate flops
  for the rotated segments, which stay at L = 290.
- A gate's enable must settle before the rising edge at the gate's clock pin,
  which comes earlier than its flops' clock. Every enable is a function of reset
  flops and ports, so no gate latch holds an unknown value after reset, and the
  four-state run covers every enable.
- A gate serves about 8 flops or more, since it costs about one flop's power.
- In a scan capture cycle (``test_mode`` high, ``scan_en`` low) every gate is
  open, and a flop whose hold path was removed takes its functional next value
  where release 1.1 held it. A capture cycle therefore differs from release
  1.1's. Shift is unchanged.

Replica gates
~~~~~~~~~~~~~

Instance names are given from the replica's top, and each one sits under
``u_replica_a``, ``u_replica_b`` and ``u_replica_c`` in the chip. Every gate's
clock is ``clk_core``, and ``shift`` is ``scan_en | rotate``. The 25 gates
serve 710 of the 1,160 core-gate flops, and 450 stay on ``clk_core`` itself.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Gate
     - Flops
     - Enable
     - Why the enable covers every load
   * - ``u_register_file.word[n].u_gate``, n = 1 to 15 (15 gates)
     - ``u_register_file.word[n].value_q`` (register xn), 32 each, 480 in all
     - ``shift | (write_enable & (write_index[3:0] == n))``
     - The write-back port is the register file's only writer. Its
       ``write_enable`` and ``write_index`` are the memory stage's ``write_w``
       and ``rd_w``, and no other unit writes a word. Reads do not load.
   * - ``u_trap.u_scratch_gate``
     - ``u_trap.scratch_q`` (mscratch), 32
     - ``shift | scratch_write``, where ``scratch_write`` is a CSR write of
       index 4 with neither ``trap`` nor ``trap_return`` high
     - mscratch changes only through a CSR instruction. A trap or an MRET in
       the same cycle takes precedence over the CSR write, as in release 1.1,
       so it is left out of ``scratch_write``.
   * - ``u_trap.u_vector_gate``
     - ``u_trap.vector_q`` (mtvec[31:2]), 30
     - ``shift | vector_write`` (CSR write of index 3, no trap, no MRET)
     - mtvec changes only through a CSR instruction. Trap entry reads it and
       does not load it.
   * - ``u_trap.u_epc_gate``
     - ``u_trap.epc_q`` (mepc[31:2]), 30
     - ``shift | trap | epc_write`` (CSR write of index 5, no trap, no MRET)
     - A trap, which the execute stage raises, loads ``trap_pc`` (the
       execute stage's ``pc_e``), and a CSR write loads the write value. MRET
       reads mepc and does not load it.
   * - ``u_trap.u_status_gate``
     - ``interrupt_enable_q`` (mstatus.MIE), ``previous_enable_q``
       (mstatus.MPIE), ``irq_enable_q`` (mie[19:16], 4), ``cause_interrupt_q``
       (mcause[31]), ``cause_code_q`` (mcause[4:0], 5), 12 in all
     - ``shift | trap | trap_return | status_write | enables_write |
       cause_write`` (CSR writes of index 0, 2 and 6, no trap, no MRET)
     - A trap loads mcause, MIE and MPIE, an MRET loads MIE and MPIE, and the
       three CSR writes load their own fields. When the gate opens for one
       field, the others hold through the hold paths that this group keeps
       (mie through a trap, for example).
   * - ``u_io.u_out_gate``
     - ``u_io.gpio_out_q`` (GPIO_OUT), 16
     - ``shift | (write_enable & (address == 0))``
     - Only a store to the I/O registers writes GPIO_OUT. Its
       ``write_enable`` is ``valid_m & io_m & store_m`` and its address is
       ``result_m[3:2]``, both from the execute stage's memory registers. The
       port stage reads the register every bus edge and does not load it.
   * - ``u_io.u_enable_gate``
     - ``u_io.gpio_oe_q`` (GPIO_OE), 16
     - ``shift | (write_enable & (address == 1))``
     - As GPIO_OUT, at address 1.
   * - ``u_bus.u_data_low_gate``
     - ``u_bus.data_low_q``, 16
     - ``shift | (bus_phase & low_pending_q)``
     - The low half of read data is taken only at a bus edge with
       ``low_pending_q`` set, which the state machine raises after a D1 phase
       that the board did not stretch. ``bus_phase`` comes from the top's
       clock and reset unit.
   * - ``u_memory.u_held_gate``
     - ``u_memory.held_load_address_q``, 9
     - ``shift | dsram_read_request``
     - The execute stage raises ``dsram_read_request`` for every DSRAM load
       that completes. Replay reads the held address and does not load it.
   * - ``u_decode.u_hold_gate``
     - ``u_decode.hold_q``, 32
     - ``shift | (stall_decode & ~redirect_execute)``
     - The decode stage keeps its instruction while it stalls and no redirect
       from the execute stage flushes it. ``stall_decode`` is the memory
       stage's bus stall or the load-use hazard.
   * - ``u_copies.u_gate``
     - ``u_copies.bus_ad_q`` (16), ``bus_wait_n_q`` (1), ``gpio_q`` (16),
       ``irq_q`` (4), 37 in all
     - ``shift | ~bus_phase``
     - The copies take the capture registers at every mid edge, when
       ``bus_phase`` is low, and at no other edge.

The replica's other flops keep their clock:

- The BIST read registers (``u_isram_read.data_q``, ``u_dsram_read.data_q``)
  and the instruction and load registers take A_DOUT at every memory edge.
  Their code has no load condition, and knowing when A_DOUT changes would need
  a new flop.
- The port stage (69 flops) and the capture registers (37) reload at every
  edge of their own gates.
- The bus state machine (4 flops) and ``u_decode.use_hold_q`` are too few for
  a gate, and the pipeline registers load in almost every cycle of a run.

The flops behind the new gates choose between the chain and their new value
with a conditional operator, not an ``if``. Before reset ``shift`` is unknown,
and an ``if`` would load the new value, where the operator leaves the flop
unknown, as the four-state run expects of a flop before reset.

Top gates
~~~~~~~~~

The top's gates take ``clk`` from the pad and sit inside the unit that owns
their flops. Every enable also contains ``shared_shift`` (``test_mode &
scan_en``), since shared chains 4 and 5 are written in the RTL and shift
through these flops. A field that loads on a subset of its gate's conditions
keeps its own hold (LOAD_ADDR's macro and replica bits, and every field of the
BIST controller and its lanes). The 13 gates hold 329 of the 420 flops of
these five units. The rest stay on ``clk``: the sequencer's step, job,
controls and status (47), the SPI register file's hand-over flops and its
CONFIG, STATUS and BIST_CTRL bits (10), the mismatch monitor's three live bits,
and the scrub timer's SCRUB_PERIOD, SCRUB_COUNT, REPAIR_COUNT, cap, stop,
repair strobes, scrub flag and next target (31). SCRUB_PERIOD keeps its clock
because a gate in front of the whole timer would be closed at the first
SCRUB_PERIOD write, and the write would be lost.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Gate
     - Flops behind it
     - Enable
     - Why it covers every load
   * - ``u_bist_controller.u_clock_gate``
     - ``u_bist_controller.state_q`` (5), ``u_lane_i.state_q`` (77) and
       ``u_lane_d.state_q`` (71), 153 in all
     - ``sequence_active``, the sequencer in any step but idle
     - The controller loads only on a start, an abort, a ``complete``, while
       a lane runs, and in the two edges after a lane stops, when the read
       pipeline drains into the March results. The sequencer raises start in
       the step before its BIST step, abort and the repair writes inside it
       (a copy fault, or a scrub's cap), and ``complete`` in its last closing
       step. It leaves the BIST step only when both lanes are idle and then
       spends at least two edges in the closing, replay or rotation steps.
       A program-load word (LOAD_DATA write), a read back (LOAD_DATA read), a
       March test, a zeroing and an SRAM injection reach the lanes only as a
       request that the sequencer accepts, and the edge that accepts it takes
       the sequencer out of idle. The memory clear after reset leaves idle in
       the first cycle after reset. The copy of a recovery, of a RESYNC_CMD
       and of a scrub drives the BIST ports from the BIST step as well. SPI
       reads of BIST_CTRL, BIST_RESULT and BIST_FAIL_ADDR read the flops
       without loading them
   * - ``u_spi_registers.u_command_gate``
     - ``command_q`` (8)
     - ``take_write | take_read``
     - The held command from the SPI side is taken when an armed write toggle
       change or read request is seen, and at no other edge
   * - ``u_spi_registers.u_frame_data_gate``
     - ``frame_data_q`` (32)
     - ``take_write | readback_done | read_now``
     - The frame data takes the write data of a frame, the read-back word when
       the sequencer completes a LOAD_DATA read, or a register value (zero for
       a refused LOAD_DATA read) when a read is served
   * - ``u_spi_registers.u_load_gate``
     - ``load_q`` (13): LOAD_ADDR word, macro and replica
     - ``load_address_write | load_step``
     - An accepted LOAD_ADDR write loads all 13 flops. The word also steps
       when the sequencer completes a program-load word
       (``complete`` with the load operation)
   * - ``u_spi_registers.u_inject_gate``
     - ``inject_q`` (15): INJECT_ADDR position and select
     - ``inject_address_write``
     - Only an accepted INJECT_ADDR write loads them
   * - ``u_recovery_sequencer.u_counter_gate``
     - ``counter_q`` (10)
     - ``counter_load``
     - Set at every assignment of the step counter in the next-state block:
       the chain injection's first step, the end or cap stop of a copy
       without a copy fault, every rotation and blank step, and the release
   * - ``u_recovery_sequencer.u_resync_count_gate``
     - ``resync_count_q`` (11)
     - ``resync_count_load``
     - The sequence length counts in every step but idle until it reaches all
       ones. In idle it loads only its start value for a flag, an accepted
       request while running, or a scrub
   * - ``u_recovery_sequencer.u_resync_cycles_gate``
     - ``resync_cycles_q`` (11)
     - ``resync_cycles_load``
     - RESYNC_CYCLES loads only at the release of a recovery job (flag,
       RESYNC_CMD or scrub)
   * - ``u_mismatch_monitor.u_count_a_gate``, ``u_count_b_gate``,
       ``u_count_c_gate``
     - ``count_a_q``, ``count_b_q``, ``count_c_q`` (16 each)
     - ``count_clear[n] | count_step[n]``
     - A counter loads on an accepted write of its MISMATCH register, or when
       a watched disagreement of its replica starts below saturation
   * - ``u_scrub_timer.u_prescaler_gate``
     - ``prescaler_q`` (20)
     - ``restart | counting``
     - The prescaler shifts while the timer counts, and clears on a restart:
       the release of a sequence that copied and rotated, a scrub start, or a
       SCRUB_PERIOD write that changes the value outside a scrub
   * - ``u_scrub_timer.u_elapsed_gate``
     - ``elapsed_q`` (8)
     - ``restart | step_end | (|counted_words)``
     - The step count clears on a restart, adds a step at the prescaler's last
       state, and during a scrub adds the repaired words of the cycle before

A vector whose parts now sit on different gates is split. The part that stays
on ``clk`` keeps the name ``state_q`` and is renumbered, and the crossing rows
of the sign-off configuration name the SPI registers' new parts.

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Release 2.0
   * - ``u_scrub_timer.state_q[58:31]``, ``[30:11]``, ``[10:3]``, ``[2:0]``
     - ``state_q[30:3]``, ``prescaler_q[19:0]``, ``elapsed_q[7:0]``,
       ``state_q[2:0]``
   * - ``u_mismatch_monitor.state_q[50:48]``, ``[47:32]``, ``[31:16]``,
       ``[15:0]``
     - ``state_q[2:0]``, ``count_a_q``, ``count_b_q``, ``count_c_q``
   * - ``u_spi_registers.state_q[77:71]``, ``[70:63]``, ``[62:31]``,
       ``[30:28]``, ``[27:15]``, ``[14:0]``
     - ``state_q[9:3]``, ``command_q``, ``frame_data_q``, ``state_q[2:0]``,
       ``load_q``, ``inject_q``
   * - ``u_recovery_sequencer.state_q[78:39]``, ``[38:29]``, ``[28:18]``,
       ``[17:7]``, ``[6:0]``
     - ``state_q[46:7]``, ``counter_q``, ``resync_count_q``,
       ``resync_cycles_q``, ``state_q[6:0]``

Gate timing
~~~~~~~~~~~

A gate's latch samples its enable against the clock at the gate, which
arrives ahead of the flops behind it by the gated branch's insertion delay.
The enables are short paths from registers (the write-back index and valid bit
in the replica, the sequencer's step and the SPI hand-over flops at the top),
and the enable pin's setup and hold checks, from the cell's Liberty, are timed at both corners in
every mode. The replica's clock tree script builds the trees behind its gates
itself. At the top the bus clock gate stays beside the clock roots, the other
13 gates hang on the top's register tree like its registers, and each gated
net gets a tree of its own.

Pads and Liberty
~~~~~~~~~~~~~~~~

The pads draw 6.22 mW in the window, and 6.18 mW of it is ``bus_clk_out``.
Its 5.45 mW of switching power is the 10 pF board load at 3.3 V and 50 MHz,
which no pad changes. Every output uses the 16 mA cell, and the 4 mA cell
was timed in its place for each class of pad at 10 pF, at the slow corner with
OCV and at the fast corner, in ``func`` and ``resync``:

.. list-table::
   :header-rows: 1

   * - Pads
     - Slack with 16 mA (ns)
     - Slack with 4 mA (ns)
     - Window power, 16 / 4 mA (mW)
     - Decision
   * - ``bus_clk_out``
     - bus input setup +0.992, bus output hold +0.139
     - bus input setup −3.592, bus output hold −1.871
     - 6.184 / 5.691
     - stays: its edge comes 4.1 to 4.6 ns later at the slow corner, and
       every bus budget is timed against it
   * - ``bus_ad[15:0]``
     - setup +4.272, hold +0.139
     - setup −0.629, hold −0.129
     - 0.0011 / 0.0011 each
     - stays: misses setup and hold
   * - ``bus_ale``, ``bus_oe_n``, ``bus_we_n``, ``bus_cs_n[1:0]``
     - setup +6.675, hold +0.494
     - setup +2.091, hold +2.486
     - 0.0007 / 0.0007 each
     - stays: meets every budget and saves under 0.0001 mW a pad
   * - ``gpio[15:0]``
     - setup +0.598, hold +1.807
     - setup −4.318, hold +1.524
     - leakage only
     - stays: misses setup
   * - ``spi_miso``
     - setup +47.129, hold +2.303
     - setup +42.546, hold +4.295
     - leakage only
     - stays: never toggles in the window
   * - ``err``
     - +4.187 against its 10 ns bound
     - −0.398
     - leakage only
     - stays: misses its bound

The figures come from a timing session per mode and corner on release 1.1's
routed chip with sign-off's parasitics, which gave sign-off's own slacks
within 4 ps at every port with the present pads. The 4 mA cells share the
16 mA cells' footprint. With every bidirectional pad on 4 mA the board
transition check still passes (2.527 ns against 3.5 ns). The 4 mA output
cell's own edge into 10 pF is 14.2 ns at the slow corner, longer than
``bus_clk_out``'s 10 ns high phase. No pad changes in this release.

Synthesis, layout, the views, flat timing, the hand-off and the project's
checks now read the flow platform's cell Liberty
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), the copy that sign-off reads, in
place of the kit's. Release 1.1's hand-off reports read the kit's copy and
differed from sign-off by up to 0.2 ns.

Outline
~~~~~~~

Release 1.1 stood at 52.47% of the 2,239.68 x 1,050.84 um core. If release
2.0's cells fell below 51.5%, the chip's height would be derived again from
52%. The gates remove the hold multiplexers, about 6,600 um2 of cells in each
replica, while the trees behind the 13 top gates add buffers, and the layout
holds 51.81% in the same outline, so the outline stays.

ECO with gated clocks
~~~~~~~~~~~~~~~~~~~~~

Under the new gates most leaves of the south strip's clock tree clock one
register group only, so a new register hung on the nearest leaf could load on
another group's writes, and a change that moves only a gate's enable changes no
register's data cone. The functional ECO scripts therefore treat the gates as
part of the clock tree.

- The ECO netlist takes a kit clock gate (from its Liberty attributes) as
  neither register nor logic. Its output is a leaf of the patterns and proofs
  under its hand-written instance name, so it pairs with the routed gate of the
  same name. Its GATE and SCE pins are endpoints like a register's data pins,
  and a changed enable has its cone replaced as a data cone is.
- Every clock pin that the ECO adds or moves is traced back through buffers
  and inverters in the new synthesis. Where the trace ends at a gate, the edit
  list names that gate, the routed one of that name or one that the ECO adds.
  A pin on the ungated root keeps the rule of release 1.1.
- The ECO stage hangs a pin with a gate target only below that gate, on a net
  of the gate's subtree with room under the fanout limit of 8 within 100 um,
  or on a new leaf buffer under the gate. A new leaf serves only the tree that
  it was made for. A new gate is placed like any new cell and hung on the
  nearest leaf of its parent clock. A routed register that moves to another
  tree frees the nets of its other inputs for hold repair.
- A gate whose output already drives 8 sinks and no buffer has no room for a
  leaf, and the stage stops with an error naming the gate.

These rules were run on scratch cases only: a hand-written pair of netlists
(an enable-only change, a register added behind a routed gate, a new gate, a
register on the root), the chip's synthesized netlist with its 14 gates
against edited copies of itself, and the ECO stage on release 1.1's routed
chip with three new gates, 29 new registers and a changed enable. Each rule
was seen failing on a damaged copy of the scripts. No ECO has been made on
release 2.0's routed chip, so the scripts' equivalence, finish stage and
sign-off with gates are not exercised.

Power
~~~~~

Sign-off's power check gives, in the window at the typical corner (mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 2.0
     - Goal
   * - replica
     - 17.25
     - 13.21
     - 13.80
   * - chip, three replicas included
     - 61.93
     - 47.59
     - 49.5

In the replica the register file fell from 2.77 to 0.45 mW, the CSRs from
0.55 to 0.04 mW and the clock tree from 2.13 to 1.45 mW, while the 25
new gates take 0.07 mW. The pipeline registers and SRAMs, which work in
every cycle, are unchanged. At the top the gated units' flops fell from 2.29 to
0.53 mW and the clock tree from 0.91 to 0.52 mW. The pads stay at
6.22 mW (section Pads and Liberty). The run record of the clock gating gives
the split by group.

Verification
~~~~~~~~~~~~

- The locked bench passes unchanged on the RTL and, in sign-off's gate-level
  check, on both levels' netlists, with IPC 974 and resync 1,326 cycles. The
  scrub's five runs pass on the RTL and on the final and synthesized netlists.
- Sign-off's equivalence checks prove each level's netlists against its RTL,
  gates included.
- The four-state run watches every clock gate's enable and test enable
  through a monitor bound into the kit's gating cell, and fails on an unknown
  one from the reset on (101 gates).
- The chain check and the floorplan and scan targets follow each flop's clock
  through the register-group gates, and the rotated segments stay at 290.
- The scrub proofs take the gates as enables, and each of their 23 mutants
  still fails its proof.
- The BIST controller's enable relies on the sequencer never being idle while
  a lane runs or drains. The bench's copy, load, March and injection runs
  exercise it, and from release 2.1 a proof covers it (section Release 2.1,
  Verification).

Release 2.1: ECO-ready revision
-------------------------------

Release 2.0 leaves a metal-only change nothing to build on: every flop has a
function, and no register tells the host which mask set it talks to. Release
2.1 adds spare flops on all six chains and a REVISION register whose upper
byte comes from tie cells. A later fix can then take a spare flop as a new
register and change the revision in the metal layers alone, with the chains,
L and the shift order as they are. Apart from register 0x19 the function at
the pins is release 2.0's.

Spare flops
~~~~~~~~~~~

A spare is a ``spare_flop`` wrapper around the kit's scan flop with
asynchronous reset (sg13g2_sdfrbpq_1). Its SCD pin takes the previous chain
position and its SCE pin the chain's shift select, as every flop of that chain
does. Its D pin is driven by a tie-low cell (sg13g2_tielo) of its own inside
the wrapper, and its Q drives the next chain position and nothing else. In the
mission a spare therefore loads 0 at every edge of its clock. A metal change
moves D from the tie to new logic and takes Q.

- In each replica two spares close every rotated segment: for chain k they are
  positions 291 and 292 of the segment (``scan_chain[k].u_spare_0`` and
  ``u_spare_1``), after the core-gate flops, and the second one drives
  ``rot_out[k]``. They are clocked by ``clk_core``, shift
  with ``scan_en | rotate`` and are reset by ``rst_n``. They count as
  core-gate flops, so C goes from 1,160 to 1,168 and L = ceil(C / 4) from 290
  to 292. Every other flop keeps its segment and its place within it.
- Because the spares sit in the rotated segments, a register made from one is
  rotated through the majority in every recovery and scrub, like the rest of
  the core.
- At the top four spares end each shared chain: chain 4 after the scrub timer
  (``u_spare_4_0`` to ``u_spare_4_3``) and chain 5 after the SPI register file
  (``u_spare_5_0`` to ``u_spare_5_3``), ahead of the scan output mux. They are
  clocked by ``clk``, the ungated root, reset by ``rst_n_core`` and shift with
  ``shared_shift``. At the chain ends they split no unit's segment, leave the
  reset synchronizer at the head of chain 5, and sit next to no synchronizer's
  first stage.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chain
     - Release 2.0
     - Release 2.1
   * - rotated segment, L
     - 290
     - 292
   * - 0 and 2
     - 996
     - 1,002
   * - 1 and 3
     - 999
     - 1,005
   * - 4
     - 291
     - 295
   * - 5
     - 224
     - 228

The worst resync becomes 1,036 + L = 1,328 cycles against the limit of 1,600,
and a scrub without repaired words 1,033 + L = 1,325 cycles. The scrub's repair
cap stays at floor((1,600 − 1,036 − 292) / 8) = 34 words.

Revision register
~~~~~~~~~~~~~~~~~

REVISION is a read-only SPI register at 0x19. Bits 7:0 give the base revision
of the RTL (0x21 for release 2.1), bits 15:8 the metal revision (0x00) and bits
31:16 read 0. A write is ignored as at the other read-only registers, with
STATUS bit 12 left alone. Both values are written once in ``revision.vh``:

.. code-block:: verilog

   localparam [7:0] BASE_REVISION  = 8'h21;
   localparam [7:0] METAL_REVISION = 8'h00;

The SPI register file and the top include it, and so does the testbench,
which takes the value it expects from there. A metal change edits the
METAL_REVISION line alone.

The metal revision's bits come from ``metal_revision`` (``u_metal_revision``
in the top), whose parameter REVISION the top sets from METAL_REVISION. For
bit n it holds one tie-high cell (sg13g2_tiehi, ``u_high_n``) and one tie-low
cell (sg13g2_tielo, ``u_low_n``) side by side. A generate on bit n of the
parameter connects the bit's output to one of the two, with no mux, and the
other cell's output stays open. A metal change moves the net to the other
cell of the pair.

Synthesis
~~~~~~~~~

The synthesis script sets dont_touch on the spare flops, their tie cells, the
16 revision tie cells and the nets that they drive, and stops when it finds
none of them. No cell is then removed, no constant is folded through, and the
spares' D pins stay on their tie nets. In the synthesized netlists each of the
replica's 8 and the top's 8 sg13g2_sdfrbpq_1 spares has its D pin on its own
sg13g2_tielo and its Q on the next chain position alone. At the top
``u_low_0`` to ``u_low_7`` drive the nets of REVISION bits 15:8, which the SPI
read path reads, and the outputs of ``u_high_0`` to ``u_high_7`` are open.

Cells from the synthesis reports of the release 2.1 RTL, against the same
synthesis of release 2.0 (a8e0d49):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.0
     - Release 2.1
     - Spare cells
     - Release 2.1 without them
   * - replica, registers
     - 1,330
     - 1,338
     - 8
     - 1,330
   * - replica, cells
     - 8,733
     - 8,765
     - 16
     - 8,749
   * - top, registers
     - 515
     - 523
     - 8
     - 515
   * - top, cells
     - 6,089
     - 6,092
     - 32
     - 6,060

The other cells move by synthesis alone (+16 in the replica, −29 at the top).
At the top the estimate's latest path at release 2.0 ran from the SPI register
file's last chain flop into the scan output mux of ``gpio[11]``, and that flop
now drives a spare.

Spare groups
~~~~~~~~~~~~

A metal-only change needs gates beside the logic that it changes, as well as
the spare flops. After global placement the layout of each level places groups
of spare gates over its rows, so that every logic cell has a group within
100 um, from the cell's centre to the mean of the group's cell centres.

.. list-table:: Group mix
   :header-rows: 1

   * - Level
     - Gates
     - Inputs
     - Tie cells
   * - replica
     - 2 INV, 2 NAND2, NOR2, A22OI, O21AI, A21OI, MUX2, XOR2
     - 23
     - 3
   * - top
     - 2 INV, 2 NAND2, NOR2, A22OI, O21AI, A21OI, XOR2, XNOR2
     - 22
     - 3

The mix follows the synthesized netlists of release 2.1. A22OI, the inverter
and O21AI are the most used cells of both levels (1,603, 1,358 and 983 in the
replica, 739, 697 and 833 at the top), and NAND2 and NOR2 build any small
function. The replica's MUX2 and XOR2 give a select or a compare in one cell.
At the top the disagreement compares make exclusive-or cells over ten times as
common as muxes (410 against 36), so an XNOR2 takes the mux's place.

- Every gate has drive strength 1, and its output is left open.
- A tie-low cell (sg13g2_tielo) holds at most 8 loads, the kit's fanout
  limit, with the group's diode counted as a load on its last tie net.
- One diode (sg13g2_antennanp) sits on a tie net of each group, so that a
  metal change can move it onto a long new net.
- Instances are named ``spare_GG_FUNCTION_N``, their tie cells
  ``spare_GG_tie_N`` on nets ``spare_GG_low_N``, and the diode
  ``spare_GG_diode``, where GG is the group.

The groups are laid out region by region:

- Row pieces of one x range that stack without a gap form a region. The
  replica has four (south of the SRAM stack, east of the instruction SRAM, the
  channel between the SRAMs and east of the data SRAM), the top two (the south
  and north strips).
- Regions are taken largest first. The row positions that earlier groups leave
  over 98 um away span a box, which is cut into the fewest tiles whose half
  diagonal is at most 98 um, and each tile that holds such a position gets a
  group on the row boundary nearest its centre. The 2 um below the limit is
  kept for the spread of a group's own cells.
- A group fills about 16 um of the two rows at its centre. Its cells are fixed
  on their sites and set dont_touch with their tie nets before legalization,
  which moves the design's cells off those sites. A group left to the
  legalizer spread over four rows and 20 um.
- Each spare flop goes with its own tie cell to the free group nearest to
  where global placement put it, on the row below the group, and is fixed. The
  flops are not dont_touch, because the top's clock tree stage buffers in
  front of clock pins, and their clock, reset and scan nets stay open to
  repair.
- The metal revision's 16 tie cells stand side by side in one row of the south
  strip, each bit's tie-high cell beside its tie-low cell, centred on the SPI
  logic that reads them, on the nearest row above the bus voters that no group
  takes. They are fixed and dont_touch with their nets.

.. list-table:: Groups by region
   :header-rows: 1

   * - Level
     - Region
     - Groups
   * - replica
     - south of the SRAM stack
     - 12
   * - replica
     - east of the SRAM stack
     - 10
   * - replica
     - channel between the SRAMs
     - 3
   * - top
     - south strip
     - 17
   * - top
     - north strip
     - 12

The channel between the SRAMs (four rows) lies over 100 um from every group
south and east of the stack along its west 420 um and needs three groups of
its own, so the replica takes 25. A regular grid over the whole block, swept
over pitch and offset, needed 26.

.. list-table:: Spare area, um2
   :header-rows: 1

   * - Level
     - Gates and ties
     - Diodes
     - Spare flops and their ties
     - Revision ties
   * - replica
     - 2,903.0
     - 136.1
     - 566.1
     - none
   * - top
     - 3,262.3
     - 157.9
     - 566.1
     - 116.1
   * - chip, three replicas included
     - 11,971.3
     - 566.2
     - 2,264.4
     - 116.1

Diodes are antenna cells and are left out of utilization. In the layout runs
of the release 2.1 RTL the chip's utilization is 51.86% without the groups and
52.31% with them. The largest distance from a logic cell to a group is 94.0 um
in the replica's final layout and 96.2 um in the chip's.

The floorplan check (``make check-floorplan``, with ``DEF=`` a replica or a
chip layout) prints the mix of every group, the diode of every group, that
every spare cell is fixed, the loads of every tie net, the groups per region,
the spare flops within 10 um of a group of their own, the largest distance
against 100 um and, at the chip, the revision row. ``make
check-floorplan-fault`` shows it failing with a group removed (both levels), a
tie net of nine loads, and a revision cell moved out of its row.

Chip placement
~~~~~~~~~~~~~~

The chip's placement script puts every cell of a pad's cone under that pad.
With release 2.1's netlist a voter lay in the cones of two pads, because a
compare for another pad's flag reads its output, and the last cone to reach
it won: the ``bus_ad[1]`` voter went to the east end of the south strip, 2 mm
from its pad, and placement missed setup by 4.7 ns. A cell on a pad's own net
now stays under that pad, and any other cell goes under the first cone that
reaches it.

Metal-only ECO
~~~~~~~~~~~~~~

The make targets that this subsection names are those of commit ea88d35. From
release 2.3 the stage scripts stay in ``flow/``, and a later metal-only change
brings its targets back with its edit files.

From release 2.1 on, a change that the spare groups can take is made in metal
alone on a level's routed and filled database. The change is an edit file of
pin reconnections (``eco_connect``, ``eco_disconnect``, ``eco_net``), one
short file per change. The stage opens an incremental routing session, makes
the edits, takes out the wires of every net whose pins changed and routes only
those nets again. Antenna violations are cured by changes of layer first.
Where that is not enough, a spare group's diode leaves its tie net for the
violating net. The stage compares every cell and every net's wires with the
start, and stops if a cell was added, removed or moved, or if an untouched net
lost or gained wires. The router's moves of neighbouring nets are counted in
its report. Views and GDS follow with the level's own scripts. A replica
change keeps the replica's abstract, which the chip's database holds, and
gives the chip new timing views and a new GDS. Each change has its own sign-
off configuration, with a frozen table that keeps the base layers, ports,
pins, pin order and outline of the release.

The stage is ``flow/LEVEL/metal_eco.tcl`` with ``flow/common/metal_eco.tcl``,
and ``make metal-eco-LEVEL`` runs it on ``build/LEVEL/final.odb`` with the
edit files that ``METAL_EDITS_LEVEL`` names, into ``build/LEVEL-metal/``.
``make metal-eco-fault`` feeds it an edit that creates a cell and one that
takes out an untouched net's wires, and passes only when the stage stops on
each. The chip's GDS script keeps its Activ and GatPoly fill out of the cell
outlines only, not out of the routing's vias, so that a change of vias leaves
the device-layer fill as it was. ``make metal-trial-gds-compare`` compares the
base and trial GDS cell by cell and fails on any difference off the metal
layers.

The method was tried on release 2.1's routed databases before the release.
The trial's patch, edit files and sign-off configurations stay in
``trial/metal/``, which ``make signoff`` does not read, so release 2.1
carries no ECO. ``make metal-trial`` rebuilds it:

- Replica: spare_01's two inverters wired in series in front of ``_09356_/A``,
  on a path with 7.19 ns of setup slack, with the logic unchanged.
- Chip: the metal revision moved from 0 to 1 by ``trial/metal/revision.patch``
  (bit 8 of REVISION from ``u_metal_revision.u_low_0`` to ``u_high_0``), and
  spare_09's two inverters in front of ``_05956_/A`` (2.38 ns of slack). The
  chip reads the trial replica's timing views and GDS, whose abstract equals
  the release's.

.. list-table:: Trial of the metal-only stage (runs/026)
   :header-rows: 1

   * - Item
     - Replica
     - Chip
   * - cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0 in the layout (the frozen check counts the open tie cell
       as removed, a fault listed in ``tb/pending``)
   * - nets rerouted, of them moved by the router alone
     - 4, 0
     - 22, 16
   * - frozen, equiv, rtl
     - pass
     - pass, against the RTL with metal revision 1
   * - routing, antenna, DRC, LVS
     - pass
     - pass
   * - setup, hold at sign-off
     - +0.916, +0.111 ns
     - +0.894, +0.074 ns
   * - REVISION on the trial's netlists
     - (not read at this level)
     - 0x0000_0121, gate-level runs pass

No net of the trial needed a diode, so moving a group's diode was not
exercised. The router moved 16 neighbouring nets at the chip to make way for
the five that changed, in metal alone.

Verification
~~~~~~~~~~~~

The bench is the project's own again, and every run of release 2.0 keeps
what it checked. It adds:

- ``isa``: a JAL with offset 6 and one with offset -2, each alone and behind
  a bus store, must trap with mcause 0 and mepc at the JAL, with no jump and
  the link register unchanged. The second catches a ``jal_e_q`` that never
  loads, which release 2.0's replica mutants showed no run made.
- ``march`` reads REVISION after reset and writes it twice, and
  ``scrub_reset`` reads it among the reset values. The value expected comes
  from ``revision.vh``, so the trial's patch changes it too.
- The resync runs measure 1,036 + L = 1,328 cycles, and the scan shift check
  the chains of 1,002, 1,005, 1,002, 1,005, 295 and 228 flops.

We prove the BIST controller's gate with SymbiYosys by k-induction (``make
bist-gate-proof``). The recovery sequencer and the controller are wired as in
the chip top, beside a second controller with the same inputs and
``test_mode`` high, whose gate is therefore open at every edge. With
``test_mode`` and scan shift low and every other input free from reset, the
state of the controller and of both lanes (153 flops) equals that of the
ungated copy in every state, so no flop behind the gate would load while the
sequencer is idle. Two invariants are proved with it: the controller is active
exactly in the BIST step, and both lanes are in their idle phase outside that
step. The induction closes at depth 3, over the two closing steps after a BIST
operation, the idle state and the edge after it, and the run takes under 10 s.
The script fails if any gate is not taken as a clock enable, because its flops
would otherwise be modelled as ungated. The proof fails on five mutants in
``formal/faults.txt``: a BIST request that leaves its closing steps one edge
early, the gate open only in the BIST step, a capped scrub that does not abort
the copy, an enable of start and the controller's active flag, and a lane
reset taken on the gated clock. Two of them give a counterexample from reset.
The other three are caught only because the induction no longer closes, since
every run first goes through the memory clear of over 1,024 cycles.

The project's equivalence target proves the synthesized and placed replica
against the RTL. At the chip it stops before its proof for want of a model of
the bond pad, as it did at release 2.0, and sign-off's equiv and rtl checks
prove the chip's netlists.

The bench's register accesses all run through one process, and its shared
tasks each in a process of their own, so the simulator builds each once. The
bench generated 19.6 MB of C++ when every call site carried its own copy of
the SPI frame loop, which took over 8 minutes to compile, and generates
5.6 MB now (30 s at four jobs), with the same output and figures.

Release 2.2: first metal-only ECO, ERR on a capped scrub
---------------------------------------------------------

The make targets that this section names are those of commit ea88d35, which
builds release 2.2 on release 2.1's layout.

A capped scrub (STATUS bit 13) means that a scrub found more bad words than it
may repair, most likely a stuck SRAM bit, and the host should run a March
test. Up to release 2.1 the host learns of it only by polling STATUS. Release
2.2 also raises ``err`` for it: ``err`` is high while the recovery sequencer
holds it, with release 2.1's cycle timing for every event, or while bit 13 is
set. ERR_CLEAR clears the sequencer's part, and a SCRUB_COUNT write clears
bit 13 as before, a cap at the same edge winning. REVISION reads
``0x0000_0121``. Nothing else changes at the pins, and the replica is
untouched. The change is the first metal-only ECO on release 2.1's routed
chip, and the release is that ECO with its own sign-off.

Logic
~~~~~

``err`` must not glitch, because a glitch on a level flag is a false event,
and a combinational OR of the two flags in front of the pad can glitch when
one holder takes over from the other at one edge. The pad is therefore driven
by a spare flop on ``clk`` whose next value is the OR of what the two flag
flops load at the same edge. Both flags are bits of state registers on the
ungated ``clk`` (the sequencer's ``state_q[4]`` and the scrub timer's
``state_q[27]``), both reset by ``rst_n_core`` like the spare, so in
functional mode the spare equals the OR of the flags in every cycle. The
flags' D pins carry their shift path too, which the spare ignores in shift
since it then takes its chain input.

We take the last spare of shared chain 5, ``u_spare_5_3``, the spare nearest
the ``err`` pad on the east edge. The patched RTL instantiates it as
``error_flop`` under the same instance name, with a data input, so equiv and
rtl pair it register to register. The sequencer and the scrub timer export
what their flag flops load (``err_next``, ``scrub_capped_next``), and the top
ORs them into the spare. The chains, their order and L are unchanged, and the
spare's output stays the scan output of chain 5.

Layout
~~~~~~

The edit file ``eco/rosefinch_err.tcl`` finds the two flags' flops from the
``err`` pad's net and the cap flag's net, and reconnects:

.. list-table::
   :header-rows: 1

   * - Cell
     - Group, x
     - Inputs
     - Output
   * - ``spare_06_nor2_0``
     - 06, 1,221 um
     - D nets of the two flag flops, about 60 um away
     - ``err_pin_next_n``
   * - ``spare_08_inv_0``
     - 08, 1,485 um
     - ``err_pin_next_n``
     - ``err_pin_next``, the OR
   * - ``spare_10_inv_0``, ``spare_12_inv_0``
     - 10 and 12, 1,748 and 2,011 um
     - ``err_pin_next``
     - ``err_pin_next_repeat``, a repeated copy
   * - ``u_spare_5_3.u_flop``
     - south strip, 2,394 um
     - D from ``err_pin_next_repeat``
     - chain 5's scan output, now also ``u_pad_err.u_io/c2p``

The flags lie at x = 1,175 to 1,190 um in the south strip, and the spare
flop 1,170 um east of them, so the OR's output is repeated by an inverter
pair, which keeps each stage under 400 um of wire and every slew under
1 ns at the slow corner. The spare's own tie-low cell is left with an open
output, and bit 8 of REVISION moves from ``u_metal_revision.u_low_0`` to
``u_high_0`` as in the trial. The stage reroutes 13 nets: the two D nets, the
four new nets, the four tie nets whose inputs it took, the pad's old and new
nets and the revision bit.

Base layers
~~~~~~~~~~~

The ECO's metal masks must fit the base masks made from release 2.1's release
run, and make rebuilds release 2.1 with whatever placer and router are
installed. ``eco/release_2_1_base_layers.txt`` holds a digest of every base
layer (every layer but metal, via and their fill) of the release run's chip
GDS, written by ``checks/base_layer_digest.py``. The digest of a layer is a
SHA-256 built bottom up over the hierarchy: each cell's own merged shapes on
the layer, and each placement of a child that holds the layer, with the
child's digest and its transformation. Cell names, order, texts and dates are
left out. ``make eco-base-layers`` compares the rebuilt chip with it before
the ECO's edits, and the ECO's layout target depends on it.

Sign-off
~~~~~~~~

``signoff/rosefinch-eco.toml`` includes the chip's limits unchanged and reads
the patched copy's design description, constraints and bench, the ECO's
layout and release 2.1's replica. Its [frozen] table keeps base layers,
ports, pins, pin order and outline against release 2.1's ``final.def``, and
its goals are no cell added, removed or moved and at most 39 nets rerouted:
the 13 that the edits touch, and two neighbours for each that the router may
move to make way (the trial moved 16 for 6 touched nets). equiv and rtl take
the patched copy's synthesis as reference.

Verification
~~~~~~~~~~~~

The bench of release 2.2 is release 2.1's with ``eco/err_2_bench.patch``,
written from the Interface specification's Error output section, and make
applies it to the copy with the RTL patch. Its model of ``err`` has both
holders, so every run of release 2.1 keeps what it checked, and a capped scrub
now leaves ``err`` high until SCRUB_COUNT is written:

- After every scrub ``err`` equals the model's STATUS bit 13, and a capped
  scrub that finds bit 13 clear raises ``err`` once, L + 4 or L + 5 edges
  before its release.
- ``scrub_cap_three_way``: ERR_CLEAR leaves ``err`` high on bit 13, and the
  SCRUB_COUNT write drops it at its own edge.
- ``scrub_stuck_bit``: the rise in the capped scrub of A, ERR_CLEAR that leaves
  ``err`` and bit 13 set, the fall at the SCRUB_COUNT write, and the two
  coincidences of the review. A SCRUB_COUNT clear on the edge at which the
  scrub of C caps must leave bit 13 and ``err`` set. A SCRUB_COUNT clear on the
  edge at which a disagreement raises the sequencer's hold must keep ``err``
  high throughout, and the host's STATUS read after the write must report the
  recovery. On the RTL a probe fails the run when the two events of a
  coincidence miss their edge, so a late write cannot pass unnoticed.
- ``march`` and ``scrub_reset`` read REVISION as ``0x0000_0121`` from the
  patched ``revision.vh``.

``scrub_stuck_bit`` is an exit-criterion run, made on the patched RTL and on
the ECO's final netlist (``make eco-exit-criteria``). The scrub runs go through
the patched copy on the RTL (``make eco-scrub-bench``) and on the ECO's
netlists (``make eco-scrub-netlist-bench``), and sign-off's bench, coverage and
mutants read the patched copy. The proofs of ``make proofs`` read release
2.1's RTL, to which the patch adds only outputs in the sequencer and the scrub
timer, so ``err`` in them is the sequencer's hold.

From this release the project's equivalence target proves the chip as well:
the bond pad is a black box with the simulator's empty model, each bit of an
inout bus gets a port of its own through a wrapper, and the supply bond pads'
pins are opened in the checker's copy. ``make eco-equivalence`` proves the
ECO's final netlist against the patched RTL, register to register through the
same spare flop name.

Release 2.3: recovery held to 1,600 cycles
------------------------------------------

Up to release 2.2 only a scrub counts its repaired SRAM words toward the cap
C. A recovery after a disagreement and a RESYNC_CMD sequence repair every word
in which the source and the other healthy replica differ, each adding 4 to 8
cycles, so from about 55 such words on they release later than 1,600 cycles
after the flag. Latent upsets build up in the healthy replicas while the scrub
is off (SCRUB_PERIOD resets to 0), and a stuck SRAM bit makes hundreds of
words differ at once. Release 2.3 bounds every copy, takes release 2.2's
``err`` into the base RTL and makes a new layout at both levels. The base
revision is 0x23 and REVISION reads ``0x0000_0023``.

Repair cap in every copy
~~~~~~~~~~~~~~~~~~~~~~~~

A copy cannot vote a word without reading the faulty replica's word, and the
faulty replica's SRAM port is taken by the stream's writes in every cycle, so
a vote costs a pause of the stream whatever the repair logic does. A bound
that holds for any number of differing words must therefore stop voting, and
we stop at the scrub's cap. Every copy counts its repair writes in the scrub
timer's step counter, which stands still from the start of every sequence
that copies to its release, and from the start edge on. At the cap a scrub
leaves its copy as before. A recovery and a RESYNC_CMD sequence copy on to the
last word with the repair start held off in both lanes: a word in which the
source and the other healthy replica agree is written into the faulty
replica, and a word in which they differ is left as the faulty replica holds
it. Writing the source's word there instead would copy an upset of the source
into a second replica, after which the majority itself is wrong. The words
left unrepaired show on the next scrub or read, and REPAIR_COUNT shows the
copy's repairs. STATUS bit 13 stays a scrub's flag, as the Interface
specification gives it.

Each lane repairs at most C words and each repair costs at most 8 cycles, so
every sequence ends within 1,036 + L + 8 x C cycles, 1,600 at L = 292. The
change is the scrub timer's counting and stop flop (held from the cap to the
next copy start), two signals from the sequencer (the start of a recovery or
RESYNC_CMD sequence, and a copying job), and one gate on each lane's repair
start. No flop is added to chain 4.

``err`` in the base
~~~~~~~~~~~~~~~~~~~

Release 2.2 drove ``err`` from a spare flop that a metal-only change gave a
data input. Release 2.3 writes it as an ordinary register,
``u_error_register``, at the end of shared chain 5 in the spare's place,
loading the OR of what the sequencer's hold and the scrub's cap flag load
next. Chain 5 keeps its length, and the chip has seven spare flops. The
layout places the register with the rest of the shared logic instead of
beside a spare group.

Constraints and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The replica's GPIO outputs were timed from the forwarded bus clock at the
pad, 5.7 ns later than the internal edge from which the chip times them, so
the replica allowed 9.4 ns from its clock to ``gpio_out`` where the chip
carries 3.7 ns. Both now count from the internal edge (Budgets, GPIO and
interrupts), which changes the replica's synthesis and layout constraints
and its sign-off budget.

The chip's sign-off items for capacitance fail on the board's driving cell,
which no kit cell can be at the 10 pF board load, and each item covers every
pin of the chip in its mode and corner. The project's electrical limits check
therefore lists every pin over its capacitance, slew or fanout limit in each
mode and corner from the sign-off run's parasitics, and fails on any pin but
the board driver's. It finds the board-facing pins of the 32 bidirectional
pads at 10.28 to 10.29 pF, past the end of their delay tables at 10 pF,
because the timer adds each pad's own input capacitance and its short wire
to the board's 10 pF. Every bidirectional pad of the kit has tables that end
at 10 pF, so no layout can bring these pins inside them, and the check's
failure stands as a listed miss.
