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

The run used a copy of the 2.0 build (final DEF SHA-256 ``181b71df...``)
and two lists written for the test in ``tests/cases/spare_route/``. The real
list from the cone patch did not exist yet and was not run.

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
   * - pins moved
     - 6
     - 9
   * - nets created / changed
     - 2 / 4
     - 2 / 6
   * - nets with the start's exact NETS entry
     - 60,351 of 60,355
     - 60,349 of 60,355
   * - routed nets (branches, new, joined again)
     - 4 (2, 2, 0)
     - 8 (5, 2, 1)
   * - top layer used
     - M3
     - M3
   * - shapes removed (M1, V1, M2, V2, M3)
     - 4, 4, 4, 0, 0
     - 4, 4, 11, 4, 5
   * - wire added on M2 and M3 (um)
     - 2.59, 0.94
     - 21.07, 5.85
   * - layers changed
     - M1 V1 M2 V2 M3
     - M1 V1 M2 V2 M3
   * - router violations on routed nets
     - 0
     - 0
   * - rule check around the changes
     - 0 in 6 boxes
     - 0 in 8 boxes
   * - wiring check
     - whole, 6 dead ends on the stub
     - whole, 13 dead ends on the 2 nets that lost pins
   * - route step (detailed route alone)
     - 13 to 15 s (11.6 s)
     - 15 s (11.1 s)
   * - whole make spare-route
     - 1 min 25 s to 1 min 40 s
     - 1 min 27 s

COMPONENTS, PINS, SPECIALNETS, ROWS, TRACKS and the other sections outside
NETS and VIAS are the start's text in both results, and the router added no
via definition. Extraction took 18 to 21 s of the last step. An XOR of the
flop case's GDS with 2.0's differs only on M2 (27 polygons, 6.48 um2) and
M3 (23 polygons, 1.74 um2), with 46 more via instances and the same cells.

.. code-block:: text

   spare route: 60355 nets held as special wiring (1481299 shapes), 8 nets to route, 2 s
   spare route: no violation on the routed nets, 3 between held nets alone
   spare route: 8 nets routed on M2 to M3, 15 s
   spare database: wiring whole, 13 dead ends on the 2 nets that lost pins
   spare database: no rule violation in the 8 boxes around the changes
   PASS  every change is one the list asks for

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
a net with no such wire and was not exercised after this.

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

Timing, sign-off and LVS were not run on either result, and the real list
was not tried. The router ran with ``-skip_antennas``, so antenna rules on
the new wiring rest on the sign-off check. A spare flop on a clock leaf
adds a sink to the clock tree, which a frozen clock tree comparison counts.
