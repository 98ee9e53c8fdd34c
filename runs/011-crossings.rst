Crossings: the chip-select synchronizer and the reset bypass
============================================================

Two crossing items were open after the chip's first whole sign-off::

    synchroniser/spi_cs_n  logic ahead of u_spi_registers.u_cs_sync.stage1_q
                           joins spi_cs_n, u_spi_port.u_ack_sync.stage2_q and
                           can glitch
    reset/rst_n            rst_n to u_bist_controller.state_q[0]: stage 1 of 2
                           must feed one flip-flop of its own clock and nothing
                           else

Diagnosis:

- The chip-select synchronizer's first stage was a written flop with chain
  5's mux ahead of it, so a flop of the SPI domain joined the asynchronous pin
  in front of the first stage.
- The reset item was not about the BIST controller. Synthesis built the
  test-mode reset bypass (``test_mode ? rst_n_pad : synchronized``) with a
  consensus term, ``nand(rst_n_pad, synchronized)``, which no value of
  ``test_mode`` blocks. Through it the pad's reset reached every register on
  ``rst_n_core`` in func, and the check took each of them as a first stage.
  The BIST controller's registers only came first in the list.

Fix (commit 49bdf47):

- Every signal synchronizer's first stage is the kit's scan flop
  (``sg13g2_sdfrbpq_1``) behind the ``sync_cell`` wrapper, so the pin reaches
  its data pin and the chain its scan pin.
- The reset synchronizer keeps written flops in a wrapper of its own
  (``reset_sync_cell``). It heads chain 5, and a scan flop there put the gpio
  scan input on a data pin that func cannot switch off: placement then missed
  setup by 4.88 ns from ``gpio[5]``. A first try that moved it to the end of
  the unit's segment put ``bus_tick_q`` at the head, whose mux synthesis
  merged into the toggle so that case analysis could not block it (-5.02 ns).
- The bypass is one kit mux (``sg13g2_mux2_2``) behind ``reset_mux``.
- The crossing entries name the new first stages, and the entry for the pad
  reset reaching the replicas through the bypass was removed, since nothing
  matches it any more.
