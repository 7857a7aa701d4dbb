Runs 40 to 43: clock net classes, pin access and release 4.0 laid out again
============================================================================

The layer assignment of the flow, the rules report and the clock layer check
classed a clock net as a leaf as soon as it drove one register, latch or
macro clock pin, before its tree cells and gates were looked at. A trunk that
also drove registers would then have been routed on M2 to M4 and passed by
both checks. The rules report also passed any trunk wire below M5 inside a
0.5 um box around a cell of the net, and the clock layer check any wire of
0.5 um or less off the net's layers, wherever it lay, and neither listed
what it let through.

Run 40 is the work on the checkout: the flow and checks with the new classes,
the planted fault, the fault that the design review found in the first
allowance, and the layout that meets the corrected rule. Run 41 is ``make
release SIGNOFF_CORES=11`` on a clean clone of commit a59045d, with the locked
files beside it, from 12:06 to 13:00; every step passed and it ended with
``release: passed``.

Classes and the planted trunk
-----------------------------

A net that feeds a buffer, inverter or clock gate is now a trunk, a net that
feeds only clock pins is a leaf, and a trunk that also drives clock pins
stops the flow at the tree step and before each routing step. The macro
branch taps and the capture gate moves take trunk nets only. With these
changes (commit 6817b2f) ``make final`` rebuilt release 4.0's layout byte
for byte (DEF SHA-256 2a337de8...a5e2302c): its tree has 410 trunks and 750
leaves and no trunk with clock pins, its read root hangs on
``clknet_2_2__f_clk_core`` and its write gates on ``clknet_1_0__f_clk_core``,
both trunks, and the taps that the classes took out (nine leaf nets of the
register tree for each port) had never been chosen.

``make clock-layers-probe`` moves a spare buffer's input from its tie net onto
``clknet_leaf_35_clk_core``, a leaf with 13 register clock pins, in a copy of
the final DEF. The checks of commit 2d6e65b passed that DEF (rules CLEAN,
clock layers "every item passed"). The corrected ones fail on it:

.. code-block:: text

   Error: flow_stop.tcl, 12 probe: 1 clock nets feed tree cells or gates and also drive clock pins: clknet_leaf_35_clk_core
   FAIL  trunk nets that also drive register, latch or macro clock pins: 1
         clknet_leaf_35_clk_core with 13 clock pins
   rules: 2 VIOLATIONS
   clock-layers-probe: PASS  the flow, the clock layer check and the rules report each failed on the planted net

Pin access judged by connected pieces
-------------------------------------

The first allowance (commit 0f5a0a1) judged each wire below M5 alone: at
most 0.5 um and within 0.25 um of a pin of its net. On release 4.0's layout
that passed 3,896 trunk wires of up to 0.414 um. The design review of the
change (R41-1) showed that two pins standing close together could be joined
below M5 by such wires. The checks now join a net's wiring below its layers
into connected pieces, vias included, and each piece must reach exactly one
pin, rise to the net's own layers and hold at most 0.5 um of wire. Judged so,
release 4.0's layout fails with 25 trunks (3.60 um of wire in all): 23 from a
clock gate's ``GCLK`` to the root buffer of its subtree placed beside it, and
two between abutting ``clk_cfg`` buffers.

.. code-block:: text

   FAIL  trunk nets: 410 nets, ...; 3847 pin-access wires on M1-M2-M3-M4, longest 0.297 um; 25 other pieces off M5-M6, 0 unrouted
         _011548_: 0.540 um on M1-M2-M3 within (7.843, 133.051) to (7.979, 133.475), reaches 2 pins (clkbuf_0__011548_/A,
         u_lines.g_entry\[34\].u_address_gate.u_cell/GCLK), does not rise to M5, holds 0.540 um of wire
   rules: 25 VIOLATIONS

The route guides show the cause. The global router gave each such net one
gcell (0.57 um) or two neighbouring ones on M1 to M3 or M5, whatever its layer
range, and the detailed router joined the pins there. The tree step now
keeps the pins of each trunk 1.5 um apart in x or y, two gcells and room for
legalization, moving tree cells and gates toward their own loads, and places
the ``clk_cfg`` delay buffers 1.5 um apart (commit f162b6c). It moved 229
cells. After legalization 44 trunks still had two pins within 1.5 um, but
the routed layout has no piece that fails: 409 trunks, 3,986 pin-access
wires of up to 0.279 um, and the read and write roots on the same nets as
before.

Release 3.0's layout, rebuilt from 950ebfc on this machine (DEF SHA-256
62aae592..., as run 29), has no trunk with clock pins either: its read root
hangs on ``clknet_leaf_0_clk_core``, which feeds three clock buffers and the
root and no register, and was classed and routed as a trunk. Judged by
pieces, it has 19 trunks joined below M5 (3.03 um of wire in all, up to
0.378 um a piece). It is not laid out again.

Run 41
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout
     - final DEF SHA-256 ad98f72a...7d1d, equal to run 40's; 51,291 cells
       from synthesis; 409 trunks and 750 leaves, no trunk with clock pins,
       no piece of wiring off its layers that is not pin access
   * - ``make handoff``, ``make check-views``, ``make compare-models``,
       ``make compare-releases``
     - 18 views passed; port items of the hand-off's own sign-off within
       1.0 ps; model output arcs within 0.4 ps of flat timing, the reset
       arcs +230.5 ps (the credited synchronizer latency); 34,936 port
       values moved by more than 1 ps against release 3.0, judged nothing
   * - ``signoff run ... --record``
     - SIGNOFF PASS: 30 checks, goals 9 of 9, faults 18 of 18;
       runs/signoff.csv rewritten
   * - project checks
     - all pass: scan shift, four-state, rules report (CLEAN, 3,986 trunk
       pin-access wires listed), design figures (0 of 41 missed), clock
       report, power report, clock layers, timing record, layout pictures
   * - ``signoff run ... --release``
     - SIGNOFF PASS: 31 checks, record 23 of 23, faults 18 of 18
   * - ``make grade-900``
     - SIGNOFF PARTIAL, 8 of 8 checks passed (setup +158.3 ps, hold
       +10.4 ps, 45.05 mW at 1,111 ps); the timing record at 1,111 ps
       passed

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       18 of 18 items passed, 150 s
   SIGNOFF PASS vanth_stb: 30 passed; not applicable: antenna, rebuilt, levels, record
   clock trunks: 409 nets on M5/M6, 0 pieces of wiring off them that are not pin access; 3986 pin-access wires ...
   clock trunks that drive register, latch or macro clock pins: 0
   rules: CLEAN

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 before (run 38)
     - release 4.0 laid out again (run 41)
   * - final DEF SHA-256
     - 2a337de8...a5e2302c
     - ad98f72a...7d1d
   * - trunk pieces below M5 that are not pin access
     - 25 (3.60 um)
     - 0
   * - setup at SS, func and shift
     - +72.4 ps, +4.67 ns
     - +47.3 ps, +4.67 ns
   * - hold at SS, TT, FF
     - +6.8, +9.8, +9.5 ps
     - +16.5, +12.2, +10.4 ps
   * - hold buffers: total; ports, macro, scan, ``clk_core``
     - 1,665; 787, 552, 86, 240
     - 1,687; 803, 559, 92, 233
   * - largest clock-pin slew at SS
     - 53.6 ps
     - 53.1 ps
   * - register skew of ``clk_core`` at SS, TT, FF (clock report)
     - 39.9, 23.3, 17.9 ps
     - 44.4, 24.6, 20.7 ps
   * - write lead at FF (tree step)
     - 38.2 ps
     - 37.1 ps
   * - ``clk_cfg`` delay buffers
     - 7
     - 6
   * - workload power at TT
     - 47.75 mW
     - 47.70 mW
   * - cell area
     - 8,865.0 um2
     - 8,782.6 um2
   * - wire length
     - 520,571 um
     - 520,381 um
   * - SLVT share
     - 2.6%
     - 4.6%
   * - static IR drop
     - 0.54%
     - 0.54% (3.79 mV)
   * - macro gate enables, setup at SS (read, write) and hold at FF
     - +166.5, +239.0, +138.7 ps
     - +145.0, +259.6, +141.7 ps

The worst setup path moved to a line byte mask into the drain beat gate's
enable (``u_lines.g_entry[19].byte_mask[52]`` to ``u_drain.u_dr_gate``,
+47.3 ps), then ``dr_ready`` to the tag drain gate (+62.6 ps). The drain
beat gate stands where it stood. Against run 38's worst path of the same
group (+76.7 ps), the launch register's clock is 11.8 ps later (292.6 ps),
the gate's clock 2.3 ps later (112.4 ps) and the data path one cell deeper
and about 20 ps slower. Every group keeps positive setup, and no path report
calls for a change.

The metal-only machinery now starts from this layout's DEF (commit a59045d):
``make eco-start`` passes on it and stops on the earlier 4.0 DEF. No ECO or
metal-only change was made on the earlier 4.0 layout, so no script or patch
is left that only it needs.

.. image:: r41_route.png
   :alt: Routed layout of release 4.0, laid out again

.. image:: r41_worst_paths.png
   :alt: The ten worst setup paths of release 4.0 at 1.0 GHz on its layout

.. image:: r41_density.png
   :alt: Placement density of release 4.0

The first picture is ``build/final/vanth_stb.png`` of run 41, reduced to 560
pixels with ImageMagick (``convert -resize 560x704 -colors 256``); the other
two are ``make layout-images`` of run 41 as written.

Run 42: the second review and the changed check
------------------------------------------------

A second review of the piece rule and the trunk spacing (R42-1 to R42-4)
edited two copies of run 41's DEF by hand. In one, two write gate clock pins
1.73 um apart were joined by a chain of touching ``VIA34`` landings, which
counted no length and passed. A piece now counts its wire or its long side,
whichever is more, and every shape above a class's layers is a fault, a
via's landing included. In the other, two pins were joined by two M4 pieces
and a 0.072 um hop on M5. That keeps to the per-pin allowance and still
passes, and the plan now says so. The review also showed that the trunk
spacing does not last through the later steps (46 close pairs in run 41's
routed layout, the closest 0.45 um apart), which the plan now states.

The changed check, on the checkout after run 41:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - run 41's layout (DEF ad98f72a...)
     - clock layers: every item passed; rules report CLEAN, 3,986
       pin-access wires
   * - the via chain copy
     - FAIL: 2 pieces on M2 to M4 spanning 0.978 and 1.226 um
   * - the M5 hop copy
     - pass, as the allowance permits
   * - run 38's layout (DEF 2a337de8...)
     - FAIL: 25 trunk pieces
   * - ``make clock-layers-probe``
     - the flow's classes, the clock layer check and the rules report
       (2 violations) each failed on the planted net

Run 43 is ``make release SIGNOFF_CORES=11`` again, on a clean clone of
commit 53a9500 with the locked files beside it, from 13:12 to 14:09. It
rebuilt the same DEF (ad98f72a...), passed every step with the changed check
(rules CLEAN, clock layers every item passed), and wrote the same sign-off
record rows and figures as run 41, the 900 MHz grade included (setup
+158.3 ps, 45.05 mW).

What was not run: no review of the changes made after the second review; no
full-die DRC run (the deck's sample of 51 windows passed).
