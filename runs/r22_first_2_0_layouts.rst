Run 22: first layouts of release 2.0
====================================

Run 22 built the first layouts of release 2.0 in the working checkout on
2026-12-25: the 1.1 RTL (``CTRL.NO_FORWARD`` in the RTL), then the start
layout for the drop-in, then the spare cells and the clock transition limit.
Each build ran from synthesis to the final layout (about eight minutes on
eight threads).

Pins moved by the stock pin placement
-------------------------------------

The first build (commit 599842e) placed the pins from the start layout in
the floorplan, as release 1.1 has them, and a whole sign-off run
(``build/signoff/base20``, 45 minutes on six cores) failed ``frozen``:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed, 240 s
           fail pins: 1456 changes: axi_araddr[2] (was M5 70.464 0.0 70.488 0.084, is M5 101.568 172.446 101.592 172.53), ...
           fail pin_order: 1432 changes: axi_araddr[2] (was bottom edge after axi_araddr[3], is top edge after axi_rdata[14]), ...

The log of the pin placement stage after global placement showed that the
stock flow ran ``place_pins`` again on 1,490 pins. The stage drops the
floorplan's settings before it decides whether to place pins, so a
footprint script does not stop it. The pins are now created with fixed
status (commit fa0ba3a), which pin placement leaves alone ("Number of I/O 0"),
and the placed DEF then held all 1,490 signal pins exactly where the start
layout has them. The same run gave setup +62.7 ps at SS and hold +11.6 ps on
that first layout, and its bench, coverage and mutation checks failed
because the bench of release 1.0 was still in place.

Spare cells and the clock transition limit
------------------------------------------

The next build (commit 35284ba) added 80 spare clusters of 11 cells and the
60 ps clock transition limit. On its final layout ``frozen`` passed
(3 of 3, ``build/signoff/r22_frozen``), the rules report was clean, the
design figures passed, and the clock report found the largest clock slew at
52.0 ps at SS against the limit:

.. code-block:: text

   clock report: func at SS: 13154 clock pins against 60.0 ps, largest 52.0 ps at clkbuf_leaf_0__011476_/A, 0 over
   clock report: func at TT: 13154 clock pins against 60.0 ps, largest 41.8 ps at clkbuf_leaf_4__011425_/A, 0 over
   clock report: func at FF: 13154 clock pins against 60.0 ps, largest 39.3 ps at clkbuf_leaf_4__011425_/A, 0 over

A review of the changed plan then asked for a clock gate in each cluster
(SP-2) and for the flow to stop on a dropped grid point (SP-5). Both went
into run 23. No whole sign-off was run on this layout.
