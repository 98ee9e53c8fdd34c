SRAM accesses during scan shift
===============================

The first run of the scan-shift check through the GPIO pads passed its chain
lengths and bit order, but the SRAM wrappers' assertion reported 11,550
accesses next to an A_BIST_EN change while shifting, and none before. Every
SRAM control input comes from a flop, and every flop shifts in test mode, so
the macros took random reads and writes during shift.

The memory enables of both ports (``A_MEN``, ``A_BIST_MEN``) are now gated
with ``scan_en`` in the replica. Address, data and read-data paths are
unchanged. The rerun reported::

    SCAN SHIFT PASS
    SRAM A_BIST_EN reports: 0 before the shift, 0 while shifting

Not covered: the capture cycle of a manufacturing pattern (``scan_en`` low in
test mode) still lets the SRAMs see whatever the flops hold.
