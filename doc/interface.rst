Rosefinch-TMR interface
=======================

Rosefinch-TMR runs one RV32 program in three lockstep replicas and shows the
board a single controller. This note gives what can be seen at the chip's pins
and registers: the pinout, the clocks and resets, the external bus, the
processor's memory map and trap behaviour, the SPI register port, the recovery
sequence as it appears at the pins, and test mode. A testbench must be able to
check the chip from this note alone.

Pad list
--------

The chip has 70 pads, 52 for signals and 18 for supplies. Signal order on each
edge is the previous part's, so boards carry over.

Each edge is listed from its first corner. The south and north edges run from
west to east, from the south-west and the north-west corner, and the west and
east edges run from south to north, from the south-west and the south-east
corner. A position is the distance along the edge from the inner side of the
first corner cell to the near side of the pad cell. Pad cells are 80 um wide,
and each one has a 70 um bond pad outside it, centred on the cell, so the bond
pad's centre lies 40 um further along the edge.

The south row is full. The west and east pads close up from the south end, and
the north pads are spread evenly over their edge. A 1 um filler separates an
IOVDD pad from an input pad that follows it, because the kit's contact and
TopVia2 spacing rules (Cnt.b, TV2.b) fail where those two cells abut, so the
pads after it sit 1 um off the pitch.

Outputs and bidirectional pads drive 16 mA, and board loads of up to 10 pF are
allowed on every output. Signal pads take their levels from the 3.3 V I/O
supply.

The board budget is the input or output delay of the pin against its reference
clock. An output with a budget of t ns is valid at the pin t ns before the next
rising edge of the reference, and an input must be valid at the pin t ns after
a rising edge. Minimum delays are 0 both ways. The bus clock is the internal
one, whose rising edges are rising edges of ``clk`` (see Clocks). The 2 ns on
``bus_clk_out`` asks nothing of the board and times no path. The pin is the
source of the generated clock ``bus_clk_out``, so timing analysis finds no data
arriving there, and the forwarded edge is timed through the bus pins' budgets
against it instead. ``err`` is a
level that the board reads without a clock, and ``rst_n`` is asynchronous. In
test mode the tester drives and strobes the bus, GPIO, interrupt and SPI pins,
``bus_clk_out`` and ``scan_en`` against ``clk``, with a quarter of the shift
period (10 ns at 25 MHz) on each side.

.. csv-table:: Pads
   :header: Edge, Position (um), Pad cell, Signal, Direction, Drive, Supply domain, Board budget
   :widths: 6, 8, 20, 12, 8, 6, 10, 30

   south, 0, sg13g2_IOPadIOVss, IOVSS, supply, , 3.3 V I/O, none
   south, 80, sg13g2_IOPadIOVdd, IOVDD, supply, , 3.3 V I/O, none
   south, 160, sg13g2_IOPadInOut16mA, ``bus_ad[0]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 240, sg13g2_IOPadInOut16mA, ``bus_ad[1]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 320, sg13g2_IOPadInOut16mA, ``bus_ad[2]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 400, sg13g2_IOPadInOut16mA, ``bus_ad[3]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 480, sg13g2_IOPadInOut16mA, ``bus_ad[4]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 560, sg13g2_IOPadInOut16mA, ``bus_ad[5]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 640, sg13g2_IOPadInOut16mA, ``bus_ad[6]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 720, sg13g2_IOPadInOut16mA, ``bus_ad[7]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 800, sg13g2_IOPadVss, VSS, supply, , 1.2 V core, none
   south, 880, sg13g2_IOPadVdd, VDD, supply, , 1.2 V core, none
   south, 960, sg13g2_IOPadInOut16mA, ``bus_ad[8]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1040, sg13g2_IOPadInOut16mA, ``bus_ad[9]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1120, sg13g2_IOPadInOut16mA, ``bus_ad[10]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1200, sg13g2_IOPadInOut16mA, ``bus_ad[11]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1280, sg13g2_IOPadInOut16mA, ``bus_ad[12]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1360, sg13g2_IOPadInOut16mA, ``bus_ad[13]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1440, sg13g2_IOPadInOut16mA, ``bus_ad[14]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1520, sg13g2_IOPadInOut16mA, ``bus_ad[15]``, inout, 16 mA, 3.3 V I/O, 8 ns out and 9 ns in against ``bus_clk_out``
   south, 1600, sg13g2_IOPadIOVss, IOVSS, supply, , 3.3 V I/O, none
   south, 1680, sg13g2_IOPadIOVdd, IOVDD, supply, , 3.3 V I/O, none
   south, 1760, sg13g2_IOPadOut16mA, ``bus_ale``, out, 16 mA, 3.3 V I/O, 8 ns out against ``bus_clk_out``
   south, 1840, sg13g2_IOPadOut16mA, ``bus_oe_n``, out, 16 mA, 3.3 V I/O, 8 ns out against ``bus_clk_out``
   south, 1920, sg13g2_IOPadOut16mA, ``bus_we_n``, out, 16 mA, 3.3 V I/O, 8 ns out against ``bus_clk_out``
   south, 2000, sg13g2_IOPadIn, ``bus_wait_n``, in, , 3.3 V I/O, 9 ns in against ``bus_clk_out``
   south, 2080, sg13g2_IOPadOut16mA, ``bus_cs_n[0]``, out, 16 mA, 3.3 V I/O, 8 ns out against ``bus_clk_out``
   south, 2160, sg13g2_IOPadOut16mA, ``bus_cs_n[1]``, out, 16 mA, 3.3 V I/O, 8 ns out against ``bus_clk_out``
   south, 2240, sg13g2_IOPadOut16mA, ``bus_clk_out``, out, 16 mA, 3.3 V I/O, 2 ns out against ``clk``
   west, 0, sg13g2_IOPadVss, VSS, supply, , 1.2 V core, none
   west, 80, sg13g2_IOPadVdd, VDD, supply, , 1.2 V core, none
   west, 160, sg13g2_IOPadIn, ``clk``, in, , 3.3 V I/O, none
   west, 240, sg13g2_IOPadIn, ``rst_n``, in, , 3.3 V I/O, none
   west, 320, sg13g2_IOPadIOVss, IOVSS, supply, , 3.3 V I/O, none
   west, 400, sg13g2_IOPadIOVdd, IOVDD, supply, , 3.3 V I/O, none
   west, 481, sg13g2_IOPadIn, ``spi_sck``, in, , 3.3 V I/O, none
   west, 561, sg13g2_IOPadIn, ``spi_cs_n``, in, , 3.3 V I/O, 40 ns in against ``spi_sck``
   west, 641, sg13g2_IOPadIn, ``spi_mosi``, in, , 3.3 V I/O, 40 ns in against ``spi_sck``
   west, 721, sg13g2_IOPadOut16mA, ``spi_miso``, out, 16 mA, 3.3 V I/O, 45 ns out against ``spi_sck``
   north, 15, sg13g2_IOPadInOut16mA, ``gpio[0]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 111, sg13g2_IOPadInOut16mA, ``gpio[1]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 207, sg13g2_IOPadInOut16mA, ``gpio[2]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 303, sg13g2_IOPadInOut16mA, ``gpio[3]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 399, sg13g2_IOPadInOut16mA, ``gpio[4]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 495, sg13g2_IOPadInOut16mA, ``gpio[5]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 591, sg13g2_IOPadInOut16mA, ``gpio[6]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 687, sg13g2_IOPadInOut16mA, ``gpio[7]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 783, sg13g2_IOPadVss, VSS, supply, , 1.2 V core, none
   north, 879, sg13g2_IOPadVdd, VDD, supply, , 1.2 V core, none
   north, 975, sg13g2_IOPadInOut16mA, ``gpio[8]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1071, sg13g2_IOPadInOut16mA, ``gpio[9]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1167, sg13g2_IOPadInOut16mA, ``gpio[10]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1263, sg13g2_IOPadInOut16mA, ``gpio[11]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1359, sg13g2_IOPadInOut16mA, ``gpio[12]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1455, sg13g2_IOPadInOut16mA, ``gpio[13]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1551, sg13g2_IOPadInOut16mA, ``gpio[14]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1647, sg13g2_IOPadInOut16mA, ``gpio[15]``, inout, 16 mA, 3.3 V I/O, 9 ns out and 9 ns in against the bus clock
   north, 1743, sg13g2_IOPadIOVss, IOVSS, supply, , 3.3 V I/O, none
   north, 1839, sg13g2_IOPadIOVdd, IOVDD, supply, , 3.3 V I/O, none
   north, 1936, sg13g2_IOPadIn, ``irq[0]``, in, , 3.3 V I/O, 9 ns in against the bus clock
   north, 2032, sg13g2_IOPadIn, ``irq[1]``, in, , 3.3 V I/O, 9 ns in against the bus clock
   north, 2128, sg13g2_IOPadIn, ``irq[2]``, in, , 3.3 V I/O, 9 ns in against the bus clock
   north, 2224, sg13g2_IOPadIn, ``irq[3]``, in, , 3.3 V I/O, 9 ns in against the bus clock
   east, 0, sg13g2_IOPadIn, ``test_mode``, in, , 3.3 V I/O, none
   east, 80, sg13g2_IOPadIn, ``scan_en``, in, , 3.3 V I/O, none
   east, 160, sg13g2_IOPadOut16mA, ``err``, out, 16 mA, 3.3 V I/O, none
   east, 240, sg13g2_IOPadVss, VSS, supply, , 1.2 V core, none
   east, 320, sg13g2_IOPadVdd, VDD, supply, , 1.2 V core, none
   east, 400, sg13g2_IOPadIOVss, IOVSS, supply, , 3.3 V I/O, none
   east, 480, sg13g2_IOPadIOVdd, IOVDD, supply, , 3.3 V I/O, none

The pad list check (``make check-pad-list``) holds this table to the pinout of
the floorplan script and to the chip's layout. It fails on any pad whose edge,
order, cell, signal, direction, drive or position (within 1 um) differs, on a
pad missing or extra, and on a bond pad off its cell's centre or on another
net. The supply domain and board budget columns are not checked.

.. list-table:: Signals
   :header-rows: 1

   * - Signals
     - Direction
     - Function
   * - ``bus_ad[15:0]``
     - inout
     - multiplexed address and data, low byte on ``bus_ad[7:0]``
   * - ``bus_ale``
     - out
     - address latch enable, high in both address phases
   * - ``bus_oe_n``
     - out
     - read strobe, low in read data phases
   * - ``bus_we_n``
     - out
     - write strobe, low in write data phases
   * - ``bus_wait_n``
     - in
     - wait request from the board, low to stretch a data phase
   * - ``bus_cs_n[1:0]``
     - out
     - chip selects of the two board regions
   * - ``bus_clk_out``
     - out
     - forwarded bus clock, 50 MHz
   * - ``clk``
     - in
     - 100 MHz core clock
   * - ``rst_n``
     - in
     - chip reset, active low
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI register port, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - SPI read data
   * - ``gpio[15:0]``
     - inout
     - general-purpose I/O. In test mode ``gpio[5:0]`` are scan inputs and
       ``gpio[11:6]`` scan outputs
   * - ``irq[3:0]``
     - in
     - interrupt requests, active high, level sensitive
   * - ``test_mode``
     - in
     - manufacturing test, low in the mission
   * - ``scan_en``
     - in
     - scan shift enable, read only in test mode
   * - ``err``
     - out
     - error flag, a level (see Error output)
   * - VDD, VSS
     - supply
     - 1.2 V core, one pair on each edge
   * - IOVDD, IOVSS
     - supply
     - 3.3 V I/O, one pair on each edge and a second pair on the south edge

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Rate
   * - ``clk``
     - pad
     - 100 MHz, 40 to 60% duty cycle
   * - bus clock
     - ``clk`` gated every second cycle
     - 50 MHz; its rising edges are ``clk`` rising edges
   * - ``bus_clk_out``
     - divide-by-two register at its pad
     - 50 MHz, rises with the internal bus clock, stops low during recovery
   * - ``spi_sck``
     - pad
     - up to 10 MHz, asynchronous to ``clk``, runs only while ``spi_cs_n`` is low

The board times the bus against ``bus_clk_out``: outputs are valid 8 ns before
its rising edge, and inputs must be valid 9 ns after it (11 ns before the
next one).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 50 ns (five ``clk`` cycles)
     - Asserts at once and is released on the second ``clk`` edge after the pin
       rises. Every register of the chip returns to its reset value, the SPI
       frame logic included. The bus outputs go idle and ``bus_clk_out`` stops
       low. The replicas stay stopped.
   * - ``spi_cs_n`` high
     - 100 ns
     - Clears the SPI frame logic (bit counter and shift register). Register
       contents and a write already taken over by the core side are kept.

After ``rst_n`` rises the chip writes zeros to all six SRAMs. STATUS.ready is
set at the 1,032nd rising ``clk`` edge after the pin rises. Program load, fault injection, the March test and the ``run``
bit are refused until STATUS.ready is set. SPI reads are served at once.

The clock domain of ``clk`` accepts an SPI frame only if ``spi_cs_n`` was high
at the first ``clk`` edge after ``rst_n`` rose, or went high later. A frame that
was under way when ``rst_n`` rose is therefore dropped whole, and the first
frame that starts after that edge is served normally.

External bus
------------

The bus carries 32-bit word accesses in four bus cycles of 20 ns. Each cycle
starts at a rising edge of ``bus_clk_out``.

.. list-table:: Phases of an access
   :header-rows: 1

   * - Phase
     - ``bus_ale``
     - ``bus_cs_n[x]``
     - ``bus_oe_n``
     - ``bus_we_n``
     - ``bus_ad``
   * - idle
     - 0
     - 1
     - 1
     - 1
     - not driven
   * - A1
     - 1
     - 0
     - 1
     - 1
     - address bits 31:16
   * - A2
     - 1
     - 0
     - 1
     - 1
     - address bits 15:0
   * - D1, read
     - 0
     - 0
     - 0
     - 1
     - not driven; the board returns data bits 15:0
   * - D2, read
     - 0
     - 0
     - 0
     - 1
     - not driven; the board returns data bits 31:16
   * - D1, write
     - 0
     - 0
     - 1
     - 0
     - write data bits 15:0
   * - D2, write
     - 0
     - 0
     - 1
     - 0
     - write data bits 31:16

Only the selected chip select is low. Address bits 1:0 are always 0 on the bus.
Every access is followed by at least one idle cycle.

Read data of a data phase is sampled at the ``bus_clk_out`` edge that ends the
phase's last cycle.

Wait states. ``bus_wait_n`` is sampled at every rising edge of ``bus_clk_out``.
When the sample taken at the edge that starts a data phase cycle is low, that
phase is repeated in the next cycle. A board that needs an extra cycle in D1
therefore drives ``bus_wait_n`` low during A2, and keeps it low during D1 for
each further cycle. Samples taken at the start of A1, A2 or an idle cycle have
no effect. There is no limit on the number of wait states.

During recovery the chip stops ``bus_clk_out`` low and holds every bus output,
so the board sees the current cycle stretched, never a new one (see Recovery).

Processor
---------

Each replica is an RV32E processor (16 registers; RV32I when built with 32)
with a minimal machine mode. It fetches only from its instruction SRAM and executes
one instruction per cycle where no hazard stalls it.

.. list-table:: Memory map
   :header-rows: 1

   * - Region
     - Addresses
     - Fetch
     - Load
     - Store
   * - instruction SRAM, 1024 words
     - ``0x0000_0000`` to ``0x0000_0FFF``
     - yes
     - access fault
     - access fault
   * - data SRAM, 512 words
     - ``0x0001_0000`` to ``0x0001_07FF``
     - access fault
     - any size
     - any size
   * - I/O registers
     - ``0x0002_0000`` to ``0x0002_000F``
     - access fault
     - any size
     - word only
   * - external, ``bus_cs_n[0]``
     - ``0x1000_0000`` to ``0x1FFF_FFFF``
     - access fault
     - any size
     - word only
   * - external, ``bus_cs_n[1]``
     - ``0x2000_0000`` to ``0x2FFF_FFFF``
     - access fault
     - any size
     - word only
   * - anything else
     -
     - access fault
     - access fault
     - access fault

A byte or halfword load from the I/O or external regions reads the whole word
and returns the addressed lanes. A byte or halfword store there raises a store
access fault and makes no bus access. Misaligned loads and stores raise the
misaligned exception of their kind, with no access.

.. list-table:: I/O registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x0002_0000``
     - GPIO_OUT
     - RW
     - 0
     - output value of ``gpio[15:0]``
   * - ``0x0002_0004``
     - GPIO_OE
     - RW
     - 0
     - output enable of ``gpio[15:0]``, 1 drives the pad
   * - ``0x0002_0008``
     - GPIO_IN
     - RO
     - 
     - pad levels of ``gpio[15:0]``
   * - ``0x0002_000C``
     - IRQ_IN
     - RO
     - 
     - levels of ``irq[3:0]`` in bits 3:0

A write to GPIO_OUT or GPIO_OE reaches the pads at the start of the second bus
cycle after the store retires at the latest. Inputs are sampled at
``bus_clk_out`` edges, as on the bus.

Traps. mtvec is direct only. Any CSR address not in the table below is an
illegal instruction, and so is a write (CSRRW, or CSRRS and CSRRC with a
non-zero source) to mhartid.

.. list-table:: Machine CSRs
   :header-rows: 1

   * - CSR
     - Address
     - Writable bits
     - Reads
   * - mstatus
     - 0x300
     - 3 (MIE), 7 (MPIE)
     - MPP (bits 12:11) reads 3
   * - misa
     - 0x301
     - none, writes ignored
     - ``0x4000_0010`` (RV32E), ``0x4000_0100`` (RV32I)
   * - mie
     - 0x304
     - 19:16
     -
   * - mtvec
     - 0x305
     - 31:2
     -
   * - mscratch
     - 0x340
     - 31:0
     -
   * - mepc
     - 0x341
     - 31:2
     -
   * - mcause
     - 0x342
     - 31, 4:0
     -
   * - mtval
     - 0x343
     - none, writes ignored
     - 0
   * - mip
     - 0x344
     - none, writes ignored
     - ``irq[3:0]`` in bits 19:16
   * - mhartid
     - 0xF14
     - none
     - 0 The
four ``irq`` inputs appear in mip bits 19:16 and are enabled by mie bits 19:16
and mstatus.MIE; ``irq[n]`` gives mcause ``0x8000_0010 + n``, and the lowest
pending number is taken first. An interrupt is taken between instructions and
mepc holds the next instruction to execute. Exceptions set mepc to the
faulting instruction.

.. list-table:: Exception causes
   :header-rows: 1

   * - mcause
     - Cause
   * - 0
     - jump or branch target not word aligned
   * - 1
     - fetch outside the instruction SRAM
   * - 2
     - illegal instruction, unknown CSR, register above x15 in RV32E
   * - 3
     - EBREAK
   * - 4, 6
     - misaligned load, store
   * - 5, 7
     - load, store access fault
   * - 11
     - ECALL

A fetch outside the instruction SRAM, including one at mtvec or at the mepc of
an MRET, traps with mcause 1 and mepc set to that address. A trap vector
outside the instruction SRAM therefore makes the processor trap to it again
without end, with no bus access.

FENCE, FENCE.I and WFI execute as no-operations. ECALL, EBREAK, MRET and WFI
must match their encodings exactly, and any other SYSTEM encoding with funct3
0 is illegal. A CSR write takes effect for the next instruction. The irq
levels in mip and IRQ_IN are the values sampled at the last ``bus_clk_out``
edge. A store to GPIO_IN or IRQ_IN is ignored. Registers reset to zero, and
the processor starts at address 0 when it is released after reset.

SPI register port
-----------------

The port is an SPI slave in mode 0: ``spi_mosi`` is sampled on the rising edge
of ``spi_sck``, and ``spi_miso`` changes on the rising edge and is sampled by
the master on the next rising edge. The first bit on ``spi_miso`` is driven
from the falling edge of ``spi_cs_n``.

A frame is 48 rising edges of ``spi_sck``, most significant bit first:

.. list-table::
   :header-rows: 1

   * - Edges
     - ``spi_mosi``
     - ``spi_miso``, sampled by the master at edges
   * - 1 to 8
     - command: bit 7 is 1 for a write, bits 6:0 the register address
     - 0 at edges 1 to 16
   * - 9 to 16
     - turnaround, ignored
     -
   * - 17 to 48
     - write data, bits 31 to 0
     - read data, bits 31 to 0, at edges 17 to 48

A read frame returns the register as read after edge 8. A write frame also
returns that value, then writes the new one after edge 48. The ``clk`` side
applies it at the fourth or fifth ``clk`` edge after edge 48, as the
synchronizer resolves. A frame with fewer
than 48 edges writes nothing; edges after the 48th are ignored. ``spi_cs_n``
must stay high for at least 100 ns between frames.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - ``0x5246_5431``
     - identification
   * - 0x01
     - CONFIG
     - RW
     - 2
     - bit 0 ``run``, bit 1 ``auto_resync``; an unrecoverable event clears
       bit 0 (``run``)
   * - 0x02
     - STATUS
     - RO
     - 0
     - bits 2:0 sequencer state, bits 5:4 last faulty replica (1 A, 2 B, 3 C;
       an event of two or three replicas leaves them as they were), bit 8
       unrecoverable, bit 9 ready, bit 10 BIST busy, bit 11 replicas running,
       bit 12 last write refused, bit 13 a scrub stopped at its repair cap
   * - 0x03, 0x04, 0x05
     - MISMATCH_A, _B, _C
     - RO, write clears
     - 0
     - disagreements of replica A, B or C counted as events, 16 bits,
       saturating
   * - 0x06
     - RESYNC_CYCLES
     - RO
     - 0
     - length of the last recovery in ``clk`` cycles; an injection, and a
       sequence that ends unrecoverable, leave it as it was
   * - 0x07
     - RESYNC_CMD
     - WO
     -
     - bits 1:0 source, bits 5:4 target (1 A, 2 B, 3 C); a write starts a resync
   * - 0x08
     - BIST_CTRL
     - RW
     - 0
     - write bit 0 to start a March test, bit 1 to zero all SRAMs; reads bit 0
       busy (a March test or a zeroing, the one after reset included), bit 1
       done, which the zeroing after every reset also sets, so the register
       reads 1 until STATUS.ready and 2 from then on
   * - 0x09
     - BIST_RESULT
     - RO
     - 0
     - bits 5:0 fail per macro, bit 8 a March test has completed
   * - 0x0A to 0x0F
     - BIST_FAIL_ADDR_0 to _5
     - RO
     - 0
     - first failing word address of each macro in bits 9:0, bit 31 valid
   * - 0x10
     - LOAD_ADDR
     - RW
     - 0
     - bits 9:0 word address, bit 16 macro (0 instruction, 1 data SRAM), bits
       21:20 replica read back by LOAD_DATA (0 A, 1 B, 2 C; 3 reads 0)
   * - 0x11
     - LOAD_DATA
     - RW
     -
     - a write stores the word at LOAD_ADDR in all three replicas and then
       increments the address; a read returns the word at LOAD_ADDR from the
       replica that LOAD_ADDR names
   * - 0x12
     - INJECT_ADDR
     - RW
     - 0
     - SRAM: bits 9:0 word address, bits 20:16 bit number; chain: bits 9:0
       rotation cycle, bits 17:16 chain
   * - 0x13
     - INJECT_CTRL
     - WO
     -
     - bits 1:0 replica (1 A, 2 B, 3 C), bit 4 macro (0 instruction, 1 data),
       bit 8 flips an SRAM bit, bit 9 flips a chain position
   * - 0x14
     - ERR_CLEAR
     - WO
     -
     - bit 0 clears the unrecoverable state and the sequencer's hold on
       ``err``
   * - 0x15
     - CHAIN_LENGTH
     - RO
     - L
     - length of each rotated chain segment, 292 from release 2.1 (290
       before)
   * - 0x16
     - SCRUB_PERIOD
     - RW
     - 0
     - bits 7:0 scrub interval in steps of 2^20 ``clk`` cycles; 0 turns the
       scrub off
   * - 0x17
     - SCRUB_COUNT
     - RO, write clears
     - 0
     - completed scrubs, 8 bits, saturating; a write also clears STATUS bit 13
   * - 0x18
     - REPAIR_COUNT
     - RO, write clears
     - 0
     - SRAM words repaired by vote in any copy, 8 bits, saturating
   * - 0x19
     - REVISION
     - RO
     - ``0x0000_0023``
     - bits 7:0 base revision of the RTL (0x23), bits 15:8 metal revision
       (0), bits 31:16 read 0

Bits that the table does not name read 0, and writes to them are ignored.
Any write to a writable register that is not refused clears STATUS bit 12.
Writes to read-only or unused addresses leave it as it is.

REVISION was added in release 2.1, which reads ``0x0000_0021``, and earlier
releases read 0 at 0x19. Release 2.2 is metal revision 1 of that base and
reads ``0x0000_0121``. Release 2.3 is a new base, 0x23. A write to it is
ignored like a write to any other read-only register, and it leaves STATUS
bit 12 alone.

A write of ``run`` is a CONFIG write that changes bit 0. A CONFIG write that
leaves bit 0 as it is only sets ``auto_resync`` and is never refused.

Macros are numbered 0 A instruction, 1 A data, 2 B instruction, 3 B data, 4 C
instruction, 5 C data. Sequencer states are 0 idle, 1 stop, 2 copy, 3 rotate,
4 replay, 5 release, 6 blank and 7 halted. Reads of unused addresses return 0
and writes to them are ignored.

Replicas, voting and recovery
-----------------------------

The bus and GPIO outputs of the three replicas meet in bitwise majority voters
at the pads. A replica is outvoted when any of its voted bits differs from the
majority. Each outvoted replica adds one to its MISMATCH counter when its
disagreement starts.

With ``auto_resync`` set, a disagreement of exactly one replica starts a
recovery. The healthy replica that comes first in the order A, B, C is the
source. The observable sequence is:

- The replica outputs start to disagree at the bus edge that starts bus cycle
  n, which is not yet visible at the voted pins. Cycle n + 1 is stretched:
  ``bus_clk_out`` rises at its start, falls one ``clk`` cycle later, at the
  edge at which ``err`` rises, and stays low until release. Every bus and GPIO
  pin holds the value it took at the start of cycle n + 1.
- ``err`` rises at the third ``clk`` edge after the bus edge at which the
  outputs start to disagree, and falls at release. A recovery started by RESYNC_CMD, and an injection, leave ``err``
  low.
- The faulty replica's SRAMs are copied from the source, its state is taken
  from the majority of the three, and all three replicas are released together
  on a bus clock edge. ``bus_clk_out`` restarts in phase, and the board sees the
  stretched cycle end normally.
- The whole sequence takes 1,036 + L ``clk`` cycles at most when no SRAM word
  needs repair, where L is CHAIN_LENGTH. It must end within 1,600 cycles.
  RESYNC_CYCLES counts from the bus edge at which the outputs start to
  disagree to the release edge. At the pins it equals the ``clk`` edges from
  the rise of ``err`` to the restart of ``bus_clk_out``, plus three.
- For two bus cycles and one ``clk`` cycle after release new disagreements are
  ignored. A disagreement that lasts past that time starts a recovery like a
  new one, with ``err`` rising on the edge that stops ``bus_clk_out``.

During the copy the source is compared word by word with the other healthy
replica. Where they differ, the faulty replica's old word decides: the word
that two of the three hold is written into the third, so a single unnoticed
SRAM upset in a healthy replica is repaired rather than copied. Each repaired
word adds at most 8 cycles to the sequence, so every copy repairs at most C
words (see Scrub, Repair cap). Past that cap a recovery after a disagreement,
and a RESYNC_CMD sequence, copy on to the last word without repairs. A word
in which the source and the other healthy replica agree is written into the
faulty replica, and a word in which they differ is left as the faulty replica
holds it, so that an upset in the source is never copied into a second
replica. The sequence therefore ends within 1,036 + L + 8 x C cycles, 1,600
at L = 292, however many words differ.

The recovery ends as unrecoverable, with ``err`` held high, the bus outputs
idle and the replicas stopped, when two or three replicas disagree in one
event, or when all three replicas hold different values in an SRAM word that
the copy repairs.
ERR_CLEAR drops ``err`` and clears STATUS bit 8. The sequencer stays halted,
and the replicas run again only after a reset.

Error output
------------

``err`` is a level. It is high while the recovery sequencer holds it or while
STATUS bit 13 is set, and low when neither holds it. The sequencer holds it
from the edge at which it rises in a recovery (above) until release, and in
the unrecoverable state until ERR_CLEAR. With ``auto_resync`` clear ``err``
follows the flag registers one ``clk`` cycle later. It rises at the third
``clk`` edge after the bus edge at which the outputs start to disagree and
falls at the third ``clk`` edge after the bus edge at which they agree again
(see Conflicts). ``err`` is registered on ``clk`` and changes at the same edge
as the holder that moves it, so every event of release 2.1 keeps its cycle
timing at the pin, and the pin never glitches. Reset drops it with both holders.

.. list-table::
   :header-rows: 1

   * - Event
     - Sequencer's hold
     - STATUS bit 13
   * - Disagreement that starts a recovery, or an unrecoverable event
     - set
     - unchanged
   * - Release of a recovery
     - cleared
     - unchanged
   * - ERR_CLEAR write, bit 0 set, in the unrecoverable state
     - cleared
     - unchanged
   * - Scrub stopped at its repair cap
     - unchanged
     - set at the edge that ends the cap cycle
   * - SCRUB_COUNT write
     - unchanged
     - cleared, unless a scrub caps at the same edge, which then sets it

When one holder takes over from the other at one edge, ``err`` stays high and
gives no new edge. A host that takes ``err`` as an interrupt must therefore
read STATUS after each acknowledgement (ERR_CLEAR or a SCRUB_COUNT write) and
repeat its service while ``err`` is still high. For example, if a SCRUB_COUNT
write clears bit 13 at the edge at which a disagreement raises the
sequencer's hold, ``err`` stays high through both, and the STATUS read that
follows the write reports the recovery.

In release 2.1 and before, ``err`` follows the sequencer alone, and a capped
scrub shows only in STATUS bit 13. With ``test_mode`` high, in scan shift and
scan capture, the value of ``err`` is not specified.

A write of RESYNC_CMD runs the same sequence with the given source and target.
RESYNC_CYCLES of a RESYNC_CMD recovery counts from two ``clk`` edges before
the edge at which the write is accepted, and that edge comes at most two
cycles before ``bus_clk_out`` stops. With the write accepted on a mid edge,
which is then the stop edge, a RESYNC_CMD recovery with no repaired word reads
1,327 at L = 292, and ``bus_clk_out`` stays low for 1,325 cycles. A write
of INJECT_CTRL stops the replicas the same way and flips one SRAM bit,
or one chain position during a rotation, in the named replica, then releases
them; the processor sees nothing of it until the flipped bit is used.

Scrub
-----

An upset in an SRAM word that the program does not read, or in a flip-flop
whose value never reaches a pin, raises no flag and stays until a second upset
at the same place in another replica makes it unrecoverable. The chip
therefore scrubs on its own at the interval that SCRUB_PERIOD gives. A scrub
is the RESYNC_CMD sequence with a target and source that the chip chooses:
target A with source B, then target B with source C, then target C with
source A, and again from A. The copy repairs by vote a latent word in any of
the three SRAMs, and the rotation gives every replica the majority of the
three chains, so one scrub clears latent upsets in all three replicas.

Release 1.0 has no scrub. Its registers 0x16 to 0x18 read 0, and STATUS bit
13 is 0.

Timer. The scrub timer counts ``clk`` cycles in which CONFIG.run and
``auto_resync`` are set, the replicas run and the sequencer is idle, that is
STATUS bits 2:0 read 0 and bit 11 reads 1. With SCRUB_PERIOD = P, not 0, a
scrub is due after P x 2^20 such cycles, 10.49 ms for each step of P at
100 MHz. The count then stops, and the due scrub waits until the sequencer
takes it. Cycles in which the timer does not count leave its count as it is.

The timer restarts from zero and a due scrub is dropped:

- at the release of every sequence that copies and rotates: a recovery after
  a disagreement, a RESYNC_CMD sequence and a scrub;
- on a write of SCRUB_PERIOD that changes its value (a write of 0 turns the
  scrub off);
- at reset.

A SCRUB_PERIOD write that changes the value restarts the timer at the edge W
at which it is applied. The scrub is then due at W + P x 2^20 and starts at
the first mid edge after it.

A write of SCRUB_PERIOD with its present value changes nothing, so software
that rewrites its configuration does not delay the scrub. The release of an
injection, a load word, a March test or a stop does not restart the timer.

Start. The sequencer takes a due scrub only at an edge between two bus clock
edges (a mid edge), and only when all of these hold in the cycle that this
edge ends: the sequencer is idle with the replicas running, ``auto_resync`` is
set, the flag registers show no disagreement, and no write of RESYNC_CMD or
INJECT_CTRL, and no CONFIG write that changes ``run``, is accepted at that
edge. The flag registers load at bus edges, so a disagreement that they show
one edge later still finds the sequencer idle and wins. A scrub has the lowest
priority of all requests. The release edge R of the sequence before it is a
mid edge, the blank time takes the edges R + 1 to R + 5, and the first cycle
that the timer counts ends at R + 6. With nothing in between, the scrub is
due at R + 5 + P x 2^20 and starts at R + 6 + P x 2^20, a mid edge. The
release that a write of ``run`` causes has no blank time, so a scrub that
waited for ``run`` starts at the first mid edge after that release, R + 2,
when the conditions above hold there.

Sequence. The start edge is also the stop edge: ``bus_clk_out``, which rose at
the bus edge before, falls there and stays low until release, and every bus
and GPIO pin holds its value, as in a recovery. All three replicas are then
released together on a mid edge and ``bus_clk_out`` restarts in phase. The
board sees one stretched bus cycle. ``err`` stays low unless the scrub stops
at its repair cap (see Error output). RESYNC_CYCLES gives the
``clk`` edges from the stop edge to the restart of ``bus_clk_out``, 1,033 + L
(1,325 at L = 292) when no word is repaired. Repaired words lengthen it while
the copy of the instruction SRAM is the longer one: one repaired instruction
word adds 4 cycles, two add 10 and three add 14, two fewer when word 1,023
is one of them, and a repair in the data SRAM adds nothing unless its stream
becomes the longer one. STATUS bits
5:4 keep the last faulty replica of the last recovery or RESYNC_CMD, and
MISMATCH counters are not touched. A scrub in which all three replicas hold
different values in an SRAM word that the copy repairs ends unrecoverable, as
a RESYNC_CMD sequence does.

The flag registers take the port stages' last values one bus edge after the
stop edge, while the replicas are stopped. A disagreement that appears there,
during a scrub as during a RESYNC_CMD sequence, is neither counted nor shown on
``err``. The rotation gives the outvoted replica the majority state, the port
stages reload one bus cycle after release, and a disagreement that outlasts
the blank time starts a recovery as usual.

Repair cap. Every copy, in a scrub, a recovery after a disagreement or a
RESYNC_CMD sequence, repairs at most C = floor((1,600 - 1,036 - L) / 8)
words, 34 at L = 292, so that it ends within 1,600 cycles even where a stuck
SRAM bit makes hundreds of words differ. A repair pauses the stream of its
own SRAM for 4 cycles. The repair of a stream's last word adds 2. The two
streams run on their own. The repair write
that brings the copy's count of repaired words to C ends the cap cycle. A
scrub's copy stops one cycle later: every write of those two cycles is made,
and the rotation starts at the edge after them, as it does after the last
word. Words that the scrub's copy has not reached keep the target's own
contents. A recovery after a disagreement and a RESYNC_CMD sequence go on
copying (see Replicas, voting and recovery): in the cycles after the cap
cycle no new repair starts, and a repair that has started is completed. A
stream writes a repaired word at most every third cycle, so at most one more
word, in the other SRAM, is written after the cap write. It counts too, and a
copy repairs at most C + 1 words, at most C of them in each SRAM. The
sequence releases as usual. When a scrub reaches
the cap, STATUS bit 13 is set at the edge that ends the cap cycle, to ask the
host for a March test, and ``err`` rises with it (see Error output). That
edge comes L + 4 or L + 5 ``clk`` edges before the release edge. A recovery
after a disagreement or a RESYNC_CMD sequence that reaches the cap leaves
STATUS bit 13 and ``err`` as they are, and REPAIR_COUNT shows its repairs.

Counters. SCRUB_COUNT adds one at the release of every scrub, capped ones
included. REPAIR_COUNT adds one for each SRAM word that a copy writes by
vote, in a recovery, a RESYNC_CMD sequence or a scrub, and two when both SRAMs
write such a word in the same cycle, at the edge one cycle after the write.
A word that all three replicas hold differently is written by the same step
before the sequence ends unrecoverable, so it is counted too, and it counts
toward the cap. Both stop at 255. A write to either clears it, and an increment at the
edge of that write is lost. A write of
SCRUB_COUNT also clears STATUS bit 13, unless a scrub sets the bit at the
same edge.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - SPI read during recovery, load or March test
     - served at once
   * - Write of ``run``, LOAD_DATA, BIST_CTRL, RESYNC_CMD or INJECT_CTRL while a
       recovery, RESYNC_CMD sequence, scrub, injection, load word or March test
       is in progress, up to the end of its blank time
     - refused; STATUS bit 12 is set until the next accepted write
   * - LOAD_DATA, BIST_CTRL or a SRAM read back while the replicas run
     - refused; a refused read returns 0 and leaves STATUS bit 12 alone
   * - Write of INJECT_ADDR while an injection runs
     - takes effect for the next injection; the running one keeps the value
       latched when it was accepted
   * - RESYNC_CMD or INJECT_CTRL while the replicas are stopped, or with source
       equal to target
     - refused
   * - RESYNC_CMD with source or target 0, and INJECT_CTRL with replica 0 or
       with neither or both of bits 8 and 9
     - refused
   * - Disagreement in the same cycle as an accepted RESYNC_CMD or INJECT_CTRL
     - the disagreement wins and the command is refused
   * - Disagreement during an injection
     - cannot occur while the replicas are stopped; one caused by the injected
       bit starts a normal recovery after the blanking time
   * - Write of ``run``, LOAD_DATA, BIST_CTRL, RESYNC_CMD or INJECT_CTRL before
       STATUS.ready
     - refused; STATUS bit 12 is set
   * - ``auto_resync`` set while a disagreement is present
     - treated as a disagreement that starts then
   * - Disagreement with ``auto_resync`` clear
     - counted and shown on ``err``; the replicas keep running, even when two
       replicas disagree
   * - Clearing ``run`` while the replicas run
     - they stop at the next bus clock edge, as in recovery
   * - Setting ``run`` while the replicas are stopped and ready
     - they are released on a bus clock edge, as in recovery
   * - Scrub due when the flag registers show a disagreement in the cycle
       before the mid edge at which it would start
     - the disagreement wins and starts a recovery, or a halt when two
       replicas disagree; the recovery's release drops the due scrub and
       restarts the timer
   * - Scrub due at the edge at which a RESYNC_CMD write is accepted
     - the RESYNC_CMD sequence runs; its release drops the due scrub and
       restarts the timer
   * - Scrub due at the edge at which an INJECT_CTRL write is accepted
     - the injection runs; the scrub stays due and starts at the first idle
       edge after the injection's blank time
   * - Scrub due at the edge of a BIST_CTRL start or a LOAD_DATA write
     - the write is refused, as always while the replicas run, and the scrub
       starts
   * - Scrub due at the edge at which a write clears ``run``
     - the replicas stop; the scrub stays due and starts once ``run`` is set
       again and the replicas have been released
   * - Scrub due at the edge at which a CONFIG write leaves ``run`` as it is
     - the scrub starts if ``auto_resync`` was set in the cycle before that
       edge; cleared from then on, it keeps a due scrub waiting
   * - Scrub due while a recovery, RESYNC_CMD sequence or scrub runs
     - dropped at its release, and the timer restarts
   * - Scrub due while an injection, load word, March test or stop runs, or
       while the replicas are stopped
     - waits, and starts at the first edge at which the conditions above
       hold
   * - Write of SCRUB_PERIOD during a scrub
     - the running scrub completes; a new value restarts the timer, and the
       scrub's release restarts it again
   * - Write of SCRUB_PERIOD that changes it, at the edge at which a due scrub
       starts
     - the scrub starts and the timer restarts
   * - Write of SCRUB_PERIOD with its present value
     - no effect on the timer or on a due scrub
   * - Reset during a scrub, from its start edge on
     - as any reset; SCRUB_PERIOD reads 0 and the scrub is off

Test mode
---------

With ``test_mode`` high every clock gate is open, the SPI logic runs on ``clk``,
the reset synchronizers are bypassed so that ``rst_n`` acts directly, and six
scan chains reach the GPIO pads. Shift runs at up to 25 MHz on ``clk`` while
``scan_en`` is high.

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
     - 1,002, 1,005, 1,002, 1,005
   * - 4, 5
     - ``gpio[4]``, ``gpio[5]``
     - ``gpio[10]``, ``gpio[11]``
     - shared logic
     - 295, 228

In each replica, chain k starts with the L flip-flops of its rotated segment,
followed by its tail. The bit order is the same in all three replicas.

The last two flip-flops of every rotated segment, the last four of chain 4
and the three before the last of chain 5 are spare flip-flops kept for a
metal-only change. They shift like their neighbours and load 0 at every clock
edge that does not shift, a capture cycle included. The lengths above include
them. The last flip-flop of chain 5 is the ``err`` register, which loads the
next value of ``err`` at an edge that does not shift. In release 2.1 it is a
fourth spare.

While ``scan_en`` is high in test mode no SRAM port makes an access, so SRAM
contents are kept through a scan shift. A shift that returns every chain its
own bits leaves the chip in the state it had before.

From release 2.0 most register groups sit behind clock gates of their own,
which ``test_mode`` opens. A shift is unchanged. In a capture cycle
(``test_mode`` high, ``scan_en`` low) a gated flop takes its functional next
value where release 1.1 held it, so capture patterns must be made from release
2.0's netlist. With ``test_mode`` low the gates change nothing that the pins
and registers show.
