Surviving mutants, combined corruption and the blank
====================================================

Before this round the chip's mutant draw left 1 of 30 and 2 of 20 (control)
survivors, the replica's 2 of 30 and 4 of 20::

    chip     #12  writeback_stage.v:14 bit 13 of a constant inverted
    chip     #107 capture_copies.v:34 bus_phase stuck at 0 (gpio copies)
    chip     #109 capture_copies.v:34 bus_wait_n copy stuck at 1
    replica  #9   register_file.v:55 bit 9 of a constant inverted in the index
    replica  #17  clock_gate.v:9 test_enable stuck at 1 at the memory gate
    replica  #92  execute_stage.v:226 dsram_m_q never reset
    replica  #104 decode_stage.v:233 stall_memory stuck at 0 (cause_e_q)
    replica  #108 fetch_stage.v:32 bit 23 of the target stuck at 0
    replica  #109 replica.v:106 bist_clk_en stuck at 1 in the memory gate enable

Six got a test that fails on them and passes on the design: 52 capture cycles
in test mode in ``resets`` (equal replica parts after one capture edge, with
the program stopped inside a data SRAM burst, and equal chains after a reset
in test mode from all ones and from all zeros), and three instruction
sequences in ``isa`` (an ECALL behind a bus store with an EBREAK behind it, and
a JAL and a backward branch that wrap below address 0). Each was built by hand
into a copy of the RTL and seen to fail the run. The bench README gives the
reasons why no run of the sign-off simulator can show the other three (#9,
#17, #109); they rest on reasoning, not on a proof.

The exit criterion on corruption asks for one replica's flops and memory to be
upset mid-program ahead of one recovery. The resync runs upset them as three
separate events, so each of them now ends with a combined event: a data word
and a store instruction of the replica upset over SPI and read back, then one
of its chain positions inverted during a rotation. One recovery must repair all
three, with MISMATCH up by one, one ``err`` pulse, the data word on the bus
only after the release and the traffic equal to the model's. (Three runs of
their own would have made fifteen, over sign-off's twelve.)

Replica C's run found a fault in the sequencer. Its flop upset showed at the
voters from the release edge, inside the blank, and the blank ended on a mid
edge, so the disagreement was taken at a bus edge::

    recovery of replica C: err one clk cycle before bus_clk_out stopped
    RESYNC_CYCLES 1327, over 1,036 + L = 1326

The blank now lasts five ``clk`` edges (review row 32), and the run passes with
1,326 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - chip mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - replica mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches (both levels)
     - 100%, 100%
     - 100%, 100%
   * - combined corruption, resync cycles (A, B, C)
     - not run
     - 1,326, 1,326, 1,326

The mutant figures after are from the whole sign-off runs of 21:16 (replica)
and 21:25 (chip) on commit fb7136e's bench.
