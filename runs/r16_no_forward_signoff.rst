Run 16: sign-off of the NO_FORWARD ECO
======================================

Run 16 built the release 1.1 layout in the working tree on commit 37435e9
(the ECO's code is that of ff6ccf0, the later commits add records only) and
signed it off: ``make eco-layout THREADS=8``, ``make eco-handoff``,
``signoff run signoff/vanth_stb_no_forward.toml -j 8``, ``make eco-checks``
and ``make eco-compare-models``. The start was the release 1.0 layout as
make rebuilt it from the released RTL and scripts. Its final DEF has SHA-256
``bc58bf6e95cd0d5bbbc8d387855fb455d9ca8e0aa677b393df2536bb639110cb``, the DEF
of runs 13 and 14, which ``make check-base`` now requires. The same rebuilt
1.0 layout passed its own sign-off again in this session (SIGNOFF PASS, 30
checks, with its 13 faults).

The ECO's sign-off passed every check but ``record``, which had no row for
the new configuration yet. Run 17, the release run, records it.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  bench        16 of 16 items passed, 672 s
   PASS  rtl          6 of 6 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       12 of 12 items passed, 326 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for vanth_stb_no_forward: run once with --record, and commit it
   SIGNOFF FAIL vanth_stb_no_forward (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The project checks passed on the ECO layout: scan shift through all eight
chains, four-state reset (19 of 19 control outputs known), design figures,
rules report, clock layers, clock report and power report. The hand-off
views from the ECO layout passed ``make check-views``, and their
constraints, read alone in fresh timer sessions, gave every port item of
sign-off within 0.42 ps. ``make compare-models`` on these views agreed with
flat timing within 0.8 ps on every port group, with the same reset-arc
exception as on 1.0 (+234.9 ps, the synchronizer's latency credited by the
model).

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 14, again this session)
     - release 1.1 (run 16)
   * - cells added, sign-off's count
     -
     - 70 (67 gates, 3 scan flops)
   * - cells added, fill included (patch report)
     -
     - 127 (57 fill cells refill the gaps)
   * - cells removed
     -
     - 8 dead gates, and 94 fill cells under the new cells
   * - cells resized in place, moved
     -
     - 12 (LVT to SLVT in their own footprint), 0
   * - nets routed again
     -
     - 279
   * - worst setup, SS, func and shift
     - +81.0 ps, +4.708 ns
     - +26.9 ps, +4.708 ns
   * - worst hold, FF, func and shift
     - +11.7 ps, +11.7 ps
     - +11.6 ps, +11.6 ps
   * - cell area, placed cells
     - 8,691 um2, 58,315
     - 8,697 um2, 58,377
   * - workload power, TT (estimate)
     - 71.45 mW
     - 71.46 mW
   * - static drop, worst rail
     - 0.63%
     - 0.63%
   * - register clock skew SS, sign-off clock skew, port skew
     - 30.2, 34.0, 11.9 ps
     - 30.2, 34.0, 11.9 ps
   * - scan chain lengths
     - 1,362 to 1,363
     - 1,362 to 1,364 (chains 2, 3 and 4 gain one flop)

Worst new path
--------------

The new worst setup path of the block is the new one: from a lookup address
flop through the region compare and the tag-entry held-bit select (the
tag-holder bits, not the 44 line hits) into the new OR and AO gates
(``eco_7``, ``eco_31``) before ``u_load0.match_retry``. It has 26.9 ps of
slack at SS. The ECO closed it from -106 ps by sizing the new cells and
swapping 12 cells of this path to SLVT in place (run 15).

.. code-block:: text

   Startpoint: u_load0.look_address[5]$_DFF_P_
   Endpoint: u_load0.match_retry$_DFF_P_
       0.2836 ^ u_load0.look_address[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.7942 ^ _075472_/Y (OA332x1_ASAP7_75t_L)
       1.1602 v _088074_/Y (OR5x1_ASAP7_75t_SL)
       1.2546 v eco_7/Y (OR4x2_ASAP7_75t_SL)
       1.2937 v eco_31/Y (AO21x2_ASAP7_75t_SL)
       1.2956 v u_load0.match_retry$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       1.3225   data required time
       0.0269   slack (MET)

Where the new cells sit
-----------------------

.. image:: r16_eco_cells.png

The picture outlines the new cells and the 12 resized ones. Most new cells
sit west of the macro band, between 26 and 68 um east and 78 and 110 um north
of the die's lower left corner, where the two load pipes' line-hit and tag-holder
signals meet. The CTRL bit and its read-data gates sit near the south edge by
the configuration pins. The outlined cells east of the macro band are cells of
1.0 on the worst new path, resized in place.

Not run or open
---------------

- The DRC deck ran on its default 51 of the die's 252 windows, which need
  not hold the new cells.
- The layout ECO reads the router's database, so its incremental routing
  has no overflow figure.
