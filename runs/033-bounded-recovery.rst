Recovery held to 1,600 cycles
=============================

A recovery after a disagreement, and a RESYNC_CMD sequence, repaired every
SRAM word in which the source and the other healthy replica differ, and only
a scrub counted repairs toward the cap C. Each repaired instruction word adds
about 5 cycles, so from about 55 such words on the release came after the
1,600 cycles of the requirements. With 100 latent upsets in the compare
replica's instruction SRAM, release 2.2's RTL released a recovery of A 1,825
``clk`` cycles after the flag registers loaded the disagreement, and
RESYNC_CYCLES read 1,828.

A vote needs the faulty replica's word, and that replica's SRAM port is busy
with the stream's writes, so no repair logic can vote without pausing the
stream. Release 2.3 therefore counts the repairs of every copy toward C and,
past it, lets a recovery or RESYNC_CMD copy go on without repairs: a word on
which the source and the other healthy replica agree is written into the
target, and one on which they differ is left as the target holds it (design
plan, Release 2.3). The RTL change is in commit 9b38aff.

Bench
-----

Four runs were written from the Interface specification by an engineer who
had not written the RTL (``tb/README.rst``, Repair cap of every copy). Each
follows an existing run in ``design.json``, since sign-off takes twelve runs.
The figures come from ``make bench`` on the RTL of 8ef8ca8, and the Verilator
build of ``signoff run signoff/rosefinch.toml --only design,bench`` printed
the same. The times were taken on a shared machine with a load of 13 to 19,
one run at a time for Verilator and four at once in the simulator.

.. list-table:: Release 2.2's RTL against release 2.3's
   :header-rows: 1

   * - Run
     - Release 2.2: RESYNC_CYCLES, REPAIR_COUNT
     - Release 2.3: RESYNC_CYCLES, REPAIR_COUNT
   * - ``repair_cap_a``, 100 words of C, recovery of A
     - 1,828 (1,828 at the pins), 100
     - 1,498 (1,498 at the pins), 34
   * - ``repair_cap_b``, 40 words of the source A, recovery of B
     - 1,528, 40
     - 1,498, 34
   * - ``repair_cap_c``, 40 data and 8 instruction words of B, recovery of C
     - 1,368, 48
     - 1,328, 34
   * - ``repair_cap_command``, RESYNC_CMD into B, a three-way word past the cap
     - unrecoverable (STATUS ``0x0327``), no restart
     - 1,412, 34

.. list-table::
   :header-rows: 1

   * - Run
     - RESYNC_CYCLES
     - At the pins
     - REPAIR_COUNT
     - Repairs, instruction and data
     - Simulated, ms
     - Verilator, s
     - Simulator with its build, s
   * - ``repair_cap_a``
     - 1,498
     - 1,498
     - 34
     - 34 and 0
     - 2.09
     - 2.6
     - 7.4
   * - ``repair_cap_b``
     - 1,498
     - 1,498
     - 34
     - 34 and 0
     - 1.52
     - 1.1
     - 5.3
   * - ``repair_cap_c``
     - 1,328
     - 1,328
     - 34
     - 0 and 34
     - 1.70
     - 1.3
     - 5.7
   * - ``repair_cap_command``
     - 1,412, with ``bus_clk_out`` low for 1,409 cycles (1,411 after
       ``repair_unrecoverable``)
     -
     - 34
     - 17 and 17
     - 2.61
     - 1.8
     - 7.5

With the runs before them, the four entries of ``design.json`` took 3.1,
5.0, 2.9 and 5.9 s in Verilator. The bench check of ``signoff run
signoff/rosefinch.toml --only design,bench`` passed all twelve entries and
reported 33.1 s of simulation against its 40 s, where one run before had
reported 39.2 s under another load.

Each check was seen to fail in the simulator on release 2.2's RTL (release
2.2's checkout with ``eco/err_1_rtl.patch`` applied), on a copy of this RTL
changed for the purpose, or on a copy of the bench changed for the purpose.
The unchanged bench passes all four runs on the unchanged RTL. The copies of
the bench were taken before two later edits, a comment and the run that
prints ``FIGURE resync_cycles``, which change no check.

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Failure
   * - release 2.2's RTL, which repairs every vote of a recovery and a
       RESYNC_CMD
     - ``repair_cap_a``
     - RESYNC_CYCLES 1,828 and 1,828 cycles at the pins, over 1,600.
       Instruction words 690, 695 and 1015 of C (votes 35, 36 and 100)
       repaired past the cap, and REPAIR_COUNT 100 for 34
   * - the same
     - ``repair_cap_b``
     - instruction words 744, 760 and 824 of A repaired past the cap and
       REPAIR_COUNT 40 for 34. RESYNC_CYCLES read 1,528, within the limit
   * - the same
     - ``repair_cap_c``
     - data words 36, 37 and 41 and instruction words 600, 648 and 936
       repaired past the cap, REPAIR_COUNT 48 for 34. RESYNC_CYCLES read
       1,368
   * - the same
     - ``repair_cap_command``
     - the copy repaired word 950, which differs in all three replicas, and
       ended unrecoverable (STATUS ``0x0327``), so ``bus_clk_out`` never
       restarted
   * - the same, with 80 instruction words of A and no word 950 in the
       command run
     - ``repair_cap_command``
     - RESYNC_CYCLES 1,727, over 1,600, and 80 and 20 words repaired where
       the cap allows 34 or 35
   * - STATUS bit 13 set, and SCRUB_COUNT raised, by the cap and release of
       every copy
     - ``repair_cap_a``, ``repair_cap_command``
     - bit 13 read set and SCRUB_COUNT 1 after the recovery, and ``err``
       stayed high. The RESYNC_CMD raised ``err`` once and set bit 13
   * - from the cap on, the copy writes no word at all
     - ``repair_cap_command``
     - instruction word 900 and data word 400 kept B's upsets, where the
       source and A agree
   * - past the cap the target takes the source word where they differ
     - ``repair_cap_b``
     - instruction words 744, 760 and 824 read the upset of A in B as well,
       neither repaired nor left
   * - STATUS bits 5:4 take the source of a RESYNC_CMD
     - ``repair_cap_command``
     - STATUS ``0x0A30`` after the RESYNC_CMD into B
   * - the sequence length loaded with 0 at an accepting edge
     - ``repair_cap_command``
     - RESYNC_CYCLES 1,410 with ``bus_clk_out`` low for 1,409 cycles
   * - bench: data word 0 of C upset with the others
     - ``repair_cap_a``
     - that injection raised ``err`` once
   * - bench: data word 1 of the target flipped in place of word 0
     - ``repair_cap_a``
     - no disagreement after the upset
   * - bench: instruction word 520 of B upset as well, so that the first vote
       differs in all three replicas
     - ``repair_cap_a``
     - ``bus_clk_out`` not restarted 200 us after the upset, since the copy
       ended unrecoverable
   * - bench: a MISMATCH count of the target expected over the RESYNC_CMD
     - ``repair_cap_command``
     - ``MISMATCH_B went from 0 to 0``
   * - bench: samples expected with bit 0 inverted
     - ``repair_cap_a``
     - each of the 10 samples read as loaded, against the changed value
   * - bench: the words read back judged from the last address down
     - ``repair_cap_command``
     - data words 133 down to 101 repaired after a word of their SRAM was
       left
   * - bench: ``run`` left set before the read back
     - ``repair_cap_b``
     - STATUS ``0x0A20`` after the write that should have stopped the
       replicas
   * - bench: ``+then=isa``
     - any
     - ``run isa cannot follow another run``


Proofs
------

The four proofs of ``make proofs`` follow the new ports and rules: every copy
counts from zero at its start, writes at most C + 1 repaired words, holds the
repair start off from the edge that ends its cap cycle to the next copy start,
and only a scrub stops its copy and sets STATUS bit 13 at the cap. The BIST
gate proof now proves the lanes' repair timing, which the timer and sequence
proofs assume, and that agreeing words are still written past the cap. All
four are complete k-induction proofs (48 s together), and the 40 mutants of
``formal/faults.txt``, 17 of them new, each fail their proof
(``make scrub-proofs-fault``, 348 s). Results are in ``tb/README.rst``, Formal
proofs.

Not checked
-----------

- The bound 1,036 + L + 8 x C rests on at most C repairs in each SRAM's
  stream (proved as at most C + 1 in all) and at most 8 cycles for each
  repair, which the runs measure at 5; the length of a capped recovery is not
  proved.
- The 35-repair case, one more word in the other SRAM after the cap write,
  did not occur in the runs; the command run met the cap at 17 and 17.
- Runs a, b and c read back only chosen words of each replica (the first two
  votes of each SRAM, two on each side of the cap, the last vote, every other
  upset word and 12 samples), since a read back costs two SPI frames a word.
