Output pads for release 2.0: the 4 mA cells timed in place
=========================================================

The study ran on the routed chip of release 1.1's release run (the build of
5fec29d, release 1.0's chip layout with release 1.1's pad cells and names), in
timing sessions outside the flow. Its scripts are not part of the project.

Rosefinch-TMR drives the board through 40 output and bidirectional pad cells,
each into the 10 pF board load. All of them are 16 mA cells today. ``bus_ad``
and ``gpio`` use sg13g2_IOPadInOut16mA, and ``bus_ale``, ``bus_oe_n``,
``bus_we_n``, ``bus_cs_n[1:0]``, ``bus_clk_out``, ``spi_miso`` and ``err`` use
sg13g2_IOPadOut16mA. We checked whether the kit's 4 mA cells, which share the
16 mA cells' footprint, meet each port's budget and save power in the workload
window. None of them is worth taking, so every pad stays on its 16 mA cell.

How the pads were timed
-----------------------

- The routed chip of the last release (final DEF and netlist) with the flow
  platform's cell Liberty, the kit's pad Liberty, the replica's timing views and
  the chip constraints in func, resync and shift.
- Sign-off's typical extraction, read at the flow's capacitance scale of 1.12 at
  the slow corner and 0.88 at the fast one.
- Setup at slow_1p08V_125C, hold at fast_1p32V_m40C and at slow_1p08V_125C, all
  with the 5% early and late derates of the constraints.
- One mode at one corner in each openroad session. The pads of one class are
  swapped with ``replace_cell`` right after the libraries are read.

With the present cells, our port slacks agree with sign-off's own timing tables
for this chip within 1 ps at 309 of 310 port ends and within 4 ps at the last
one (``spi_mosi`` hold at the slow corner). Renaming the cells in a copy of the
DEF instead of using ``replace_cell`` gave the same slack at every port, for
``bus_clk_out`` and for ``bus_ad``, in func at both corners.

The 4 mA and 16 mA cells have one footprint. Their LEF abstracts have the same
80 x 180 um outline and site, the same pins with the same shapes and the same
obstructions, and the Liberty gives every one of them the footprint ``inout``.
The same holds for the 30 mA cells.

Three points about the timer need care:

- A ``replace_cell`` after the constraints and the extraction are read leaves
  the forwarded clock's latency as it was (5.451 ns at the slow corner with
  either cell). It also drops the extracted wires of the swapped pad's nets, so
  the ``bus_ad[4]`` input setup slack went from 1.139 ns to 2.444 ns after a swap
  and a swap back. We therefore swap before both are read.
- Run with every mode and corner in one openroad session, the flow's scene
  script puts the func constraints into a mode without scenes unless that mode
  is named first. Even then the slow scenes take the forwarded clock's latency
  from the fast corner (2.337 ns against 5.451 ns). The flow's own final reports
  give 5.439 ns and are not affected.
- The constraint on ``bus_clk_out`` itself (2 ns output delay against ``clk``)
  times nothing, because the port is the source of the ``bus_clk_out`` clock.
  Neither this timer nor sign-off's tables have an end there. We take its margin
  by hand from the latest forwarded edge, which must reach the pin
  10 - 2 - 0.3 = 7.7 ns after the ``clk`` edge.

Pad delays
----------

A 4 mA cell doubles the pad delay into 10 pF and gives edges of about 14 ns at
the slow corner. The figures below come from the kit's Liberty at a 0.17 ns edge
on the core pin. In the timer the bidirectional pads also carry their own pad
pin (10.29 pF in all on the 16 mA cell at the slow corner), so their path
delays run slightly higher (4.72 ns at ``bus_ad[4]``, slow). The delay tables
of the bidirectional cells end at 10 pF for every drive, and so do those of the
4 mA output cell. The 16 mA output cell's reach 15 pF.

.. list-table:: Pad delay into 10 pF (ns), rise / fall
   :header-rows: 1

   * - Cell
     - slow
     - typ
     - fast
     - Rise edge, slow
     - Output disable, slow / fast
   * - sg13g2_IOPadOut4mA
     - 8.660 / 8.596
     - 5.439 / 5.201
     - 3.784 / 3.602
     - 14.17
     - no enable pin
   * - sg13g2_IOPadOut16mA
     - 4.294 / 4.048
     - 2.634 / 2.270
     - 1.869 / 1.506
     - 3.75
     - no enable pin
   * - sg13g2_IOPadOut30mA
     - 4.134 / 3.907
     - 2.570 / 2.197
     - 1.858 / 1.464
     - 2.44
     - no enable pin
   * - sg13g2_IOPadInOut4mA
     - 8.736 / 8.785
     - 5.478 / 5.328
     - 3.797 / 3.688
     - 14.25
     - 1.933 / 0.663
   * - sg13g2_IOPadInOut16mA
     - 4.353 / 4.194
     - 2.658 / 2.368
     - 1.873 / 1.571
     - 3.76
     - 2.620 / 0.891
   * - sg13g2_IOPadInOut30mA
     - 4.208 / 4.051
     - 2.601 / 2.294
     - 1.871 / 1.530
     - 2.44
     - 3.473 / 1.321

Note that the 4 mA bidirectional cell turns its driver off faster than the
16 mA cell. The ``bus_ad`` hold paths run through that arc, so a 4 mA ``bus_ad``
pad loses hold margin even though its driven edges are slower.

Results
-------

Slacks are in ns, the worst of func and resync, which agree at every port.
Setup is at the slow corner and hold at the fast one, with the slow corner's
hold added where it is the worse. Window power is the pad's total in mW. Each
row swaps one class and leaves the other pads on 16 mA, apart from the whole
bus, which swaps ``bus_ad``, the bus strobes and ``bus_clk_out`` together.

.. list-table:: Output pads with their present cell and the 4 mA cell
   :header-rows: 1

   * - Pad
     - Present cell
     - Candidate
     - Slack, present
     - Slack, 4 mA
     - Budget
     - Window power, before / after
     - Decision
   * - ``bus_ad[15:0]``
     - sg13g2_IOPadInOut16mA
     - sg13g2_IOPadInOut4mA
     - setup 4.272 (``bus_ad[5]``), hold 0.139 (``bus_ad[4]``)
     - setup -0.629 (``bus_ad[5]``, 5 ports miss), hold -0.129 (``bus_ad[4]``,
       4 ports miss)
     - 8 ns setup and 0 ns hold at the pin against ``bus_clk_out``
     - 0.00113 / 0.00105 each, ``bus_ad[0]`` 0.00226 / 0.00209
     - Stays. Misses setup and hold.
   * - ``bus_ale``, ``bus_oe_n``, ``bus_we_n``, ``bus_cs_n[1:0]``
     - sg13g2_IOPadOut16mA
     - sg13g2_IOPadOut4mA
     - setup 6.675, hold 0.494 (``bus_ale``)
     - setup 2.091, hold 2.486 (``bus_ale``)
     - 8 ns setup and 0 ns hold at the pin against ``bus_clk_out``
     - 0.00074 / 0.00068 for ``bus_ale``, ``bus_we_n`` and ``bus_cs_n[1]``,
       leakage alone on the other two (0.85 / 0.67 nW)
     - Stays. Meets every budget but saves 0.00006 mW a pad, far below the
       0.01 mW to which the window's power is given.
   * - ``bus_clk_out``
     - sg13g2_IOPadOut16mA
     - sg13g2_IOPadOut4mA
     - bus input setup 0.992 (``bus_ad[11]``), bus output hold 0.139 (0.746 at
       the slow corner), forwarded edge 1.59 inside its bound
     - bus input setup -3.592 (all 17 inputs miss), bus output hold -1.871
       (-3.838 at the slow corner, all 21 outputs miss), forwarded edge 2.99
       past its bound
     - Reference of every bus budget (inputs 9 ns, outputs 8 ns and 0 ns at
       the pin). Its own edge within 7.7 ns of ``clk``
     - 6.184 / 5.691 (internal 0.739 / 0.246)
     - Stays. The edge arrives 4.1 to 4.6 ns later at the slow corner and
       1.8 to 2.0 ns later at the fast one, which every bus input setup and
       bus output hold check loses.
   * - Whole bus
     - both 16 mA cells
     - both 4 mA cells
     - as above
     - bus input setup -3.578, ``bus_ad`` hold -2.139 (-4.094 at the slow
       corner, all 16 ``bus_ad`` ports miss), strobe hold 0.476
     - as above
     - 6.205 / 5.711 for the 22 pads
     - Stays. The slower data pads do not make up for the later edge.
   * - ``gpio[15:0]``
     - sg13g2_IOPadInOut16mA
     - sg13g2_IOPadInOut4mA
     - setup 0.598 (``gpio[1]``), hold 1.807
     - setup -4.318 (``gpio[1]``, all 16 miss), hold 1.524
     - 9 ns setup and 0 ns hold at the pin against ``bus_clk``
     - leakage alone, 2.26 / 2.08 nW each
     - Stays. Misses setup.
   * - ``spi_miso``
     - sg13g2_IOPadOut16mA
     - sg13g2_IOPadOut4mA
     - setup 47.129, hold 2.303
     - setup 42.546, hold 4.295
     - 45 ns setup and 0 ns hold at the pin against ``spi_sck``
     - leakage alone, 0.85 / 0.67 nW
     - Stays. Meets every budget but gains nothing, since it does not toggle
       in the window.
   * - ``err``
     - sg13g2_IOPadOut16mA
     - sg13g2_IOPadOut4mA
     - 4.187
     - -0.398
     - Within one ``clk`` period (10 ns) of its register, no hold check
     - leakage alone, 0.85 / 0.67 nW
     - Stays. Misses its bound.

In shift every class meets the tester's budget on the 4 mA cell. The worst
4 mA figures there are 11.820 ns of setup (``bus_ad[5]``) and 1.943 ns of hold
at the fast corner (``gpio[12]``). The 30 mA cells were not timed, since every
port meets its budget on the 16 mA cell.

The table below gives each port's output slack with the 4 mA cell on its own
class. It was generated by the study's summary script from the session tables.
``bus_clk_out`` has no row because it has no timed end.

.. list-table:: Output slack (ns) of each port, worst of func and resync, present cell / 4 mA cell
   :header-rows: 1

   * - Port
     - Setup, slow
     - Hold, fast
     - Hold, slow
   * - ``bus_ad[0]``
     - 6.109 / 1.206
     - 0.205 / -0.065
     - 0.912 / 0.655
   * - ``bus_ad[1]``
     - 6.194 / 1.290
     - 0.174 / -0.093
     - 0.787 / 0.532
   * - ``bus_ad[2]``
     - 5.563 / 0.659
     - 0.389 / 0.122
     - 1.291 / 1.035
   * - ``bus_ad[3]``
     - 4.430 / -0.471
     - 0.383 / 0.117
     - 1.253 / 0.997
   * - ``bus_ad[4]``
     - 4.858 / -0.044
     - 0.139 / -0.129
     - 0.746 / 0.490
   * - ``bus_ad[5]``
     - 4.272 / -0.629
     - 0.434 / 0.166
     - 1.492 / 1.236
   * - ``bus_ad[6]``
     - 4.729 / -0.171
     - 0.201 / -0.066
     - 0.941 / 0.685
   * - ``bus_ad[7]``
     - 4.884 / -0.018
     - 0.283 / 0.015
     - 1.170 / 0.914
   * - ``bus_ad[8]``
     - 5.601 / 0.699
     - 0.304 / 0.037
     - 1.228 / 0.972
   * - ``bus_ad[9]``
     - 6.009 / 1.106
     - 0.337 / 0.069
     - 1.339 / 1.083
   * - ``bus_ad[10]``
     - 5.244 / 0.342
     - 0.440 / 0.173
     - 1.479 / 1.224
   * - ``bus_ad[11]``
     - 6.526 / 1.623
     - 0.377 / 0.111
     - 1.249 / 0.994
   * - ``bus_ad[12]``
     - 5.896 / 0.992
     - 0.409 / 0.140
     - 1.391 / 1.135
   * - ``bus_ad[13]``
     - 5.975 / 1.071
     - 0.443 / 0.177
     - 1.473 / 1.218
   * - ``bus_ad[14]``
     - 5.912 / 1.008
     - 0.451 / 0.183
     - 1.503 / 1.247
   * - ``bus_ad[15]``
     - 6.009 / 1.105
     - 0.304 / 0.037
     - 1.127 / 0.871
   * - ``bus_ale``
     - 6.675 / 2.091
     - 0.494 / 2.486
     - 1.823 / 6.144
   * - ``bus_cs_n[0]``
     - 7.679 / 3.084
     - 0.518 / 2.510
     - 1.781 / 6.007
   * - ``bus_oe_n``
     - 6.750 / 2.166
     - 0.506 / 2.498
     - 1.908 / 6.177
   * - ``bus_we_n``
     - 7.736 / 3.152
     - 0.500 / 2.492
     - 1.894 / 6.153
   * - ``bus_cs_n[1]``
     - 7.559 / 2.975
     - 0.516 / 2.508
     - 1.909 / 6.167
   * - ``gpio[0]``
     - 1.639 / -3.257
     - 2.014 / 1.740
     - 5.054 / 4.795
   * - ``gpio[1]``
     - 0.598 / -4.318
     - 1.891 / 1.607
     - 4.724 / 4.473
   * - ``gpio[2]``
     - 1.465 / -3.450
     - 1.830 / 1.546
     - 4.556 / 4.305
   * - ``gpio[3]``
     - 1.162 / -3.537
     - 1.994 / 1.718
     - 5.010 / 4.751
   * - ``gpio[4]``
     - 1.760 / -3.152
     - 1.912 / 1.629
     - 4.702 / 4.450
   * - ``gpio[5]``
     - 0.893 / -4.003
     - 1.997 / 1.722
     - 5.030 / 4.771
   * - ``gpio[6]``
     - 1.979 / -2.931
     - 1.862 / 1.579
     - 4.602 / 4.349
   * - ``gpio[7]``
     - 1.935 / -2.975
     - 1.924 / 1.641
     - 4.797 / 4.543
   * - ``gpio[8]``
     - 2.052 / -2.861
     - 1.885 / 1.602
     - 4.707 / 4.453
   * - ``gpio[9]``
     - 2.035 / -2.874
     - 1.900 / 1.617
     - 4.782 / 4.530
   * - ``gpio[10]``
     - 2.052 / -2.818
     - 1.812 / 1.529
     - 4.489 / 4.237
   * - ``gpio[11]``
     - 1.873 / -2.926
     - 1.807 / 1.524
     - 4.450 / 4.196
   * - ``gpio[12]``
     - 2.162 / -2.715
     - 1.935 / 1.668
     - 4.783 / 4.527
   * - ``gpio[13]``
     - 2.017 / -2.834
     - 1.986 / 1.720
     - 4.945 / 4.690
   * - ``gpio[14]``
     - 2.241 / -2.579
     - 1.987 / 1.720
     - 4.927 / 4.671
   * - ``gpio[15]``
     - 1.819 / -2.931
     - 1.993 / 1.726
     - 4.922 / 4.666
   * - ``spi_miso``
     - 47.129 / 42.546
     - 2.303 / 4.295
     - 6.184 / 10.505
   * - ``err``
     - 4.187 / -0.398
     - no check
     - no check

Window power
------------

The figures before the change are those of the last sign-off power run on
release 1.1's chip, at the typical corner in func between the workload run's
marker writes. Only a pad's internal power and leakage depend on its cell. The
switching power is the board load's and stays as it is.

For an output pad we multiply the toggle rate of its pad pin in that run's
activity by the mean internal energy of one transition from the typical Liberty
at 10 pF, both supplies summed. That is 7.388 pJ for the 16 mA cell and
2.462 pJ for the 4 mA cell. With the 16 mA cell this reproduces the measured
internal power of ``bus_clk_out`` (0.7388 mW against 0.7390 mW) and of
``bus_ale`` (0.0887 uW against 0.0888 uW). A bidirectional pad's measured
internal power also holds its core pins and its input side, so we scale it by
the ratio of the two cells' pad-pin energies (20.01 pJ against 24.40 pJ).
Leakage is scaled by the ratio of the cells' leakage without a state condition.
An openroad power session on the same chip, with that run's activity, gives
0.2464 mW for a 4 mA ``bus_clk_out`` against 0.2462 mW from the tables. We use
none of its other pad figures, because there the pins behind the voters kept
no activity although they were annotated.

Only ``bus_clk_out`` would gain anything (0.493 mW, 0.8% of release 1.1's
61.93 mW), and it misses every bus input setup and bus output hold check. With
every output pad on the 4 mA cell the 40 pads would fall from 6.21 mW to
5.71 mW, almost all of it from ``bus_clk_out``.

Board transition check
----------------------

The check judges the board driver's edge at each bidirectional pin against the
input tables of the pad cell on that pin, so it depends on the cell. We ran it
on the present netlist and on a copy with all 32 bidirectional pads on the 4 mA
cell. Both pass at every corner. The 4 mA cell's input tables cover the same
0.12 ns to 3.5 ns, and its smaller pin capacitance (0.19 pF against 0.27 pF)
makes the board's edge a little faster.

.. list-table:: Board transition check, largest and smallest edge (ns) against 3.5 ns and 0.12 ns
   :header-rows: 1

   * - Corner
     - 16 mA, largest / smallest
     - 4 mA, largest / smallest
   * - slow_1p08V_125C
     - 2.538 / 2.484
     - 2.527 / 2.471
   * - typ_1p20V_25C
     - 1.658 / 1.650
     - 1.651 / 1.641
   * - fast_1p32V_m40C
     - 1.210 / 1.202
     - 1.205 / 1.196

The present netlist gives the same figures as the project's last run of the
check. Our two runs read sign-off's typical extraction at every corner, since
the baseline keeps no other, and were given no layout, so the check's test that
the extraction belongs to the layout was skipped.

Not checked
-----------

- Sign-off's electrical stage was not run with the 4 mA cells. It holds each
  pad pin's load to its delay tables, which end at 10 pF for the 4 mA output
  cell and, for every drive, for the bidirectional cells.
- No check judges a pad's own edge into the board or into its own input
  buffer, whose tables end at 3.5 ns. The 4 mA cells give 14 ns at the slow
  corner, longer than the 10 ns high phase of ``bus_clk_out``, and this alone
  would rule them out for the forwarded clock and the bus strobes.
- The typical corner was not timed, and the forwarded clock's own bound was
  worked out by hand, since the timer has no end there.
- The slow and fast extractions are the scaled typical one. Their agreement
  with sign-off's tables was seen with the present cells only.
- Timing used the last release's routed chip and the power figures release
  1.1's chip, which has the same pad cells and pad names. The 4 mA power of the
  bidirectional pads is scaled from the measured figure, not computed.
