First chip placement and the flag registers
===========================================

The first chip placement used replica views from the replica's placed
database, so its figures are estimates.

Setup missed 10 ns in func and resync (WNS -1.602 ns, TNS -2.787 ns) on three
endpoints, all of one kind: from ``u_replica_c/bus_ad_out[5]`` (port stage, on
``bus_clk``) through the ``bus_ad[5]`` voter, an XNOR and the OR tree into the
flag register in ``u_mismatch_monitor``, on ``clk``. Eleven logic cells and
eleven buffers gave an arrival of 11.10 ns against 9.50 ns required.

The voted outputs change only at bus edges, so the flag registers were moved
to ``bus_clk``, where the path has a whole bus cycle. The stop still falls
three cycles after the pads disagree: the flag now loads at a bus edge, and
the next mid edge, where the replicas stop, follows at once.

The south strip was widened from 24 to 32 rows, because global routing of the
90 um strip reported::

    GRT-9012 2% of the die asks for more than detailed routing can fill, up to 172% near (1267.2, 446.4) um

Utilisation then came to 50.4% of the chip core. The after figures follow in
the record of the chip's back end.
