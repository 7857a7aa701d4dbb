Vanth-STB integration notes
===========================

Vanth-STB is the store buffer of one core. You place it once per core, 128
times on the die, with the load-store unit and DTLB to its west and the L1D and
tag cache to its east. It is a flat ASAP7 block with eight 64x64 SRAM macros,
closed at 1.0 GHz on ``clk_core`` and 500 MHz on ``clk_cfg`` from release 4.0
(900 MHz and 450 MHz up to release 3.0). Release 2.0
replaces release 1.1 without moving a wire, and adds spare cells for a change
in metal alone and a transition limit on the clock paths. Release 2.1 adds
``CTRL.NO_CAP_FORWARD`` to release 2.0 in metal alone, on 12 of the spare
cells, and changes only M1 to M3 and the vias V1 and V2. Release 3.0 is a new
base layout with 2.1's function in its RTL and clock gates on the SRAM
macros, and burns 45 mW in place of 71 mW. Release 4.0 is the same design
closed at 1.0 GHz, and is signed off at 900 MHz too. The ports and their cycle
behaviour are specified in the Vanth-STB interface, and this page covers what
you need to place, clock, power and time the block.

Every figure on this page was measured on the layout of run 23, built from
commit 9dfa3a4 (final DEF SHA-256 181b71df...8441e6b). The release run 24
rebuilt it from a clean clone with the same SHA-256. The clock, power, design
figure and rules reports are those that ``make checks-all`` wrote to
``build/reports`` on that layout. Slack, IR drop and sign-off power come from
run 23's sign-off. The views, the spare map and the model comparisons come
from ``make handoff``, ``make compare-models`` and ``make compare-releases``
on the same layout. When you rebuild the layout, ``make checks-all`` and
``make handoff`` rewrite the reports and views, and the header of each report
names the layout and checkout that made it. The sections Release 4.0 and
Release 3.0 give those releases' own figures with their runs.

Release 4.0
-----------

Release 4.0 is the block's 1.0 GHz grade. It has release 3.0's RTL, pins,
pin order, outline, supply pins and port behaviour, cycle for cycle, and is
laid out again from synthesis with ``clk_core`` at 1,000 ps and ``clk_cfg``
at 2,000 ps. Sign-off's timing, clock and power checks also pass on the
same layout at 1,111 ps, so a core at 900 MHz can take 4.0 in place of 3.0
with the figures of the 900 MHz column below. Release 4.0 is signed off (run 41:
SIGNOFF PASS with ``--record`` and with the release bars at 1.0 GHz).

Your side of every port path keeps the outside delay that it had with
release 3.0, in ns, at both grades. The block's own share at 1.0 GHz is
111 ps shorter than at 900 MHz (222 ps on the AXI4-Lite port):

.. list-table:: Port budgets, outside delays from the registers' mean clock arrival
   :header-rows: 1

   * - port group
     - outside delay
     - block's share at 900 MHz
     - block's share at 1.0 GHz
   * - store port, in and out
     - 450 ps
     - 661 ps
     - 550 ps
   * - load addresses
     - 555 ps
     - 556 ps
     - 445 ps
   * - ``dr_ready``, ``tg_ready``
     - 500 ps
     - 611 ps
     - 500 ps
   * - forwarded data
     - 500 ps
     - 611 ps
     - 500 ps
   * - line drain out
     - 445 ps
     - 666 ps
     - 555 ps
   * - tag drain out
     - 390 ps
     - 721 ps
     - 610 ps
   * - AXI4-Lite, in and out
     - 1.0 ns
     - 1,222 ps
     - 1,000 ps

.. list-table:: Release 3.0 (run 29) against release 4.0 (run 41 at both grades)
   :header-rows: 1

   * - figure
     - 3.0 at 900 MHz
     - 4.0 at 1.0 GHz
     - 4.0 at 900 MHz
   * - setup slack, SS, func and shift
     - +120.4 ps, +4.68 ns
     - +47.3 ps, +4.67 ns
     - +158.3 ps, +4.67 ns
   * - hold slack, SS, TT and FF
     - +6.9, +12.4, +7.7 ps
     - +16.5, +12.2, +10.4 ps
     - +16.5, +12.2, +10.4 ps
   * - workload power at TT, one block
     - 44.96 mW
     - 47.70 mW
     - 45.05 mW
   * - workload power at TT, 128 blocks
     - 5.76 W
     - 6.11 W
     - 5.77 W
   * - of it: macros, clock, sequential, combinational, leakage
     - 33.83, 2.12, 3.76, 5.25, 1.14 mW
     - 35.25, 2.43, 4.20, 5.83, 1.15 mW
     - 33.83, 2.19, 3.78, 5.26, 1.15 mW
   * - largest clock transition, SS
     - 58.9 ps
     - 53.1 ps
     - 53.1 ps
   * - register skew of ``clk_core``, SS, TT, FF (clock report)
     - 42.7, 25.9, 23.2 ps
     - 44.4, 24.6, 20.7 ps
     - the same
   * - static drop, VDD
     - 0.45%
     - 0.54% (3.79 mV)
     - not solved
   * - cell area, spares included
     - 8,832.6 um2
     - 8,782.6 um2
     - the same layout
   * - hold buffers
     - 1,699
     - 1,687
     - the same layout

Time the block with the 4.0 views. The hand-off constraints are written at
1,000 ps, one file a mode and corner as for 3.0, and carry the period as a
number in their first lines (``set core_period 1000``). For the 900 MHz
grade set it to 1111; ``clk_cfg`` follows at twice the period, and the port
budgets, which are fixed in ps, stay as they are. The timing models hold no
period. ``make compare-releases`` gives every port arc against release
3.0's committed port table (runs/release_3_0_ports.csv).

The power figures count each macro's typical Liberty power and the
specification's 2.5 mW, so they are estimates. The eight macros' fixed
20.0 mW does not change with the clock, and the rest of the workload power
grows with it. A metal-only change now starts from release 4.0's final
layout.

Release 3.0
-----------

Release 3.0 carries release 2.1's function, ``CTRL.NO_CAP_FORWARD``
included, in its RTL and is laid out again from synthesis. It keeps the die,
core, pins, pin order and supply pins of release 1.1, so it drops into the
same place as 1.1, 2.0 and 2.1, and it behaves as 2.1 at every port, cycle
for cycle. Each bank's read clock and write clock now pass through a clock
gate of their own (Vanth-STB plan, section Macro clock gates), which cuts the
sixteen macro clock pins from 38.7 mW to about 12 mW in the workload. The
gates open with ``scan_en`` and in reset, so scan and reset are unchanged.

Release 3.0 is signed off (run 30: SIGNOFF PASS with ``--record`` and with
the release bars, on the layout of run 29).

Because the cells were placed and routed again, every port arc of the timing
models moved. Time the block again with the 3.0 views. ``make
compare-releases`` gives each port against release 2.1's committed port table
(runs/release_2_1_ports.csv): clock-to-output arcs of the drain and tag
ports move by up to 159 ps at SS, the ``clk_core`` latency by -2 to +11 ps
and that of ``clk_cfg`` by +17 ps, and the minimum periods fall by 17 and
11 ps. The figures elsewhere on this page are release 2.0's (run 23) unless
this section gives 3.0's.

.. list-table:: Release 2.1 (run 27) against release 3.0 (run 29)
   :header-rows: 1

   * - figure
     - 2.1
     - 3.0
   * - workload power at TT, one block
     - 71.41 mW
     - 44.96 mW
   * - workload power at TT, 128 blocks
     - 9.14 W
     - 5.76 W
   * - of it: macros, clock, sequential, combinational, leakage
     - 60.06, 2.31, 3.76, 5.28, 1.13 mW
     - 33.83, 2.12, 3.76, 5.25, 1.14 mW
   * - setup slack, SS, func and shift
     - +94.1 ps, +4.69 ns
     - +120.4 ps, +4.68 ns
   * - hold slack, SS, TT and FF
     - +10.2, +6.6, +8.0 ps
     - +6.9, +12.4, +7.7 ps
   * - largest clock transition, SS
     - 50.7 ps
     - 58.9 ps (a gated leaf); 29.5 ps at the macro gates, 23.0 ps at the
       macro clock pins (run 28, the flow's extraction)
   * - static drop, VDD
     - 0.63%
     - 0.45% (3.15 mV)
   * - cell area, spares included
     - 8,864.9 um2
     - 8,832.6 um2
   * - hold buffers
     - 2,277
     - 1,699
   * - SLVT share of cells
     - 1.5%
     - 2.4%
   * - scan chains
     - 8 of 1,362 to 1,364 flops
     - 8 of 1,363 flops
   * - free spares, farthest from logic
     - 948, up to 30.5 um
     - 960, up to 18.7 um

Release 3.0 hands off its constraints as one file a mode and corner
(``vanth_stb_func_ss.sdc`` to ``vanth_stb_shift_ff.sdc``), in place of 2.1's
one file a mode. Each counts the port budgets from the register nearest the
mean clock latency at its own corner, as sign-off does, so read the file of
the corner that you time. On 3.0's tree no one register is nearest the mean
at SS, TT and FF together, and the single file a mode left port slack up to
1.2 ps away from sign-off's (run 29); the files a corner agree with it within
0.05 ps (run 30).

The power figures count each macro's typical Liberty power and the
specification's 2.5 mW, so they are estimates. For the die, the 128 blocks
take about 3.4 W less than with release 2.1. The spare cells are placed as in
2.0, 960 in 80 clusters, and a metal-only change now starts from release
3.0's final layout.

Release 2.1
-----------

Release 2.1 is release 2.0 with one more ``CTRL`` bit. ``NO_CAP_FORWARD``
(bit 2) refuses forwarding to capability loads only, as the Vanth-STB
interface describes. It resets to 0, and at 0 the block behaves as release
2.0. Release 2.0 ignored writes to bit 2, so software written for 2.0 must
write 0 there unless it wants the bit.

The bit was made on release 2.0's routed layout with 12 spare cells, a flop
and 11 gates in four clusters, and 29 nets rerouted on M2 and M3. No cell was
added, removed, moved or resized, so the outline, pins, abstract, supply
pins, base layers, M4 to M9 and the reserved M7 tracks are release 2.0's.
Placing, powering and clocking the block are unchanged, and the figures on
this page hold for both releases except where this section gives 2.1's.

.. list-table:: Release 2.0 (run 23) against release 2.1 (run 26)
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup slack, SS, func
     - +94.1 ps
     - +94.1 ps
   * - hold slack, TT
     - +6.7 ps
     - +6.6 ps
   * - workload power, TT
     - 71.40 mW
     - 71.41 mW
   * - static drop, VDD
     - 0.63%
     - 0.63%
   * - clock pins
     - 13,212
     - 13,213 (the new flop at 21.6 ps slew at SS)
   * - free spares
     - 960
     - 948

The hand-off views of release 2.1 differ from 2.0's only as ``make
compare-releases`` reports on the views of run 26: port timing moves by at
most 1.3 ps, the minimum period by at most 3.6 ps, and the clock pins'
``max_transition`` falls from about 319 ps to the block's 60 ps limit (see
Clocks). The spare map marks the 12 used spares and their nets.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 132.732 x 172.530 um, origin at the lower left corner
   * - core
     - 128.412 x 168.210 um, 2.16 um inside the die on every side
   * - signal layers
     - M1 to M7, with pins on M4 (west and east edges) and M5 (south edge)
   * - supply layers
     - M8 and M9 carry power only, and the supply pins are on M9
   * - north edge
     - no pins

Every signal pin sits on the edge that faces the logic it talks to. The pins
are those of release 1.1, shape for shape, and are placed fixed before
placement, so the clock tree and repair leave them where they are. Positions
are along the edge from the lower left corner. The LEF abstract of the
hand-off holds the exact shapes.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - pins
     - position (um)
   * - west
     - store
     - ``st_valid``, ``st_addr[47:4]``, ``st_be[15:0]``, ``st_data[127:0]``,
       ``st_tag``, ``st_tag_only``, ``st_flush`` (in), ``st_ready``,
       ``st_empty`` (out)
     - 194
     - y 10.5 to 144.7
   * - west
     - load pipe 0 and 1
     - ``ldN_valid``, ``ldN_addr[47:4]``, ``ldN_cap``, ``ldN_replay`` (in)
     - 94
     - y 76.6 to 151.3
   * - east
     - forwarded data
     - ``fwN_valid``, ``fwN_data[127:0]``, ``fwN_mask[15:0]``,
       ``fwN_status[1:0]`` (out)
     - 294
     - y 14.1 to 97.7
   * - east
     - line drain
     - ``dr_valid``, ``dr_addr[47:6]``, ``dr_data[511:0]``, ``dr_be[63:0]``
       (out), ``dr_ready`` (in)
     - 620
     - y 19.1 to 139.2
   * - east
     - tag drain
     - ``tg_valid``, ``tg_addr[47:10]``, ``tg_tags[63:0]``,
       ``tg_mask[63:0]`` (out), ``tg_ready`` (in)
     - 168
     - y 97.8 to 165.1
   * - south
     - configuration
     - AXI4-Lite slave, ``axi_*``
     - 98
     - x 0.8 to 131.1
   * - south
     - clocks
     - ``clk_core``, ``clk_cfg``
     - 2
     - x 53.9 and 79.1
   * - south
     - resets
     - ``rst_core_n``, ``rst_cfg_n``
     - 2
     - x 85.0 and 81.0
   * - south
     - test
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` (in), ``scan_out[7:0]``
       (out)
     - 18
     - x 47.7 to 131.9

Supply and reserved tracks
--------------------------

``VDD`` and ``VSS`` are pins on the block's M9 straps. The straps are
vertical, 2.0 um wide and 13 per net, on a pitch of 10 um for each net, so the
two nets alternate every 5 um. Their centres are at x = 4.16 + 10k um for
``VSS`` and x = 9.16 + 10k um for ``VDD`` (k = 0 to 12), and they run the
height of the core, from y = 2.151 to 170.379 um. Below them the block has
horizontal M8 straps, 2.0 um wide on a pitch of 6 um for each net, M7 straps
of 0.288 um on tracks 28 (``VSS``) and 52 (``VDD``) of every 64, M5 and M6
straps, and M1 and M2 rails. Connect your grid to all 26 straps, because the
drop figures below assume a supply at every strap.

A quarter of the M7 tracks are reserved for your routes, and the block
places no shape in them. They are tracks 0 to 15 of every 64, counted from the
block origin. At the M7 pitch of 0.064 um, with the first track at
x = 0.016 um, stripe k covers the tracks from x = 4.096k + 0.016 to
4.096k + 0.976 um, and 33 stripes cross the block. Place each instance
unmirrored in x (R0 or MX), with its first M7 track on one of your M7 tracks,
so that the stripes fall on whole tracks of yours. The rules report (``make
rules-report``) confirms that no block shape lies in them, and on run 23's
layout it is clean.

Clocks
------

``clk_core`` runs at 900 MHz (1.111 ns) and ``clk_cfg`` at 450 MHz.
``clk_cfg`` is ``clk_core`` divided by two in your clock unit, and its rising
edges must be aligned with every second rising edge of ``clk_core`` at the
block's pins. Each pin drives one tree of the block. The ``clk_cfg`` tree is
delayed at its root so that its registers are clocked with those of
``clk_core``. The eight macros are clocked from the ``clk_core`` tree through
two root buffers, one for the read ports and one for the write ports, which
are clocked earlier (Vanth-STB plan, section Clocks and resets).

The constraints of both modes hold every pin of the block's clock paths, the
two clock pins included, to a transition of 60 ps at every corner
(``set_max_transition 60 -clock_path [all_clocks]``), and the hand-off
constraints carry the same line. Deliver each clock to its pin within 60 ps
at SS in both modes, shift clocks from your test path included.

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - capacitance at SS, TT, FF (fF)
     - transition at the pin as timed, SS
     - transition limit
   * - ``clk_core``
     - 2.50, 2.68, 2.95
     - 19.9 ps
     - 60 ps
   * - ``clk_cfg``
     - 1.65, 1.67, 1.72
     - 15.1 ps
     - 60 ps

The capacitance is that of the timing models. The block was timed with a
``BUFx2_ASAP7_75t_L`` driving each clock pin in both modes, which gives the
transitions in the table. A slower edge delays the whole tree, and the
figures below do not include it. Between 20 and 60 ps at the pin, the
latency of the ``clk_core`` tree grows by 8.4 to 10.3 ps at SS and that of
the ``clk_cfg`` tree by 10.5 to 12.0 ps (the SS models' clock tree tables).

From release 2.1 the timing models carry the limit as ``max_transition`` on
the ``clk_core`` and ``clk_cfg`` pins, in both modes and at every corner, so
your timer flags a clock edge slower than 60 ps at the pins of any of the 128
instances once your clocks are propagated. With ideal clocks OpenSTA 3.1.0
checked neither pin in run 25, even with ``set_clock_transition`` above the
limit, so judge the limit on your built tree. The view writer gives these
pins the library's ``max_transition`` of about 319 ps, because it does not
turn ``set_max_transition -clock_path`` into a pin limit. ``make handoff``
then sets the mode's clock-path limit on both pins, and a comment in the
header of each model names the script and the value that it replaced. The
models of release 2.0 still give about 319 ps, so with them you must check
the transition at the clock pins yourself.

Latency is the delay of the rising edge from the pin to a clock pin inside the
block, midway between the early and late arrival with 5% OCV, on the
parasitics of the routed layout. Skew is the largest minus the smallest
latency.

.. list-table:: Insertion delay in ps, layout of run 23
   :header-rows: 1

   * - corner
     - ``clk_core`` registers (10,816): min, mean, max
     - skew
     - ``clk_core`` macros (16 pins): min, mean, max
     - ``clk_cfg`` registers (92): min, mean, max
     - skew
   * - SS
     - 244.2, 262.2, 277.5
     - 33.3
     - 184.9, 227.7, 271.2
     - 255.4, 257.3, 260.2
     - 4.8
   * - TT
     - 183.6, 197.0, 210.3
     - 26.7
     - 141.6, 174.4, 207.9
     - 187.1, 188.8, 191.5
     - 4.4
   * - FF
     - 149.4, 160.5, 175.3
     - 26.0
     - 117.3, 144.6, 172.7
     - 146.8, 148.6, 150.8
     - 4.0

The macros' write clock pins make the low end of the macro column and their
read clock pins the high end. The write pins are clocked 75.5 ps ahead of the
registers' mean at SS and 41.6 ps ahead at FF, and the read pins 6.5 to
9.7 ps after it.

Balance your tree to each instance's clock pins with the block's mean
register latency counted as the sink's own delay, because every port budget
counts from that mean. Take it from the hand-off views, whose parasitics are
extracted as sign-off extracts them. There it is 258.5, 194.7 and 159.1 ps
for ``clk_core``, and 256.0, 187.8 and 147.9 ps for ``clk_cfg``, at SS, TT
and FF, which is 0.7 to 3.7 ps below the means of the table above. The skew
at the block's port registers is 14.3 ps for ``clk_core`` at SS against a
sign-off bar of 55.6 ps, and 2.9 ps for ``clk_cfg`` against 111.1 ps.

``clk_cfg``'s registers are clocked 5.0 ps earlier than ``clk_core``'s on
average at SS, 8.2 ps earlier at TT and 11.9 ps earlier at FF. Between any
two registers of the two clocks the offset ranges from -28.6 to +16.0 ps over
the three corners. The block times every path between the two clocks as one
``clk_core`` period with the edges aligned at its pins, so any phase error
between the pins comes straight out of those paths. Keep it within the
uncertainty of the constraints (30 ps for setup, 8 ps for hold).

``make clock-report`` judges each of the 13,212 pins on the clock paths
against the limit at SS, TT and FF in both modes, and fails on any pin over
it. On run 23's layout none is over. The largest transition is 54.4 ps at
SS and 47.3 and 46.2 ps at TT and FF, and the two modes give the same
figures.

.. list-table:: Largest clock transition at SS, layout of run 23
   :header-rows: 1

   * - pins
     - count
     - largest (ps)
     - at
   * - clock ports
     - 2
     - 19.9
     - ``clk_core``
   * - tree buffer inputs
     - 1,004
     - 54.4
     - ``clkbuf_leaf_0__011441_/A``
   * - clock gate inputs
     - 139
     - 54.0
     - ``u_tags.g_entry[0].u_region_gate.u_cell/CLK``
   * - register clock pins
     - 10,908
     - 43.8
     - ``u_load0.out_status[1]$_DFF_P_/CLK``
   * - macro clock pins
     - 16
     - 24.7
     - ``g_bank[0].u_bank.u_high/wclk``
   * - tree cell outputs
     - 1,143
     - 50.2
     - ``clkbuf_2_0__f__011425_/Y``

In scan shift your test controller drives both clock pins at 100 MHz with
aligned edges.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through a synchronizer in their domain. Each must stay low for at least 8
cycles of its clock (Vanth-STB interface, section Resets). The block
forces its ready and valid outputs to 0 from the fall of the pin, so you must
reset the load-store unit, the L1D and the tag cache from the same
``rst_core_n``, and the AXI4-Lite master from the same ``rst_cfg_n``.
Otherwise they may capture a valid that changes inside their setup window.

A reset of ``clk_core``'s domain alone drops every buffered store and every
load in flight and keeps the configuration registers. A reset of
``clk_cfg``'s domain alone returns the configuration registers to their reset
values and drops an AXI4-Lite transfer in progress, while the buffered stores
drain as before. The release of each reset pin is timed with 40% of its
clock's period outside the block (444 ps for ``rst_core_n``, 889 ps for
``rst_cfg_n``).

Interfaces
----------

Each budget below is the specification's. An input delay is the time after the
rising edge at which your logic delivers the input, and an output delay is the
time before the next edge at which your logic needs the output. Hold budgets
are 0 on every port. The block's figures are the worst slack through each group
of ports with those budgets, in functional mode. An input may arrive up to the
setup slack later than its budget, and an output is ready that much earlier.

.. list-table:: Port budgets and slack in ps, layout of run 23
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup slack, SS
     - hold slack, FF
   * - store inputs
     - ``clk_core``
     - input 450
     - 211.1
     - 18.8
   * - ``st_ready``, ``st_empty``
     - ``clk_core``
     - output 450
     - 351.3
     - 60.6
   * - load pipe 0, 1
     - ``clk_core``
     - input 555
     - 251.2, 260.5
     - 24.8, 22.5
   * - forwarded data 0, 1
     - ``clk_core``
     - output 500
     - 226.2, 167.0
     - 29.2, 29.5
   * - ``dr_ready``
     - ``clk_core``
     - input 500
     - 112.4
     - 43.6
   * - line drain outputs
     - ``clk_core``
     - output 445
     - 178.3
     - 29.0
   * - ``tg_ready``
     - ``clk_core``
     - input 500
     - 147.1
     - 20.1
   * - tag drain outputs
     - ``clk_core``
     - output 390
     - 187.5
     - 28.3
   * - AXI4-Lite inputs
     - ``clk_cfg``
     - input 1,000
     - 873.2
     - 12.3
   * - AXI4-Lite outputs
     - ``clk_cfg``
     - output 1,000
     - 969.2
     - 42.5
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - ``clk_core``
     - input 444
     - 357.1
     - 9.9
   * - ``scan_out``
     - ``clk_core``
     - output 444
     - 447.4
     - 34.9
   * - resets
     - own clock
     - input 444, 889
     - 302.8
     - not timed

These figures come from the clock report on the flow's parasitics. Hold is
worst at FF on every group except the scan inputs, which have 7.5 ps at TT.
Sign-off extracts the parasitics again and finds the worst hold of the block
at the scan inputs too, 6.7 ps at TT from ``scan_in[4]`` to the scan input of
``u_cfg.bresp_error``.

The load pipes must never present the same granule offset (address bits 5:4)
in one cycle, which is the L1D's bank rule. A load answered with retry
must be replayed with ``ldN_replay`` at 1. The stated throughput (one store
and two load lookups per cycle, one line and one tag line every four cycles)
was measured under the rotating load pattern of the Vanth-STB interface,
section Bank sharing, in which each bank is free in two cycles of four. Under
other patterns the drain can take a bank from a load, and the line rate then
depends on the share of replayed loads.

The drains never wait for ready before raising valid, but the line rate of one
line every four cycles holds only while ``dr_ready`` and ``tg_ready`` are 1 in
the cycle in which valid rises. With ready raised one cycle after valid, each
beat takes two cycles and a tagged line six (Vanth-STB interface, section Tag
drain). The budgets leave no room for ready to follow valid within a cycle,
because the block may deliver valid as late as 666 ps after the edge, and ready
must be back by 500 ps. Drive ready from a register that is 1 whenever you can
take a beat. The L1D and the tag cache must also apply a beat that they accept
in cycle ``d`` to every load presented in cycle ``d`` or later, and apply beats
in the order in which they accept them.

Power and IR drop
-----------------

The workload power below is the bench's sustained workload run (one store and
two loads every cycle, lines draining), on the netlist of the layout, with the
activity of run 23's sign-off. Each macro counts its Liberty power plus the
2.5 mW of the specification. The macros have a typical view only, so every
figure that includes them is an estimate. The typical corner gives 71.32 mW
here against sign-off's 71.40 mW.

.. list-table:: Workload power in mW, layout of run 23
   :header-rows: 1

   * - corner
     - total (estimate)
     - cells
     - macros, Liberty and 2.5 mW each (estimate)
     - leakage (estimate)
     - cell leakage
   * - SS, 0.63 V, 100 C
     - 70.18
     - 10.31
     - 59.87
     - 1.925
     - 0.894
   * - TT, 0.70 V, 25 C
     - 71.32
     - 11.45
     - 59.87
     - 1.130
     - 0.099
   * - FF, 0.77 V, 0 C
     - 74.75
     - 14.88
     - 59.87
     - 1.086
     - 0.055

For 128 instances this is about 9.1 W at TT under the workload, of which
7.7 W is the macros' estimate.

The specification allows 2% static drop per rail, and the plan shares it
equally between the block and your grid above the M9 straps (Vanth-STB plan,
section Floorplan). At the typical workload power, with ideal supplies at
every strap, run 23's sign-off measured the drops below. Both rails are
within the block's share, so your grid may drop 1% (7.0 mV at 0.70 V) on
each. Both figures rest on the macros' power estimate.

.. list-table:: Static drop, layout of run 23
   :header-rows: 1

   * - rail
     - block share
     - block's drop
     - worst place
   * - ``VDD``
     - 1%
     - 0.63% (4.42 mV)
     - macro ``g_bank[1].u_bank.u_high``
   * - ``VSS``
     - 1%
     - 0.60% (4.17 mV)
     - macro ``g_bank[1].u_bank.u_high``

Scan
----

The block has full scan with eight chains, stitched by location and ordered
again by clock leaf cluster once the clock tree is built. The four
synchronizer flops with asynchronous clear and the 80 spare flops are left
out. One lockup latch (``scan_lockup_0``, in chain 4) separates the flops of
the two clocks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, from ``scan_in[k]`` to ``scan_out[k]``
   * - lengths
     - 1,362 flops in chain 0, 1,363 in chains 1 to 7
   * - polarity
     - chain 0 shifts its data out as shifted in, chains 1 to 7 invert it
   * - shift
     - 100 MHz on both clock pins, edges aligned
   * - ``scan_en``
     - 1 to shift, which selects every flop's scan input and opens every
       clock gate
   * - ``scan_mode``
     - 1 in every test mode, which holds both synchronized resets inactive
   * - functional mode
     - ``scan_en`` and ``scan_mode`` at 0

``make scan-shift`` shifted a random pattern through all eight chains of the
layout's netlist with these lengths and polarities. In shift the block has
4.69 ns of setup slack at SS and 6.7 ps of hold slack at TT (run 23's
sign-off).

Spare cells
-----------

The block carries 960 spare cells, so that a change after tape-out can be
made in the metal and via layers alone, with every base-layer shape kept.
They stand in 80 clusters of 12 cells on a grid of 8 columns by 10 rows over
the core, 16.05 um apart east to west and 16.82 um apart south to north. The
grid keeps a spare of each kind within 20.0 um of every logic cell, measured
between cell centres along the routing grid, and the design figures measure
that distance on the final layout.

.. list-table:: Spare cells, layout of run 23
   :header-rows: 1

   * - kind
     - master
     - cells
     - largest distance from a logic cell (um)
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 80
     - 17.9
   * - ``icg``
     - ``ICGx1_ASAP7_75t_L``
     - 80
     - 16.8
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_L``
     - 160
     - 16.5, 16.4
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 80
     - 16.4
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 80
     - 16.7
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 80
     - 17.0
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - 80
     - 17.3
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 80
     - 17.6
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 80
     - 18.1
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 80
     - 18.6
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 80
     -

A cluster is named by its grid column and row, two digits each and counted
from the south-west corner of the core, and its cells are
``spare_<col>_<row>_<kind>``. Every input of the cluster, the flop's clock
and the clock gate's ``CLK``, ``ENA`` and ``SE`` included, is on the
cluster's tie net ``spare_<col>_<row>_tielo``, and every output is open. The
spare flops are on no clock net and in no scan chain. The spares are fixed,
and no repair or resize of the flow touches them. They add 115.5 um2 of
cells, which raise the starting utilization from 46.0% to 46.6% and the
final one from 49.7% to 50.2%.

The spare map of the hand-off (``vanth_stb_spares.csv``, written by ``make
spare-map``) has one row for each spare, the tie first in each cluster. The
script writes no map when a spare has lost its tie or drives a net, unless a
change's use list names that spare (see below).

.. list-table:: Columns of the spare map
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - instance name, as in the netlist and DEF
   * - ``master``
     - library cell
   * - ``kind``
     - kind of the table above
   * - ``cluster``
     - grid column and row (``<col>_<row>``)
   * - ``x_um``, ``y_um``
     - placed origin of the cell in um from the block origin, as in the DEF
   * - ``orientation``
     - the row's orientation (``N`` or ``FS``)
   * - ``tie_net``
     - the cluster's tie net
   * - ``tie_cell``
     - the cluster's ``TIELOx1`` cell
   * - ``state``
     - ``free``, ``used`` or ``tie`` (only with a use list)
   * - ``nets``
     - each pin of a used spare on a net, as ``A=net B=net Y=net`` (only
       with a use list)

After a metal-only change, the spares that it uses are named in a use list,
a CSV file with the header ``instance,pin,net`` and one row for every pin of
every used spare, inputs and outputs, the flop's ``CLK``, ``D``, ``SE``,
``SI`` and ``QN`` included, each with the net that the pin is on in the
changed layout. You pass it to the spare map and the design figures as
``SPARE_USE=FILE``. A used spare's pin must then be on its listed net, and a
pin that the list does not name stays as in release 2.0 (an input on the
tie net, an output open). Every free spare is checked as before. A row that
names no spare, a tie cell, a pin that the cell lacks or a net that differs
from the layout fails both checks, so the list and the layout must agree
both ways. With a list, the design figures count the free spares of each
kind, list the used ones, and also report the distance from every logic
cell to the nearest free spare of each kind. That distance is not held to
the grid's 20 um bound, which the grid as placed still meets.

A metal-only change is made by ``make eco-layout ECO_NAME=NAME`` on the
rebuilt layout of the release before it, as release 2.1 was (Vanth-STB plan,
section Metal-only changes):

1. The change's RTL is synthesized on a copy, and each register whose next
   state changed is mended at the nearest input pin of the layout's logic
   that can take the new function of at most four signals.
2. Synthesis maps each function onto the spare masters, and each gate takes
   the nearest free spare to its logic within 20 um. The patched layout is
   proved equal to the changed RTL's netlist before wiring.
3. A new register takes a spare flop on the leaf net of the register beside
   it and goes into that register's scan chain. A register with an enable
   of its own stops the change, because its clock gate would hang on a
   trunk net. Logic beyond 20 um reads it through an x2
   spare inverter.
4. The pins that leave a net lose their via, the new nets and branches are
   routed on M2 and M3 with every other wire held, and the result is checked
   against the start layout, extracted and streamed.
5. The use list is written, and the spare map, design figures and scan shift
   take it.

Only wires and vias change, so the base layers, the pins and the abstract
stay those of release 2.0. At the 20 um bound each wire to or from a spare
adds about 3.7 fF, which costs 10 to 14 ps at SS on the x2 cells and 17 to
21 ps on the x1 gates (Vanth-STB plan, section Grid). The spares suit a
change of a few gates and registers near one another. A change the size of
release 1.1's does not fit them and needs new cells in the base layers.

Estimates
---------

The SRAM macros have a typical-only view, timed with a 10% derate at every
corner. These figures rest on it and are estimates:

- the timing of every path through a macro, among them the forwarded data
  and the line drain data
- the models' minimum period of ``clk_core`` (1,017.7 ps at SS), which rests
  on a path into a macro's read address with 93.3 ps of slack at SS
- the latency at the macro clock pins at SS and FF, which depends on the
  macros' pin capacitance
- the macros' power and leakage, and so the power totals and the static drop

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the final
layout and then checks them with ``make check-views``, which reads them as
they stand and rebuilds nothing. The check compares the abstract's die,
pins, edges, supply pins and open M7 stripes with the layout and the start
layout, and checks every port and clock of each timing model, the rules
report and the spare map's count. Both clock pins of every model must carry
the clock-path transition limit of the hand-off constraints of its mode. On
run 23's layout it passed on all 14 views, and again in run 25 with the
clock limit set on the models.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - what it is for
   * - routed layout
     - ``vanth_stb.gds``
     - the die's GDS merge
   * - abstract
     - ``vanth_stb.lef``
     - placing and routing the core: supply pins on M9, obstructions on M1 to
       M7 and over the block's M8 straps, the die equal to the frozen outline,
       and the reserved M7 stripes left open
   * - timing models, functional mode
     - ``vanth_stb_func_ss.lib``, ``vanth_stb_func_tt.lib``,
       ``vanth_stb_func_ff.lib``
     - timing the core in mode ``func``
   * - timing models, scan shift
     - ``vanth_stb_shift_ss.lib``, ``vanth_stb_shift_tt.lib``,
       ``vanth_stb_shift_ff.lib``
     - timing the core in mode ``shift``, scan ports included
   * - netlist
     - ``vanth_stb.v``
     - flat timing, gate-level simulation and LVS of the core
   * - parasitics
     - ``vanth_stb.spef``
     - flat timing with ``read_spef -path``
   * - constraints, functional mode
     - ``vanth_stb_func_ss.sdc``, ``vanth_stb_func_tt.sdc``,
       ``vanth_stb_func_ff.sdc``
     - the block's constraints in mode ``func`` at each corner, standing
       alone
   * - constraints, scan shift
     - ``vanth_stb_shift_ss.sdc``, ``vanth_stb_shift_tt.sdc``,
       ``vanth_stb_shift_ff.sdc``
     - the block's constraints in mode ``shift`` at each corner, standing
       alone
   * - rules report
     - ``vanth_stb_rules.txt``
     - clock-trunk layers with every pin-access wire below a net's layers
       listed, reserved M7 stripes and padding on the routed layout
   * - spare map
     - ``vanth_stb_spares.csv``
     - the spare cells for a metal-only change (see Spare cells)

Each timing model is written in a separate session, with one corner loaded,
from the functional or shift constraints without their driving cells. ``make
compare-models`` times each model against flat timing of the hand-off
netlist and parasitics, port group by port group, with the constraints'
derates on both. On run 23's views input setup and hold agreed within
0.6 ps and clock to output within 1.0 ps. Allow for two things when you use
the models:

- The models' delay arcs carry no derate, while their setup and hold arcs
  already hold the block's derated paths. Apply the core's 5% cell derate to
  the block's cell as to any other cell, as the comparison does.
- The models turn each reset input into a setup arc against its clock and
  credit it with the synchronizer's clock latency, 226.3 ps at SS. The
  block's constraints bound the reset with a maximum delay that gives no such
  credit, so time the reset pins flat if you keep that bound.

No port reaches a macro without a register between them, so no port arc
rests on the macros' typical-only view.

The hand-off constraints stand alone and source no file, so you can read
them with ``read_sdc`` together with the hand-off netlist and parasitics.
Each file names one register clock pin per clock as the ``-reference_pin``
of every budget: the register nearest the mean latency given under Clocks at
the file's corner, found in a timer session with that corner alone loaded,
as sign-off times each corner alone. On release 3.0's layout (runs 29 and
30) these are, for ``clk_core``,
``u_store.g_bank[3].bank_mask[2]$_DFF_P_/CLK`` at SS,
``u_store.g_bank[2].bank_data[112]$_DFF_P_/CLK`` at TT and
``u_drain.g_slot[0].g_granule[1].data[1]$_DFF_P_/CLK`` at FF, and for
``clk_cfg``, ``u_cfg.w_data[5]$_DFF_P_/CLK`` at SS and TT and
``u_cfg.w_data[14]$_DFF_P_/CLK`` at FF. The header of each file gives its
corner's mean latency and names the layout that the registers were found
on. The pins exist in the flat netlist only, so with the timing models you
count the budgets from the block's clock pin plus that mean. The parasitics
are extracted from the routed DEF with the kit's wire and via resistances,
as sign-off extracts them.

Before timing the shift mode, drop the condition ``(ENA) + (!ENA * SE)``
from the clock-gate cells of the kit's SEQ libraries, as sign-off does. With
``scan_en`` held at 1 the timer cannot decide it and drops every register
behind a gate.

``make check-views`` also times these views in fresh OpenSTA sessions, SS
for setup and FF for hold, each with its corner's constraints, and holds
each port item of a sign-off run on the same layout to within 1 ps. For
release 3.0's layout (run 30) that run was ``signoff run
signoff/vanth_stb.toml --only slack`` (signoff 1.6d), made by ``make
handoff``. The worst setup and hold paths of both modes end inside the block
and have no port item.

.. list-table:: Port slack in ps, sign-off against the hand-off views, release 3.0 (run 30)
   :header-rows: 1

   * - check, mode, corner
     - port
     - sign-off
     - hand-off views
     - difference
   * - recovery, func, SS
     - ``rst_core_n``
     - 328.23
     - 328.23
     - -0.00
   * - output setup, func, SS
     - ``dr_data[91]``
     - 222.96
     - 222.96
     - -0.00
   * - output hold, func, FF
     - ``scan_out[4]``
     - 35.24
     - 35.24
     - +0.00
   * - recovery, shift, SS
     - ``rst_core_n``
     - 5661.60
     - 5661.63
     - +0.03
   * - output setup, shift, SS
     - ``tg_tags[62]``
     - 5540.50
     - 5540.45
     - -0.05
   * - output hold, shift, FF
     - ``scan_out[4]``
     - 35.24
     - 35.24
     - +0.00

Changes from release 1.1
------------------------

Release 2.0 replaces release 1.1 without moving a wire. The die, the core,
every signal pin and both supply pins are those of 1.1, shape for shape and
on the same layers. The abstracts of the two releases have the same size and
the same 1,492 pins, the 13 M9 straps of ``VDD`` and of ``VSS`` included, so
you can swap the abstract in place. The block behaves at its ports as release
1.1 does (Vanth-STB interface). ``CTRL.NO_FORWARD``, which release 1.1 added
to release 1.0 as an ECO, is now part of the RTL.

The logic, placement, clock tree and routing inside the outline are built
again. Three changes concern you:

- 960 spare cells for a change in metal alone, and their map in the hand-off
  (see Spare cells).
- The 60 ps transition limit on every clock path, the clock pins included,
  which the timing models of release 2.0 do not carry and those of release
  2.1 do (see Clocks). Release 1.1 set no limit, and its largest clock
  transition was 90.2 ps at SS, at the input of the macros' write root
  buffer.
- A new clock tree and new timing models. The ``clk_core`` tree's root is a
  ``BUFx16f_ASAP7_75t_L`` where 1.1 had a ``BUFx8_ASAP7_75t_SL``.

.. list-table:: Insertion delay in ps, release 1.1 (layout of run 16) / release 2.0 (run 23)
   :header-rows: 1

   * - corner
     - ``clk_core`` registers, mean
     - ``clk_core`` registers, skew
     - ``clk_core`` macros, mean
     - ``clk_cfg`` registers, mean
     - ``clk_cfg`` registers, skew
   * - SS
     - 266.8 / 262.2
     - 30.2 / 33.3
     - 201.0 / 227.7
     - 276.4 / 257.3
     - 5.1 / 4.8
   * - TT
     - 202.6 / 197.0
     - 19.3 / 26.7
     - 156.4 / 174.4
     - 204.0 / 188.8
     - 4.5 / 4.4
   * - FF
     - 167.0 / 160.5
     - 15.1 / 26.0
     - 132.2 / 144.6
     - 161.7 / 148.6
     - 4.0 / 4.0

The tables below compare the hand-off views of release 1.1 (run 21, commit
9acabe2) with those of run 23, as ``make compare-releases
OTHER_VIEWS=FOLDER`` reports them. Every table of the models is read with a
20 ps transition at each input pin and 5 fF on each output pin, the driver
and load of the block's constraints. No tolerance is set for these changes,
so you must time the core again with the 2.0 models in both modes and at
every corner.

.. list-table:: Clock pins, functional mode, 1.1 / 2.0
   :header-rows: 1

   * - figure
     - corner
     - ``clk_core``
     - ``clk_cfg``
   * - pin capacitance (fF)
     - SS, TT, FF
     - 1.07 / 2.50, 1.14 / 2.68, 1.24 / 2.95
     - 1.52 / 1.65, 1.55 / 1.67, 1.60 / 1.72
   * - clock tree latency, early to late (ps)
     - SS
     - 240.6 to 292.7 / 229.8 to 287.4
     - 264.2 to 321.5 / 244.8 to 300.1
   * - mean register latency (ps)
     - SS, TT, FF
     - 261.2, 198.8, 164.3 / 258.5, 194.7, 159.1
     - 275.1, 203.0, 160.9 / 256.0, 187.8, 147.9

.. list-table:: Port groups, functional mode at SS, 1.1 / 2.0 in ps (capacitance in fF)
   :header-rows: 1

   * - ports
     - worst setup
     - worst hold
     - clock to output, min
     - clock to output, max
     - largest input capacitance
   * - ``st_*``
     - 87.2 / 86.9
     - 226.1 / 215.7
     - 383.4 / 396.1
     - 489.4 / 458.5
     - 18.73 / 18.29
   * - ``ld0_*``
     - -23.5 / -11.3
     - 184.8 / 158.6
     -
     -
     - 1.86 / 2.89
   * - ``ld1_*``
     - -31.0 / -19.2
     - 179.9 / 160.0
     -
     -
     - 1.98 / 2.25
   * - ``fw0_*``
     -
     -
     - 353.1 / 341.5
     - 614.5 / 569.6
     -
   * - ``fw1_*``
     -
     -
     - 347.5 / 344.1
     - 596.9 / 624.5
     -
   * - ``dr_*``
     - 176.4 / 195.6
     - 162.6 / 120.8
     - 358.5 / 352.8
     - 614.8 / 664.5
     - 0.50 / 0.52
   * - ``tg_*``
     - 141.8 / 144.5
     - 168.8 / 172.7
     - 363.9 / 353.7
     - 693.4 / 704.5
     - 1.53 / 0.96
   * - ``axi_*``
     - 51.3 / 43.3
     - 209.2 / 195.7
     - 371.6 / 346.6
     - 498.2 / 453.5
     - 1.16 / 1.33
   * - ``scan_*``
     - -73.0 / -33.6
     - 214.1 / 227.0
     - 348.3 / 343.8
     - 431.0 / 402.3
     - 17.01 / 14.93
   * - ``rst_*``
     - -156.2 / -157.8
     -
     -
     -
     - 2.21 / 1.67

The shift models and the other corners move the same way. Over every mode,
corner and group, the earliest clock to output changes by -25.0 to +12.7 ps,
the latest by -51.6 to +50.5 ps, the worst setup by -8.0 to +39.5 ps and the
worst hold by -41.9 to +12.9 ps. The report in
``build/reports/compare_releases.txt`` lists each figure.

Re-time these paths in particular:

- Hold at your registers that capture the block's outputs. The earliest clock
  to output comes up to 25.0 ps sooner at SS and 14.4 ps sooner at FF on
  ``axi_*``, and 5.7 to 11.6 ps sooner at SS on ``fw0_*``, ``tg_*`` and
  ``dr_*``. The earliest latency of the ``clk_core`` tree is about 11 ps
  shorter at every corner, so a core path that held against 1.1 by less than
  that can fail on every instance.
- Setup into the block. At SS the setup requirement grows by 19.2 ps on
  ``dr_ready``, by 12.2 and 11.8 ps on ``ld0_*`` and ``ld1_*`` and by 39.5 ps
  on ``scan_*``.
- Setup at your registers that capture ``dr_*`` and ``fw1_*``. Their latest
  clock to output comes 49.7 and 27.6 ps later at SS.
- The balance of your clock tree. The 2.0 mean register latencies are 2.7 to
  5.2 ps shorter for ``clk_core`` and 13.0 to 19.1 ps shorter for
  ``clk_cfg``.
- The drivers of the clock pins. The stronger root more than doubles the
  capacitance of the ``clk_core`` pin, which adds about 182 fF at SS and
  220 fF at FF to your ``clk_core`` network over the 128 instances. Size the
  drivers for it and for the 60 ps limit.
