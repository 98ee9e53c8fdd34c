Bond pads in the RTL
====================

The chip's whole sign-off left equivalence and the rtl check open::

    equiv   macros: bondpad_70x70 in the final netlist has no RTL instance
    rtl     macros: 70 instances of bondpad_70x70 only in the final netlist

The floorplan drew the 70 bond pads with the ring command, so they existed in
the layout and the final netlist but not in the RTL.

Fix (commits 49bdf47, 50a3148, 6ca7bfe and the chip configuration after them):

- Each pad wrapper instantiates its bond pad (``u_bond``) beside its pad cell.
  The supply wrappers leave its pin open, since the RTL carries no supplies.
- Synthesis reads the bond pad's empty model as a black box, and every
  simulation takes the model, which declares its pin an input because a bond
  pad never drives its net.
- The floorplan still runs the ring command, which draws a twin for every
  pad. The netlist's bond pad takes the twin's place, orientation and net
  (the supply bond pads get their supply this way), and the twin is removed.
  The script fails unless exactly 70 bond pads remain.

In the chip's first whole run after the change both pending rows were reported
as no longer failing ("nothing fails under the pending row ... remove the
row"), and the rows were removed. The mutated bench did not build at first,
because the model's inout pin sat on a chip input; the input declaration
mended it.
