Runs 38 and 39: release 4.0 signed off at 1.0 GHz from a clean checkout
========================================================================

``make release SIGNOFF_CORES=10`` ran on a clean clone of commit 4e9d3de,
with the locked files beside it, from 23:42 to 02:10 (2 h 28 min). It built
release 4.0's layout from synthesis at 1,000 ps, wrote and checked the
hand-off views, signed the layout off with ``--record`` (SIGNOFF PASS), ran
every project check on it (all passed), then the sign-off with the release
bars (SIGNOFF PASS). Its last step, the 900 MHz timing (``make grade-900``),
passed every part but sign-off's SDC check, whose target item holds every
mode to the design's 1.0 ns target and failed at 1,111 ps, so ``make
release`` ended with an error:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 1042 s
           fail target/clk_core: 1.111 ns (at most 1), the shortest period of any mode, against the design's target_ns
           fail target/clk_cfg: 2.222 ns (at most 2), the shortest period of any mode, against the design's target_ns

The 900 MHz run should not judge the 1.0 GHz target. Commit 86ca340 leaves
the SDC check out of it (the 1.0 GHz sign-off checks the same constraint
files) and runs the other timing checks, the clock checks and power by name.
Run 39 ran ``make grade-900 SIGNOFF_CORES=12`` from 86ca340 on run 38's
build: SIGNOFF PARTIAL with all eight checks that it runs passing (setup
+183.4 ps, hold +6.8 ps, power 45.09 mW at 1,111 ps), and the timing record
at 1,111 ps passed. A whole ``make release`` from a clean checkout of
86ca340 has not been run.

Runs 36 and 37 were earlier starts of the same target that were stopped in
the hand-off. Run 36 would have copied the constraints' period variable into
the hand-off constraints, which the writer now replaces by the number
(dc7884a). Run 37 would have failed the 900 MHz power check, whose workload
ran at the bench's own 1.0 ns, and the configuration now passes the bench the
period (4e9d3de). Both had already rebuilt run 35's final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout
     - final DEF SHA-256 2a337de8...a5e2302c, equal to runs 35 to 37;
       51,291 cells from synthesis, write lead 38.2 ps at FF, 1,665 hold
       buffers (50 at the tree step, 1,615 after global routing), 2 gcell
       edges over at global routing, none after detailed routing
   * - ``make handoff``
     - 18 views, the constraints written at 1,000 ps with the period as a
       number, passed by the view check
   * - ``make check-views``
     - PASS: 18 views; the seven port items of the hand-off's own sign-off
       run within 0.05 ps
   * - ``make compare-models``
     - output arcs within 0.5 ps of flat timing; the reset arcs +227.3 ps
       (the synchronizer's clock latency that the models credit, as
       documented for 2.0)
   * - ``make compare-releases``
     - 432 figures of six models a release against release 3.0's committed
       port table; 34,538 port values moved by more than 1 ps, the largest
       -155.3 ps (``dr_data[91]`` clock to output, shift at SS); judged
       nothing, as designed
   * - ``signoff run ... --record``
     - SIGNOFF PASS: 30 checks, goals 9 of 9 (period, power, cell area),
       faults 18 of 18; runs/signoff.csv rewritten with 4.0's rows
   * - project checks
     - all pass: scan shift (8 chains of 1,363), four-state on netlist and
       layout, rules report, design figures (0 of 41 missed), clock report
       (53.6 ps within 55 ps), power report, clock layers, timing record,
       layout pictures
   * - ``signoff run ... --release``
     - SIGNOFF PASS: 31 checks, record 23 of 23, faults 18 of 18
   * - ``make grade-900``
     - run 38: every part passed but the SDC check's target item (above); run 39 from 86ca340: SIGNOFF PARTIAL, 8 of 8 checks passed, and the timing record at 1,111 ps

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       18 of 18 items passed, 428 s
   figures: ... cell_area_um2=8865 wire_length_um=5.2057e+05 power_mw=47.754 period_ns=1 setup_slack_ns=0.072423 hold_slack_ns=0.006795
   SIGNOFF PASS vanth_stb: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: 0 of 41 targets missed
   clock report: func at SS: largest clock slew 53.6 ps, within the 55.0 ps design target
   power report: TT 47.66 mW against sign-off's 47.75 mW (-0.19%)
   timing record: PASS, 0 faults
   release: sign-off run with the release bars on 10 cores
   PASS  faults       18 of 18 items passed, 411 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vanth_stb: 31 passed; not applicable: antenna, rebuilt, levels

Release 3.0 against 4.0
-----------------------

Release 3.0's figures are those of run 29 and its timing record on run 30's
sign-off layout (1,111 ps, and 1,000 ps where the row says so); 4.0's are
this run's at 1,000 ps unless the row says 900 MHz.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - ``clk_core`` period
     - 1,111 ps
     - 1,000 ps (and 1,111 ps by ``make grade-900``)
   * - setup at SS, func and shift
     - +120.4 ps, +4.68 ns (+9.4 ps at 1,000 ps)
     - +72.4 ps, +4.67 ns; +183.4 ps at 900 MHz
   * - worst groups at SS (func)
     - load address to match masks +120.4, ``dr_ready`` to entry valid
       +130.7, byte masks to the drain beat gate +143.2 ps
     - ``dr_ready`` to the tag drain gate +72.4, to entry valid +75.0,
       byte masks to the drain beat gate +76.7, load address to match masks
       +86.9 ps
   * - setup endpoints within 50 ps of zero, func at SS
     - 0 (95 at 1,000 ps)
     - 0
   * - hold at SS, TT, FF
     - +6.9, +12.4, +7.7 ps
     - +6.8, +9.8, +9.5 ps (the same at 900 MHz)
   * - hold buffers: total; ports, macro, scan, ``clk_core``
     - 1,699; 757, 235, 94, 605 (and 8 between)
     - 1,665; 787, 552, 86, 240
   * - write lead at FF (tree step)
     - 45.8 ps
     - 38.2 ps
   * - register skew of ``clk_core`` at SS, TT, FF (clock report)
     - 42.7, 25.9, 23.2 ps
     - 39.9, 23.3, 17.9 ps
   * - largest clock-pin slew at SS
     - 58.9 ps (``clkbuf_leaf_4__011447_/A``)
     - 53.6 ps (``clkbuf_leaf_0__011426_/A``)
   * - cell area, spares included
     - 8,832.6 um2
     - 8,865.0 um2 (goal at most 9,274.2)
   * - cells: synthesized, placed with the spares
     - 51,753, 59,555
     - 51,291, 59,097
   * - Vt mix (spares apart)
     - 1,406 SLVT, 57,189 LVT (2.4%)
     - 1,496 SLVT, 56,641 LVT (2.6%)
   * - workload power at TT
     - 44.96 mW at 900 MHz
     - 47.75 mW at 1.0 GHz (goal at most 50.0); 45.09 mW at 900 MHz
   * - macros, clock, sequential, combinational, leakage
     - 33.83, 2.12, 3.76, 5.25, 1.14 mW
     - 35.25, 2.42, 4.20, 5.89, 1.14 mW at 1.0 GHz; 33.83, 2.18, 3.78,
       5.31, 1.14 mW at 900 MHz
   * - static drop, VDD
     - 0.45% (3.15 mV)
     - 0.54% (3.80 mV)
   * - wire length
     - 518,097 um
     - 520,571 um
   * - overflow at global routing
     - 2 gcell edges
     - 2 gcell edges
   * - free spares, farthest from logic
     - 960, 18.7 um
     - 960, 18.6 um
   * - macro gate enables at the final layout: setup at SS, hold at FF
     - +249.6 ps (read, global route)
     - +166.5 ps (read), +239.0 ps (write); hold at least +138.7 ps

The ten worst setup paths at SS, with the clock arrival at the launch and
capture registers (``make timing-record``). Release 3.0's are from its
layout timed at 1,111 ps; its worst path launched 49.6 ps after its capture
register clocked, which the tree of 4.0 no longer does on that group.

.. code-block:: text

   release 3.0, 1,111 ps
   rank  slack   arrival  launch  capture  depth  startpoint                           endpoint
   1     +120.4  1196.4   292.1   242.5    23     u_load1.look_address[23]$_DFF_P_/QN  u_load1.match_older_mask[2]$_DFF_P_/D
   2     +122.9  1194.1   292.1   243.3    23     u_load1.look_address[23]$_DFF_P_/QN  u_load1.match_older_mask[15]$_DFF_P_/D
   6     +127.9  1188.0   280.7   242.6    26     u_load0.look_address[25]$_DFF_P_/QN  u_load0.match_older_mask[4]$_DFF_P_/D
   10    +130.7  1167.7   -       235.6    11     dr_ready                             u_lines.g_entry[4].valid$_DFF_P_/D

   release 4.0, 1,000 ps
   rank  slack  arrival  launch  capture  depth  startpoint                                    endpoint
   1     +72.4  994.4    -       136.4    8      dr_ready                                      u_drain.u_tg_gate.u_cell/ENA
   2     +75.0  1118.7   -       241.1    13     dr_ready                                      u_lines.g_entry[2].valid$_DFF_P_/D
   7     +76.7  963.4    280.8   110.1    13     u_lines.g_entry[42].byte_mask[21]$_DFF_P_/QN  u_drain.u_dr_gate.u_cell/ENA
   10    +85.5  1096.4   -       230.0    12     dr_ready                                      u_lines.count[5]$_DFF_P_/D

Every input group keeps its setup after hold repair, and no hold buffer
sits on any group's worst path (3.0 had one on the load pipe 1 path and three
on the AXI4-Lite path):

.. code-block:: text

   mode   ports     slack    hold buffers  startpoint     endpoint
   func   st_*      +133.5   0             st_valid       u_drain.idle_cycles[1]$_DFF_P_/D
   func   ld0_*     +130.5   0             ld0_valid      u_load0.u_look_gate.u_cell/ENA
   func   ld1_*     +126.8   0             ld1_valid      u_load1.u_look_gate.u_cell/ENA
   func   dr_ready  +72.4    0             dr_ready       u_drain.u_tg_gate.u_cell/ENA
   func   tg_ready  +86.0    0             tg_ready       u_drain.u_dr_gate.u_cell/ENA
   func   axi_*     +654.6   0             axi_araddr[5]  u_cfg.rdata_q[2]$_SDFF_PP1_/D

The ten largest clock-pin slews at SS:

.. code-block:: text

   release 3.0                                   release 4.0
   58.9  clkbuf_leaf_4__011447_/A                53.6  clkbuf_leaf_0__011426_/A
   58.1  clkbuf_leaf_7__011445_/A                53.6  clkbuf_leaf_1__011426_/A
   56.7  clkbuf_leaf_5__011447_/A                53.4  clkbuf_leaf_2__011426_/A
   56.7  clkbuf_leaf_6__011447_/A                53.4  clkbuf_leaf_5__011426_/A
   56.5  clkbuf_leaf_0__011447_/A                53.3  clkbuf_leaf_4__011426_/A
   56.4  clkbuf_leaf_7__011475_/A                53.1  clkbuf_leaf_3__011426_/A
   56.0  clkbuf_leaf_1__011447_/A                53.1  clkbuf_2_0__f__011426_/Y
   55.8  clkbuf_leaf_0__011460_/A                51.4  clkbuf_leaf_0__011472_/A
   55.7  clkbuf_leaf_3__011447_/A                50.7  clkbuf_2_0__f__011470_/A
   55.6  clkbuf_leaf_2__011447_/A                50.7  clkbuf_2_1__f__011470_/A

.. image:: r38_route.png
   :alt: Routed layout of release 4.0

.. image:: r38_worst_paths.png
   :alt: The ten worst setup paths of release 4.0 at 1.0 GHz on its layout

.. image:: r38_density.png
   :alt: Placement density of release 4.0

The first picture is ``build/final/vanth_stb.png`` from ``make final``,
reduced to 560 pixels with ImageMagick (``convert -resize 560x -colors
48``). The other two are ``make layout-images`` on this run's layout: the ten
worst setup paths over the cells and macros (wires are not drawn), and the
standard-cell area over row area in 2 um bins, with fillers, decaps and tap
cells left out.

Seen failing
------------

- The hand-off writer, given a copy of the functional constraints whose
  period block differs from the one it replaces, stopped with ``the
  hand-off constraints still use VANTH_CORE_PERIOD_PS`` and wrote no file.
- The metal-only start check passed on run 35's DEF and stopped on release
  3.0's (``has SHA-256 62aae592..., not release 4.0's 2a337de8...``).
- The clock report's 55 ps target failed on release 3.0's layout (58.9 ps at
  SS in both modes), and read OPEN with a pending row in a scratch copy.
- The timing record failed on a missing SPEF, a cut session output, an
  unread line, a session of the other period and a shift session with fewer
  endpoints than registers; the layout pictures failed on twelve kinds of bad
  path table.

Not run in this record: ``make eco-layout`` on 4.0 (no change is asked for),
a rebuild of release 3.0 from 950ebfc, and the static drop at 900 MHz.
