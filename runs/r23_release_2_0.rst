Run 23: sign-off of release 2.0
===============================

Run 23 built the release 2.0 layout in the working checkout on commit
9dfa3a4 (``make synth THREADS=4``, ``make final``), signed it off with
``signoff run signoff/vanth_stb.toml -j 10 --record``, then wrote the
hand-off views (``make handoff THREADS=2``) and ran every project check
(``make checks-all THREADS=2``). The layout holds the 1.1 RTL, 1.1's
floorplan from the start layout, 80 spare clusters of 12 cells and the 60 ps
clock transition limit. Its final DEF has SHA-256 ``181b71df68268b8e...``;
run 24 rebuilt it byte for byte from a clean clone.

The sign-off passed every check but ``faults``. Its two hand-off faults found
their command failing without the fault, because this run was made before
``make handoff`` had written the views that ``make check-views`` reads
(``make signoff`` writes them first). The other 13 faults passed, the spare
faults and the clock slew fault among them. ``record`` wrote the figures to
runs/signoff.csv, which is committed.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  slack        42 of 42 items passed, 481 s
   PASS  rtl          6 of 6 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  clocks       16 of 16 items passed, 2751 s
   ERROR faults       13 of 15 items passed, 412 s
           error lef_pin_dropped: the command fails without the fault: make: *** [mk/handoff.mk:68: check-views] Error 1
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vanth_stb (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Worst paths
-----------

The worst setup path at SS is +94.1 ps, from a byte-mask flop of line entry 9
(``u_lines.g_entry[9].byte_mask[20]``) to the read address of bank 1's low
macro (``raddr_in[4]``). It is above release 1.0's +81.0 ps, so the
synthesized change took no margin. Release 1.1's worst path, from the load
address through the new OR tree to ``u_load0.match_retry`` at +26.9 ps, was
the ECO's: its gates sat in whatever fill was free near the loads. Placed
and sized with the rest of the design, that path is no longer the worst.

The worst hold path is +6.7 ps at TT (+7.5 ps at FF, +11.1 ps at SS), from
the input ``scan_in[4]`` to the scan input of ``u_cfg.bresp_error``, a port
path. The flow's hold repair ended at +12.0 ps on its own estimate, so
sign-off reads about 5 ps less on this path than the flow, against 9.1 ps
measured for release 1.0. The margin is smaller than 1.1's +11.6 ps and
passes.

Release 1.1 against 2.0
-----------------------

Cell counts are by instance name in the final DEF (``clkbuf``, ``clkinv`` and
``macro_`` for the clock tree, ``hold`` for hold buffers, ``spare_`` for the
spares, taps, fill and decap by master). 1.1's figures are run 21's, the
layout of runs 16 to 18 and 21.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 21)
     - release 2.0 (run 23)
   * - logic cells, hold buffers, clock tree cells
     - 56,019, 1,321, 1,037
     - 56,127, 2,277, 998
   * - spare cells by kind
     - none
     - 80 each of flop, icg, inv0, inv1, buf, nand2, nor2, or2, ao21,
       ao22, oa21 and tie (960)
   * - fill and decap, taps
     - 90,088, 3,925
     - 90,024, 3,925
   * - cell area (sign-off)
     - 8,697 um2
     - 8,865 um2, of which the spares are 115.5 um2
   * - final utilization (design figures)
     - 49.5%
     - 49.7% without the spares, 50.2% with
   * - worst setup, SS, func and shift
     - +26.9 ps, +4.71 ns
     - +94.1 ps, +4.69 ns
   * - worst hold, FF, func and shift
     - +11.6 ps, +11.6 ps
     - +7.5 ps, +7.5 ps (+6.7 ps at TT)
   * - largest clock slew, SS, TT, FF
     - 90.2, 85.0, 83.6 ps (no limit)
     - 54.4, 47.3, 46.2 ps against 60 ps
   * - clk_core register insertion delay, mean, SS, TT, FF
     - 266.8, 202.6, 167.0 ps
     - 262.2, 197.0, 160.5 ps
   * - clk_core register skew, SS, TT, FF
     - 30.2, 19.3, 15.1 ps
     - 33.3, 26.7, 26.0 ps
   * - clk_core macro clock pins, skew at SS
     - 117.8 ps
     - 86.3 ps
   * - workload power, TT (sign-off)
     - 71.46 mW
     - 71.40 mW
   * - leakage, TT (power report)
     - 1.126 mW, 0.094 mW in the cells
     - 1.130 mW, 0.099 mW in the cells
   * - static drop, VDD and VSS
     - 0.63%, 0.60%
     - 0.63%, 0.60%
   * - scan chains
     - 8 of 1,362 to 1,364 flops
     - 8 of 1,362 or 1,363 flops, no spare flop on a chain
   * - global route overflow, detailed route violations
     - 2 gcell edges, 0
     - 16 gcell edges, 0

The registers' clock skew rose from 30.2 to 33.3 ps at SS, within the slack
that setup and hold leave, and the macros' clock pins came closer together
because each macro root now drives a buffer at the middle of its column.
The hold buffers rose from 1,321 to 2,277, while the registers' skew at TT
and FF is 7 and 11 ps wider than 1.1's. The cause of the rise was not
traced. Their area is inside the 8,865 um2.

Spare cells and the clock limit
-------------------------------

All 80 grid points took a cluster and none was dropped. The 16 points of
columns 4 and 6 in rows 1 to 8, which fall on the macro columns, moved
4.03 um west and 3.06 um east, and the largest shift off a point was
0.27 um. The design figures found the largest Manhattan distance from a
logic cell to the nearest spare of each kind between 16.4 um (inverter,
buffer) and 18.6 um (OA21), against the specification's 20.0 um. Every
spare input sat on its cluster's tie and every output was open. The clock
report judged 13,212 clock pins in each mode and corner and found none over
60 ps.

.. code-block:: text

   PASS  spare distance oa21: 18.6 um Manhattan, from input185 at (2.5, 120.0) (target at most 20.0 um)
   PASS  spare flops off the chains: 80 of 80 (target all)
   PASS  supply pins VDD: 13 shapes on M9, as in the start layout
   func   SS      13212  54.4     clkbuf_leaf_0__011441_/A                    90.2         60.0   SDC         0     PASS

.. image:: vanth_stb_route.png
   :alt: Routed layout of release 2.0 with the 80 spare clusters boxed

The picture is ``build/final/vanth_stb_spares.png`` from ``make final``,
reduced to 560 pixels with ImageMagick
(``convert -resize 560x -colors 48``); the boxes are the spare clusters.

Not run in this record: a metal-only change routed on the spares, a
full-die DRC run, and a timing run of the core with the 2.0 models.
