Run 25: spare cells routed on low metal
=======================================

Release 2.1 reconnects spare cells of the routed 2.0 layout and must leave
every layer above the new wiring as it is. ``make spare-route`` does this
from a connection list (``instance,pin,net``) in five steps:

#. ``eco/spare_connect.py`` moves the listed pins between nets in the NETS
   section of the start DEF. A pin that leaves a net takes the wiring that
   lands on it, and the dead ends that this leaves are trimmed back on the
   layers that may change. The rest of the net must still join all its
   pins by shape, or the step stops. A net left without a load keeps its
   wire as a stub.
#. ``eco/spare_route.tcl`` reads a scratch copy of that DEF in the router
   and turns the wiring of every net that is not routed into special wiring
   of exactly the same shapes, so that the router can neither rip it up
   nor move it. It then routes the new nets and the branches on
   ``SPARE_ROUTE_BOTTOM`` to the first top layer of ``SPARE_ROUTE_TOPS``
   (M2 to M3, then M2 to M4 if that fails), with four threads. A branch
   ends on a stand-in pin in a gap cut into one of its own net's wires in
   the scratch copy, which the splice closes again.
#. ``eco/spare_splice.py`` appends each routed branch to its net as NEW
   segments and writes the new nets whole.
#. ``eco/spare_check.py`` compares the result with the start DEF and the
   list and writes ``build/eco/reports/spare_route.txt``.
#. ``eco/spare_database.tcl`` runs the router's wiring check on every net
   and its rule check around each change, extracts the parasitics, and
   writes ``vanth_stb.{def,v,spef,odb}`` in ``SPARE_ROUTE_OUT``. The GDS is
   then streamed as the flow's final stage does.

The run used a copy of the 2.0 build (final DEF SHA-256 ``181b71df...``),
two lists written for the test in ``tests/cases/spare_route/`` and the
cone patch's first list for NO_CAP_FORWARD (40 rows, copied from a build of
main into ``build/eco/real/connections.csv``). All three ran at commit
62099bf.

Lists and results
-----------------

``cluster_04_05.csv`` puts the NAND2 of cluster 04_05 on two logic nets
(net4322, net3416), its output through a new net to the cluster's first
inverter, and the inverter's output through a second new net to an existing
gate input (hold7493/A), which leaves that input's net _032138_ without a
load. ``flop_04_05.csv`` stitches the cluster's scan flop into the chain
between u_store.in_data[122] and u_store.in_data[111], puts its SE on
scan_en_buffer_net_0_387 and its CLK on the clock leaf
clknet_leaf_10__011425_, and drives its D from the cluster's OR2, whose
inputs go to net4322 and net3416.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_04_05
     - flop_04_05
     - cone patch list
   * - pins moved
     - 6
     - 9
     - 40 (clusters 04_00, 03_05, 04_06, 03_00)
   * - nets created / changed
     - 2 / 4
     - 2 / 6
     - 11 / 17
   * - nets with the start's exact NETS entry
     - 60,351 of 60,355
     - 60,349 of 60,355
     - 60,338 of 60,355
   * - routed nets (branches, whole, joined again)
     - 4 (2, 2, 0)
     - 8 (5, 2, 1)
     - 25 (12, 12, 1)
   * - top layer used
     - M3
     - M3
     - M3
   * - shapes removed (M1, V1, M2, V2, M3)
     - 4, 4, 4, 0, 0
     - 4, 4, 11, 4, 5
     - 27, 27, 45, 7, 10
   * - wire added on M2 and M3 (um)
     - 2.59, 0.94
     - 21.07, 5.85
     - 171.28, 223.49
   * - layers changed
     - M1 V1 M2 V2 M3
     - M1 V1 M2 V2 M3
     - M1 V1 M2 V2 M3
   * - router violations on routed nets
     - 0
     - 0
     - 0
   * - rule check around the changes
     - 0 in 6 boxes
     - 0 in 8 boxes
     - 0 in 28 boxes
   * - wiring check: dead ends on nets that lost pins
     - 6 (the stub _032138_)
     - 21
     - 23
   * - route step (detailed route alone)
     - 15 s (11.9 s)
     - 14 s (12.2 s)
     - 12 s (9.9 s)
   * - whole make spare-route
     - 1 min 23 s
     - 1 min 33 s
     - 1 min 51 s

COMPONENTS, PINS, SPECIALNETS, ROWS, TRACKS and the other sections outside
NETS and VIAS are the start's text in both results, and the router added no
via definition. Extraction took 16 to 21 s of the last step. An XOR of the
GDS with 2.0's differs only on M2 and M3, with more via instances and the
same cells: 27 and 23 polygons and 46 vias for flop_04_05, 144 and 123
polygons (49.3 and 64.8 um2) and 252 vias for the cone patch's list.

.. code-block:: text

   spare route: 60354 nets held as special wiring (1481268 shapes), 25 nets to route, 1 s
   spare route: no violation on the routed nets, 3 between held nets alone
   spare route: 25 nets routed on M2 to M3, 12 s
   PASS  every change is one the list asks for
   spare database: wiring whole, 23 dead ends on the 8 nets that lost pins
   spare database: no rule violation in the 28 boxes around the changes

What failed on the way
----------------------

The first branches took the nearest existing pin of their net as anchor.
With the landing via kept on the held net, the router reported a short and
a minimum area fault at that pin, and the two branches anchored on the
same AO32 shorted to each other (8 violations after 32 rounds). With the
landing via left out of the scratch copy, an end-of-line fault against a
neighbour's held wire remained at the crowded pin (3 violations). Routing
the branch nets whole with their old wiring kept as a routed wire does not
work either, because the router routed both nets anew on M2 and M3 (164
and 154 of about 215 statements replaced), and with no top layer it used
M5. The stand-in pin in a gap of the net's own M2 or M3 wire routed both
branches with no violation. The anchor on a pin is kept as a fallback for
a net with no such wire.

In the first flop run the scan input's M2 pin took its whole M2 wire with
it and left a lone via, which broke the minimum area rule, so dead ends are
now trimmed. That run also failed on M3 and then on M4, with two
violations between held nets alone (a corner at a cut gap, the lone via).
The router check now counts only violations on routed nets, and the rule
check of the spliced layout judges those places again. The flop's pins had
joined part of the tie net (up to M4) to the rest, so that part floated once
they left. Extraction refuses floating metal (RCX-0577), and removing it
would change M4, so the step routes the piece back to its net between two
stand-in pins (spare_route_rejoin_7, on M2 and M3).

The cone patch's list failed twice before it passed. net2417 keeps only its
driver and gains the OA21's input; the trim left the driver's via, the
router put its own via on the same spot, and the wiring check found the
overlap. Such a net is now routed whole. Trimming net4218 then took the last
M3 and M2 from under a via to M4 and left a lone M3 (18 by 34 nm), then a
lone M2 via enclosure (28 by 18 nm), under the minimum area, which the rule
check around the changes found. The trim now stops at the last wire that a
via to an upper layer lands on. net _014297_ had no free M2 or M3 wire for
a stand-in pin, and its branch ran from the pin of u_load1.match_cap on the
anchor-pin fallback without a violation.

Planted faults
--------------

Each of these stopped the step: a list naming pin C of a NAND2 (in the
edit), a shifted M2 segment of an unlisted net, a new net with its pin via
removed (open), an M4 segment added to a branch, a moved spare cell, one
tie via too many removed (in the check), a via removed from an unlisted net
(wiring check: open and dead ends) and an M2 patch 4 nm from another net
(rule check: spacing and end-of-line keep-out).

Not checked
-----------

Timing, sign-off and LVS were not run on any result. The router ran with
``-skip_antennas``, so antenna rules on the new wiring rest on the sign-off
check. The spare flop of the cone patch's list joins the clock leaf
clknet_0__011432_ (CLK pins of u_cfg), which adds a sink that a frozen
clock tree comparison counts. Violations between held nets alone in the
scratch layout (3 on the cone patch's list) are not judged by the route
step; the rule check covers the boxes around the changes with a 2 um
margin, not the whole die.
