Rosefinch-TMR design review
===========================

This table records the review of the plan and of the later changes to it. The
review worked concrete cases through the plan and recomputed its budgets, and
each row gives a fault with its failing case. Rows 1 to 11 come from the review
of the first plan, rows 12 to 17 from the changes made since, rows 18 to 22
are weaknesses found while the budgets were derived again, and rows 23 to 26
came from the layouts and the scan-shift check. Rows 33 to 37 come from the
review of the release 1.1 plan for the scrub and its ECO method, and rows 38
to 44 from the review of the scrub's specification by a reviewer who had no
part in the change and was given only the requirements, the plan and the
interface note. Rows 45 to 48 are faults of the specification that the
scrub's bench, written from it by an engineer who did not write the RTL, and
the layout of the ECO showed. Rows 49 to 53 are cases of the scrub that no
bench run can make on their exact edge or in the time a run can take, each
closed by a proof with SymbiYosys on the RTL (``make scrub-proofs``).
Rows 54 to 56 came from the new scrub runs and from the power check. Rows 57 to
61 come from the review of the release 2.0 plan for clock gating by a reviewer
who was given only the requirements and the plan, and rows 62 to 66 from the
review of the release 2.1 plan for spare cells and metal-only changes, made
the same way. Rows 67 to 70 come from the review of the release 2.2 change
request and its metal-only ECO, made the same way. No requirement was eased. A run named in the last column is a bench run, a project script or
a sign-off check, as the plan's Verification section lists them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``bus_wait_n`` captured at the end of the first data phase cannot
       stretch it. The port stage has already loaded the second data phase at
       that edge, so the board sees D2 while it still stretches D1.
     - high
     - ``bus_wait_n`` is sampled at every bus edge, and a low sample at the edge
       that starts a data-phase cycle repeats that phase. The port stage loads
       the bus state machine's next outputs.
     - ``bus`` (wait states before and in each data phase, against the model),
       ``flag_phases`` (flag during a wait state)
   * - 2
     - Rotated segments of 418, 417, 416 and 414 flops, shifted 418 times by
       one core gate, end displaced in source and target, and the displaced
       pair outvotes the correct replica.
     - high
     - All four segments are exactly L long, with up to three padding flops.
       L is written once and the replica checks it at elaboration.
     - chains script, ``resync_a``, ``resync_b``, ``resync_c`` (a chain upset
       in each)
   * - 3
     - The BIST read registers are on the memory clock, which is off during a
       rotation. A chain through them is frozen and the source's state is
       destroyed.
     - high
     - Every flop that is not on the core gate sits in the tail after the
       rotation tap.
     - chains script (clock gate of every rotated flop), resync runs
   * - 4
     - The SPI reset synchronizer needs SCK edges, and SCK runs only in a
       frame. The first two bits after reset are lost and later bits are
       decoded as commands.
     - high
     - The frame logic is reset asynchronously while ``spi_cs_n`` is high or
       ``rst_n`` is low. The ``clk`` side drops a frame that was under way when
       its reset ended.
     - ``resets`` (``rst_n`` released before, during and after a frame, and
       the first frame after reset)
   * - 5
     - Program load, replay and release switch between the BIST and functional
       ports on consecutive memory edges, which the datasheet forbids. The
       macro's model does not check it.
     - high
     - An idle memory edge on each side of every A_BIST_EN change, made by
       holding A_MEN and A_BIST_MEN low.
     - SRAM wrapper assertion, active in every bench run on RTL and netlists
   * - 6
     - An upset in the source's DSRAM during the copy, or in a source flop
       during the rotation, is written into the target, and the two then
       outvote the correct replica.
     - medium
     - The other healthy replica is read and compared during the copy (now a
       repair by vote, row 14). Each replica's ``scan_in`` takes its own
       majority of the three taps, through three separate gates per chain.
     - ``repair_unrecoverable``. An upset raised during the rotation itself
       cannot be made from the pins, because an injection runs its own
       rotation. The run uses an upset already present in a healthy replica
       when the rotation starts.
   * - 7
     - The forwarded clock kept running while the bus pins were held. About 700
       edges reach the board, which takes a held address phase as the next
       phase and writes to a wrong address.
     - high
     - ``bus_clk_out`` stops low from the stop edge and restarts in phase at
       release. In the unrecoverable case the port stages load idle bus values
       first.
     - ``flag_phases`` (each bus phase and a wait state, the board model fails
       on any spurious cycle), ``repair_unrecoverable``
   * - 8
     - The die width left out the bond pads and the seal ring. Two corners and
       29 pads give 2,680 um, and 140 um more on each side are needed, so a
       2,720 um die could not hold the replica row.
     - high
     - Die 2,960 um wide, core inset 360 um, core 2,240 um wide, replicas
       700 um wide.
     - floorplan script (outline derived from the pads), utilization script,
       sign-off layout checks
   * - 9
     - Holding the bus clock gate open in resync made ``bus_clk`` 10 ns there,
       and the GPIO, bus input and bus output paths missed their budgets by up
       to 7 ns.
     - high
     - Only core-gate flops rotate, so ``bus_clk`` keeps 20 ns in resync. The
       resync constraints are the functional ones with the rotation case
       analysis.
     - sign-off timing (slack, sdc) in resync mode at both levels
   * - 10
     - Cell area was undercounted. At 63.5 um² for the smallest scan flop,
       5,400 flops alone take 342,900 um², so 500,000 um² for all cells was
       short and the core at 52% could not hold the design.
     - medium
     - Estimate redone at about 584,000 um² of cells, core height about
       1,073 um. The height is set from the first synthesis.
     - first synthesis area, utilization script
   * - 11
     - The kit has no majority cell, so each voter takes two or three cells.
       The forwarded edge's 5.7 ns had been subtracted from the bus output
       budget instead of added.
     - low
     - Both corrected. The bus output path is about 8.8 ns against 17.4 ns.
     - flat timing script (bus paths), sign-off port budgets
   * - 12
     - SRAM words that were never written differ between the replicas. The
       first copy finds three different words and the first recovery after
       reset is unrecoverable.
     - high
     - The BIST controller writes zeros into all six SRAMs after reset, within
       1,040 cycles, before load, injection, the March test or ``run`` is
       accepted.
     - ``resync_a`` (first recovery after reset), ``resets`` (STATUS.ready and
       the refused writes before it)
   * - 13
     - The capture refresh before release overwrote a capture register whose
       sample the core had not yet used, so one input sample (read data or
       ``bus_wait_n``) was lost.
     - high
     - Capture copies on the core gate take every sample at the next mid edge,
       and the stop lets the core take that edge. The refresh is dropped. The
       release bus edge samples the frozen pads in all three replicas.
     - ``flag_phases`` (stop in each bus phase with read data in flight),
       ``bus``, resync runs (traffic equal to the model)
   * - 14
     - One unnoticed SRAM upset in the source or the other healthy replica
       makes the copy compare fail, so a resync, or an SPI resync used as a
       scrub, becomes a full stop.
     - medium
     - Where the two differ, the target's old word is read and the word that
       two of the three hold is written into the others. Only three different
       words are unrecoverable. Each repair costs at most 8 cycles.
     - ``repair_unrecoverable`` (latent upset in the source repaired, three
       different words halted)
   * - 15
     - No timing mode covered the scan capture cycle between the SPI logic and
       the ``clk`` logic. These paths are asynchronous in func, and shift with
       ``scan_en`` held at 1 times only shift paths.
     - medium
     - Shift mode leaves ``scan_en`` free, so capture paths are timed at
       25 MHz too.
     - sign-off timing (slack, sdc) in shift mode
   * - 16
     - Chains stitched only in the layout do not exist in the RTL, so recovery
       through the chains could not be simulated at RTL and resync could not be
       tested before layout.
     - high
     - The chains are written in the RTL. Every flop of both levels is on a
       chain and the bit order is one module's.
     - ``resync_a``, ``resync_b``, ``resync_c`` on RTL and netlists, scan shift
       script
   * - 17
     - The pipeline's last memory access can fall on the stop edge. Raising
       A_BIST_EN at the next edge puts that access in the cycle before the
       change.
     - high
     - Two idle edges before A_BIST_EN rises at a stop, one with it low and
       one with it high. The count becomes 1,036 + L.
     - SRAM wrapper assertion, ``flag_phases`` (memory access on the stop
       edge), resync runs (RESYNC_CYCLES at most 1,036 + L)
   * - 18
     - If the release waits for the next mid edge after the last idle edge, an
       odd L costs two more cycles and the recovery takes 1,037 + L.
     - medium
     - The release is registered at the first mid edge at or after the last
       idle edge.
     - resync runs (RESYNC_CYCLES at most 1,036 + L). The case shows only
       when the built L is odd.
   * - 19
     - With L near its limit of 540, only three repaired words fit within
       1,600 cycles, not twenty.
     - medium
     - None in the design. The plan states the count,
       floor((1,600 − 1,036 − L) / 8), which is 21 at the estimated L of
       about 390 and is fixed by the first synthesis.
     - ``repair_unrecoverable`` measures the cost of one repaired word. A
       recovery with many repaired words is not run.
   * - 20
     - A write kept only in the SPI frame logic is cleared when ``spi_cs_n``
       rises before the ``clk`` side has taken it.
     - medium
     - The write holding register and the toggles are reset by the chip reset
       only, not by ``spi_cs_n``.
     - ``resets`` (``spi_cs_n`` rising in each ``clk`` cycle of the hand-over)
   * - 21
     - A GPIO or interrupt input that changes inside the capture window can be
       taken differently by the three replicas, which then diverge. Changes on
       several inputs at once can split two replicas and end unrecoverable.
     - low
     - None in the design. The inputs are specified synchronous, 9 ns against
       the bus clock. A one-bit split is a single-replica disagreement that a
       recovery repairs.
     - sign-off port timing of ``gpio`` and ``irq``. The asynchronous case is
       not simulated, since RTL simulation has no metastability.
   * - 22
     - The ISRAM's 7.25 ns is the Liberty's value at the smallest clock slew
       and load. At 0.1 ns and 34 fF it is 7.37 ns, and the margin for the
       A_DOUT wire and skew falls from 1.79 ns to about 1.66 ns.
     - low
     - None in the design. The instruction register stays at the macro's pin
       edge and the A_DOUT wires are kept short.
     - sign-off timing at the slow corner, flat timing script
   * - 23
     - The flag registers on ``clk`` gave the path from a replica's port stage
       through the voters and the OR tree half a bus cycle. It missed 10 ns by
       1.6 ns at the first chip placement.
     - high
     - The flag registers are clocked by ``bus_clk``, since the voted outputs
       change only at bus edges. The stop still falls three cycles after the
       pads disagree.
     - sign-off timing of the chip (slack in func and resync),
       ``flag_phases``
   * - 24
     - In scan shift every SRAM control flop shifts, so the macros take random
       reads and writes and break the A_BIST_EN rule 11,550 times in one shift
       of the chains.
     - medium
     - Both memory enables are gated with ``scan_en``. Address, data and read
       data paths are unchanged.
     - scan shift script (assertion count while shifting)
   * - 25
     - The replica's constraints hold ``rotate`` constant in func and resync,
       so its fan-out (about 1,550 chain-mux selects and the core gate's
       enable) was built for the 40 ns shift period. The sequencer toggles it
       in the mission, and at the first chip placement the path missed 10 ns
       by 0.63 ns.
     - high
     - ``rotate`` is free in the replica's func mode with the top's 4 ns share
       of the period, so its fan-out is built for 10 ns, and the chip's clock
       plan clocks the rotate register with the other top registers. (The
       first fix, an early clock for that register, met the views but missed
       flat timing by 0.485 ns.)
     - sign-off slack of both levels in func, flat timing script
   * - 26
     - The bidirectional pads turn their drivers on and off about 2.5 ns
       faster than they pass data, so the bus output enables missed hold
       against the data at the pins. The plan's budgets left this out.
     - medium
     - 135 delay cells ahead of the enable voters, on the replica side.
     - sign-off slack of the chip (output hold)
   * - 27
     - The copy compare of H with G decides F's ``bist_x_men`` and
       ``bist_x_wen`` in the cycle of the source read, across two replicas and
       the top, yet the replica took those pins as top inputs at 4 ns. Flat
       timing missed 10 ns by 0.087 ns in resync.
     - medium
     - The four pins take the replica-to-replica budget (7 ns arrival) like the
       BIST data, so each replica builds its part of the path to 3 ns.
     - flat timing script (resync), replica sign-off slack
   * - 28
     - Synthesis built the test-mode reset bypass as a mux with a consensus
       term, through which the pad's ``rst_n`` reached every ``rst_n_core``
       register in func whatever ``test_mode`` was held at. The crossing check
       took each of those registers as a first synchronizer stage.
     - medium
     - The bypass is one kit mux cell behind a wrapper (``reset_mux``).
     - sign-off crossings (reset scheme in func)
   * - 29
     - The chip-select synchronizer's first stage had the chain mux of scan
       chain 5 ahead of it, so logic from another clock joined the
       asynchronous pin ahead of the first flop.
     - medium
     - The first stage of every signal synchronizer is the kit's scan flop, so
       the pin reaches its data pin directly. The reset synchronizer, whose
       data input is a constant and which heads chain 5, keeps written flops
       (``reset_sync_cell``), since a scan flop there would take the GPIO scan
       input on a data pin that func cannot switch off.
     - sign-off crossings, scan shift script
   * - 30
     - The 70 bond pads existed only in the layout, so the RTL and the final
       netlist held different instances and equivalence could not pair them.
     - low
     - Each pad wrapper instantiates its bond pad. The floorplan places them
       where the ring command puts its own, and gives the supply bond pads
       their nets.
     - sign-off equiv and rtl
   * - 31
     - With a 16 mA pad as the board's driver, the bidirectional pins see
       3.8 ns edges into 10 pF at the slow corner, beyond the 3.5 ns that the
       input pad is characterized for, so input timing there is extrapolated.
     - low
     - The constraints take the kit's 30 mA pad as the board's driver (2.4 ns),
       and the integration notes ask the board for that drive.
     - board transition script
   * - 32
     - A flop upset put in during a rotation can reach the voters at the
       release edge, inside the blank. The blank ended on a mid edge, so the
       first idle cycle ended on a bus edge: ``err`` rose one ``clk`` cycle
       before ``bus_clk_out`` stopped, and RESYNC_CYCLES read 1,327 for
       L = 290, one over 1,036 + L.
     - medium
     - The blank lasts five ``clk`` edges, so its first idle cycle ends on a
       mid edge as after a new flag.
     - ``corrupt_c``
   * - 33
     - The top is synthesized flat, so the sequencer's combinational outputs
       merge with gates of unchanged modules, and a field added low in a packed
       state vector renumbers every register above it. Swapping whole modules
       between two syntheses then cuts unchanged logic and places flops by
       the wrong names.
     - high
     - The scrub is a module of its own, existing registers keep their names
       and new fields go above the top bit. The ECO netlist replaces only the
       fan-in cones of pins whose function changed, matched by register name,
       and release 1.0's cells stay locked.
     - ECO sign-off equiv and rtl, frozen
   * - 34
     - Stitching the new flops in the layout gives another shift order than
       the chains written in the RTL, which the equivalence checks then fail.
     - medium
     - The patch puts the new flops on shared chain 4 in the RTL, and the ECO
       stage stitches nothing.
     - chains and scan shift scripts on the ECO netlist
   * - 35
     - With bit 5 of replica B's data SRAM output stuck at 0, two scrubs in
       three read B as source or compare replica, and each runs past 1,600
       cycles.
     - medium
     - A scrub repairs at most floor((1,600 - 1,036 - L) / 8) words, then
       stops its copy, rotates, releases and sets STATUS bit 13.
     - ``scrub_stuck_bit``
   * - 36
     - Restarting the timer on every write of SCRUB_PERIOD starves the scrub
       when software rewrites its configuration, and a scrub due during a
       recovery was both started after it and cancelled.
     - medium
     - Only a write that changes the value restarts the timer, and the
       release of every sequence that copies and rotates drops a due scrub.
     - ``scrub_conflicts``
   * - 37
     - The area budget was set against the south strip, while the
       utilisation band of 52% within half a point leaves release 1.0 only
       0.41 points.
     - medium
     - 8-bit count and counters, about 6,900 um2 with buffers, 52.38%.
     - utilisation script on the ECO layout
   * - 38
     - A scrub taken at a bus edge finds the flag registers still clear, so
       a disagreement that they load at that edge loses to the scrub, which
       then copies from the faulty replica, and a double disagreement that
       must halt is released instead.
     - high
     - A scrub starts only at a mid edge with the flag registers clear in the
       cycle before, and that edge is its stop edge. A disagreement that
       reaches the flags while a scrub holds the replicas stopped is neither
       counted nor shown, as in a RESYNC_CMD sequence.
     - ``scrub_conflicts``
   * - 39
     - RESYNC_CYCLES of a scrub was given as 1,036 + L, which a scrub counted
       from its start edge can never read, and the start edge rested on two
       readings of the blank time.
     - medium
     - The start edge is R + 6 + P x 2^20 after a release at R, and
       RESYNC_CYCLES counts from the stop edge, 1,033 + L.
     - ``scrub``
   * - 40
     - Writes of ``run`` or LOAD_DATA during a scrub matched no row of the
       conflicts table, since the refusal row named only a recovery.
     - medium
     - The refusal row names the RESYNC_CMD sequence and the scrub, up to the
       end of the blank time.
     - ``scrub_conflicts``
   * - 41
     - The words that a capped scrub leaves unrepaired, and whether
       REPAIR_COUNT reads 34 or 35, depended on a repair cost given only as
       at most 8 cycles, and the edges of the stop and of STATUS bit 13 were
       open.
     - medium
     - A repair pauses its own stream for 4 cycles. Every write of the cap
       cycle is made, the rotation starts at the next edge, and bit 13 is set
       at the edge that ends the cap cycle, winning over a SCRUB_COUNT write.
     - ``scrub_stuck_bit``
   * - 42
     - The plan's check table gave the utilisation as 52% or less, while its
       budget used 52% within half a point, and the timer held 62 flops, not
       about 50.
     - medium
     - The table gives the check's band, and the budget counts 62 flops,
       52.38%.
     - utilisation script on the ECO layout
   * - 43
     - Every CONFIG write also writes ``run``, so a write that changes only
       ``auto_resync`` at a scrub's start edge both blocked and allowed it.
     - low
     - A write of ``run`` is a CONFIG write that changes bit 0.
     - ``scrub_conflicts``
   * - 44
     - The stuck-bit example gave 2,350 cycles, leaving out the 512 edges by
       which the DSRAM stream ends first.
     - low
     - Corrected to 1,838 cycles, still past 1,600.
     - none needed
   * - 45
     - The interface note said that RESYNC_CYCLES of a RESYNC_CMD counts from
       the accepting edge, while the sequencer, unchanged since release 1.0,
       loads its count with 2 there: 1,325 with ``bus_clk_out`` low for
       1,323 cycles.
     - low
     - The note gives release 1.0's behaviour, which the ECO keeps.
     - ``scrub_conflicts``
   * - 46
     - REPAIR_COUNT was specified as words repaired by vote, but the word
       whose three copies all differ is written by the same step and counted.
     - low
     - The note says that this word is written and counted, and that it
       counts toward a scrub's cap, which it reaches only in a sequence that
       ends unrecoverable.
     - ``scrub_conflicts``
   * - 47
     - The note gave 4 cycles a repaired word. Two repaired instruction words
       lengthen the copy by 10 cycles and three by 14.
     - low
     - The note gives the measured lengths. The cap still counts 8 a word, so
       a capped scrub ends within 1,600 cycles.
     - ``scrub``, ``scrub_stuck_bit``
   * - 48
     - On the routed layout, the repair strobes of the BIST lanes arrive late
       in the cycle, and the paths from them through the scrub's counters and
       through the cap decision into the sequencer's next state missed setup
       by 0.58 ns after repair in the first ECO layout.
     - medium
     - The timer counts the strobes one cycle after the write, and the
       capped copy stops one cycle after the cap, so a scrub repairs at most
       C + 1 words.
     - sign-off slack on the ECO layout, ``scrub_stuck_bit``
   * - 49
     - A disagreement that reaches the flag registers one bus edge after a
       scrub's stop edge must be neither counted nor shown on ``err``, but a
       disagreement of the program cannot be timed to that edge from the
       pins.
     - low
     - Proved on the clock and reset unit, the mismatch monitor and the
       sequencer with the real gated bus clock: from a scrub's start edge to
       the first idle cycle after its blank time no MISMATCH counter moves and
       ``err`` stays low, unless the scrub ends unrecoverable.
     - ``scrub-proof-monitor``
   * - 50
     - A SCRUB_COUNT write at the edge that sets STATUS bit 13, and a write of
       either counter at the edge of an increment, cannot be placed from the
       pins, since the specification gives no edge at which the copy reaches
       a word.
     - low
     - Proved on every edge: a write clears the counter and the increment at
       that edge is lost, and a SCRUB_COUNT write clears bit 13 unless the cap
       sets it at the same edge. ``scrub_auto_resync`` and ``scrub_reset``
       make the SCRUB_COUNT write at the release edge and one edge before it.
     - ``scrub-proof-timer``, ``scrub-proof-sequencer``
   * - 51
     - SCRUB_COUNT reaches 255 only after 255 intervals of 2^20 cycles, far
       beyond a run, and REPAIR_COUNT after eight capped scrubs.
     - low
     - Proved: both hold at 255 and a write clears them.
     - ``scrub-proof-timer``
   * - 52
     - The source that the chip chooses for a scrub does not show at the
       pins, because the copy votes the three words alike in either order.
     - low
     - Proved: targets A, B, C in turn with sources B, C, A, in the timer and
       in the sequencer's source and target registers after each start edge.
     - ``scrub-proof-timer``, ``scrub-proof-sequencer``
   * - 53
     - Two replicas that start to disagree in the cycle before a start edge
       with ``auto_resync`` set cannot be made, since a disagreement of the
       program cannot be timed to an edge.
     - low
     - Proved: the disagreement wins with a halt, and one replica with a
       recovery. ``scrub_auto_resync`` makes the case with a scrub that
       waits while ``auto_resync`` is clear.
     - ``scrub-proof-sequencer``, ``scrub_auto_resync``
   * - 54
     - The specification did not give the start edge of a scrub that waited
       for ``run``, so the bench accepted any mid edge from R + 2 to R + 6.
     - low
     - The release that a ``run`` write causes has no blank time, and the
       specification now gives R + 2, which the bench holds exactly.
     - ``scrub``, ``scrub-proof-sequencer``
   * - 55
     - BIST_CTRL reads 2 after every reset once the zeroing ends, while the
       register table gave 0.
     - low
     - Release 1.0 behaviour. The table now says that the zeroing sets the
       done bit.
     - ``scrub_reset``
   * - 56
     - The power check read the whole ``workload`` run, about 80% of which is
       the program load over SPI with the replicas stopped, so its figures
       were not those of a running program.
     - medium
     - The run prints the times of its two marker writes, and every level's
       sign-off takes its power between them.
     - sign-off power at every level
   * - 57
     - A gate on the BIST controller opened only for a March test and an SPI
       access freezes the copy's address and data drivers in a recovery, so
       the target is not repaired and the replicas disagree again at release.
       RESYNC_CMD, scrub, program load and injection fail the same way.
     - high
     - A gate's enable is the OR of every condition in which any flop behind
       it loads. The BIST controller's gate opens whenever the sequencer is
       not idle, and a load word, an injection, a March test or a clear reach
       the lanes only through a request that takes the sequencer out of idle.
     - ``resync_a``, ``resync_b``, ``resync_c``, ``scrub``, ``march`` and the
       program load of every run, on the RTL and the netlists; equiv and rtl
   * - 58
     - SCRUB_PERIOD resets to 0, so a gate on the whole scrub timer closes
       before the first write, the write is lost and no scrub ever starts.
       Counter clears are lost too.
     - high
     - Only the prescaler and the step count sit behind gates.
       SCRUB_PERIOD, SCRUB_COUNT and REPAIR_COUNT keep their clock and write
       enables.
     - ``scrub``, ``scrub_conflicts``, ``scrub_reset``; ``scrub-proof-timer``
   * - 59
     - The functional ECO hangs a new flop on the nearest leaf, which may sit
       behind another group's gate, and misses a change that moves only a
       gate's enable, since no register's data cone changes.
     - medium
     - The ECO netlist traces each new clock pin to its gate and compares
       gate enables as endpoints, and the ECO stage hangs the pin below that
       gate only.
     - scratch cases of the ECO scripts; the next functional ECO's equiv and
       rtl
   * - 60
     - The power check read the whole ``workload`` run, about 80% of which is
       the program load over SPI, so gating would be judged on the load and
       not on the program.
     - medium
     - Power is judged between the run's marker writes at both levels, and
       release 1.1 was measured again in that window for the baseline.
     - sign-off power at both levels
   * - 61
     - The outline threshold of 51.5% was checked against the plan's
       estimate of 52.35% for release 1.1, not the measured 52.47%.
     - low, not a fault
     - The plan states the measured start and derives the height again if
       the cells fall below 51.5%.
     - the utilisation check on release 2.0's layout
   * - 62
     - One tie-low cell per spare group holds the inputs of two NAND2, two
       NOR2, two INV, a MUX2, an A21OI, an O21AI and an XOR2, 21 loads against
       the kit's fanout limit of 8, so every group fails the electrical check,
       and the fixed cells keep the flow from splitting the net.
     - high
     - Each group has as many tie cells as its inputs need at 8 loads each.
     - the floorplan check (loads of every spare tie net), sign-off electrical
       at both levels
   * - 63
     - The trial's metal revision change moves bit 8 of REVISION to the
       tie-high cell, so the netlist reads 0x0121 while the RTL gives 0x0021,
       and equiv, rtl and the bench's REVISION read fail.
     - medium
     - The metal revision is a parameter of ``metal_revision``, set from the
       revision header, which the ECO's patch changes and from which the bench
       takes the value it expects.
     - the metal-only trial's equiv and rtl, and its REVISION read on the
       trial netlist
   * - 64
     - The chip database holds the replica as its abstract, so the replica's
       spare inverters are not instances there, and wiring two inverters in
       front of a load moves a pin of an existing cell, which a stage limited
       to tie and spare pins refuses.
     - medium
     - The metal-only stage may reconnect any pin and adds, removes and moves
       no cell. A replica change runs on the replica's routed database with
       its own configuration, and the chip reads the new views.
     - the metal-only trial at both levels ([frozen] base_layers)
   * - 65
     - Sixteen top groups, split 11 and 5 between the strips, leave top cells
       126 um (south) and 224 um (north) from a group, since a group on a
       strip's centre line reaches about 68 um along the south strip and 99 um
       along the north.
     - medium
     - At least 17 groups in the south strip and 12 in the north, laid out
       strip by strip, and in the replica as many as its cell area needs.
     - the floorplan check (largest distance from a logic cell to a group at
       each level)
   * - 66
     - Both levels repair antennas with new diodes only, and a metal-only
       change can add none. A new net of about 900 um on Metal3 to a spare
       INV_1 input reaches a ratio of about 740.
     - medium
     - One antenna diode in each group on a tie net, moved onto a new net when
       layer changes alone do not repair it.
     - the trial's antenna check, and ``make check-antenna-strict`` on the
       trial
   * - 67
     - A host that takes ``err`` as an edge-triggered interrupt misses a
       recovery stop when a SCRUB_COUNT write clears STATUS bit 13 at the
       edge at which two replicas are outvoted: ``err`` stays high through
       both and gives no new edge.
     - high
     - The specification defines ``err`` as a level, and a host that takes it
       as an interrupt reads STATUS after each acknowledgement and repeats
       while ``err`` is high.
     - the patched bench's ``scrub_stuck_bit`` run (an exit criterion, on
       the RTL and the ECO's netlist): a SCRUB_COUNT clear on the edge at
       which a disagreement raises the sequencer's hold, with that host
       sequence
   * - 68
     - The [frozen] table compares the ECO with make's rebuild of release
       2.1, not with the base masks of its release run. A changed placer or
       router would pass frozen, equiv, DRC and LVS against a rebuild whose
       base layers differ from the masks already made.
     - high
     - A digest of each base layer of release 2.1's release GDS is committed
       with its generator, and the ECO stops before its edits when the
       rebuild differs.
     - ``make eco-base-layers`` before every ECO, and
       ``make eco-base-layers-fault``, in which the ECO's layout target stops
       on a damaged GatPoly shape and on a moved inverter
   * - 69
     - A scrub that caps at the edge at which a SCRUB_COUNT write's clear
       lands could lose bit 13 under clear-before-set coding, leaving neither
       bit 13 nor ``err`` set.
     - low
     - None needed: the specification of release 1.1 gives the set priority,
       so bit 13 and ``err`` rise.
     - the patched bench's ``scrub_stuck_bit`` run: a SCRUB_COUNT clear on
       the edge at which the scrub of C caps
   * - 70
     - With ``test_mode`` high a flag can load through its test path while the
       spare flop's next value follows the functional one, so the pin can
       differ from the OR of the flags in a capture cycle.
     - low
     - The specification gives the equality in functional mode only, and
       ``err`` is not specified in test mode. Both flags' clocks happen to be
       ungated, and the spare flop takes what both flops load, so in this
       netlist the pin follows the OR in capture as well.
     - sign-off's equiv and rtl and the project's equivalence target on the
       ECO netlist against the patched RTL
   * - 71
     - A flagged recovery, or a RESYNC_CMD sequence, repairs every word in
       which the source and the other healthy replica differ, and only a
       scrub counted repairs toward the cap. With 100 latent upsets in the
       compare replica's instruction SRAM, a recovery of A releases 1,825
       cycles after the flag against the limit of 1,600.
     - high
     - Every copy counts its repairs toward the cap C. Past it a recovery and
       a RESYNC_CMD sequence copy on without repairs, writing only the words
       in which source and compare agree, so they end within
       1,036 + L + 8 x C cycles however many words differ.
     - the bench's runs of a recovery and a RESYNC_CMD sequence with 100
       latent upsets, and the scrub timer's proof of the cap in every copy
   * - 72
     - The pending rows for the chip's capacitance items match every pin of
       the chip in each mode and corner, while their reason and the stand-in
       check cover only the board's driver at the 32 bidirectional ports. Any
       other net over its limit would pass as the same open item.
     - medium
     - The stand-in check lists every pin over its limit in every mode and
       corner and fails on any pin but the board driver's.
     - the project's capacitance check on the final layout and its fault
       target
   * - 73
     - The replica's budget for ``gpio_out`` and ``gpio_oe`` counts from the
       forwarded clock at the pad, 5.7 ns later than the internal bus clock
       that the chip's constraints use, so a replica change could pass its
       own sign-off with a GPIO output 5.7 ns too slow.
     - medium
     - The replica's GPIO output budget counts from the internal bus clock
       edge in its constraints and its sign-off configuration.
     - the replica's sign-off (port budgets) and the chip's sign-off
