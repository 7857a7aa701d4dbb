Vanth-STB integration notes
===========================

Vanth-STB is the store buffer of one core. You place it once per core, 128
times on the die, with the load-store unit and DTLB to its west and the L1D and
tag cache to its east. It is a flat ASAP7 block with eight 64x64 SRAM macros,
closed at 900 MHz on ``clk_core`` and 450 MHz on ``clk_cfg``. The ports and
their cycle behaviour are specified in the Vanth-STB interface, and this page
covers what you need to place, clock, power and time it.

This page describes release 1.1. Its figures were measured on the ECO
layout of run 16 (commit 37435e9), which ``make eco-layout`` makes from the
routed layout of release 1.0 and whose sign-off passed every check except the
record of its figures in the runs table. The last section lists what the ECO
changed. The clock and port figures come from
``make eco-clock-report`` and the power figures from
``make eco-power-report``, both run by ``make eco-checks`` on that layout.
When you rebuild the layout, run both targets again. They rewrite
``build/eco/reports/clock_report.txt`` and
``build/eco/reports/power_report.txt``, whose headers name the layout and the
checkout that made them.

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

Every signal pin sits on the edge that faces the logic it talks to. The
positions below are those of the layout of run 16, unchanged from release
1.0, along the edge from the lower left corner. The pins are placed
before the clock tree is built, so a new clock tree leaves them where they
are. The LEF abstract of the hand-off holds the exact
shapes.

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
horizontal M8 straps, 2.0 um wide on a pitch of 6 um for each net, M7 straps of 0.288 um on tracks 28
(``VDD``) and 52 (``VSS``) of every 64, M5 and M6 straps, and M1 and M2 rails.
Connect your grid to all 26 straps, because the drop figures below assume a
supply at every strap.

A quarter of the M7 tracks are reserved for your own routes, and the block
places no shape in them. They are tracks 0 to 15 of every 64, counted from the
block origin. At the M7 pitch of 0.064 um, with the first track at
x = 0.016 um, stripe k covers the tracks from x = 4.096k + 0.016 to
4.096k + 0.976 um, and 33 stripes cross the block. Place each instance
unmirrored in x (R0 or MX), with its first M7 track on one of your M7 tracks,
so that the stripes fall on whole tracks of yours. The rules report (``make
rules-report``) confirms on every layout that no block shape lies in them.

Clocks
------

``clk_core`` runs at 900 MHz (1.111 ns) and ``clk_cfg`` at 450 MHz.
``clk_cfg`` is ``clk_core`` divided by two in your clock unit, and its rising
edges must be aligned with every second rising edge of ``clk_core`` at the
block's pins. Each pin drives one tree of the block. The ``clk_cfg`` tree is
delayed at its root so that its registers are clocked with those of
``clk_core``. The eight macros are clocked from the ``clk_core`` tree, their
read ports through one root buffer with the registers' mean latency and their
write ports through another that comes about 45 ps earlier at FF, with a
buffer beside every clock pin (Vanth-STB plan, section Clocks and resets). The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each
input, so drive each clock pin at least that strongly.

Latency is the delay of the rising edge from the pin to a clock pin inside the
block, midway between the early and late arrival with 5% OCV, from the
parasitics that the ECO extracts from its routed layout. Skew is the largest
minus the smallest latency.

.. list-table:: Insertion delay in ps, layout of run 16
   :header-rows: 1

   * - corner
     - ``clk_core`` registers (10,816): min, mean, max
     - skew
     - ``clk_core`` macros (16 pins): min, mean, max
     - ``clk_cfg`` registers (92): min, mean, max
     - skew
   * - SS
     - 253.8, 266.8, 284.0
     - 30.2
     - 142.1, 201.0, 259.9
     - 273.0, 276.4, 278.1
     - 5.1
   * - TT
     - 194.4, 202.6, 213.7
     - 19.3
     - 111.2, 156.4, 201.7
     - 201.1, 204.0, 205.6
     - 4.5
   * - FF
     - 159.7, 167.0, 174.7
     - 15.1
     - 94.1, 132.2, 170.3
     - 158.9, 161.7, 162.9
     - 4.0

The macros' write clock pins make the low end of the macro column and their
read clock pins the high end.

Balance your tree to each instance's ``clk_core`` pin with the block's mean
register latency counted as the sink's own delay (266.8 ps at SS, 202.6 ps at
TT and 167.0 ps at FF), because every port budget below is counted from that
mean. The same holds for ``clk_cfg``. The block's own skew at its port
registers is 11.9 ps at SS against a sign-off bar of 55.6 ps (sign-off of
run 16).

``clk_cfg``'s registers are clocked 9.7 ps later than ``clk_core``'s on
average at SS, 1.4 ps later at TT and 5.4 ps earlier at FF. Between any two
registers of the two clocks the offset ranges from -11.0 to +24.3 ps at SS. The block times
every path between the two clocks as one ``clk_core`` period with the edges
aligned at its pins, so any phase error between the pins comes straight out
of those paths. Keep it within the uncertainty of the constraints (30 ps for
setup, 8 ps for hold).

From release 2.0 the constraints of both modes hold every pin of the block's
clock paths, the ``clk_core`` and ``clk_cfg`` pins included, to a transition
of 60 ps at every corner (``set_max_transition 60 -clock_path [all_clocks]``),
and the hand-off constraints carry the same line. Deliver each clock to its
pin within that limit at SS. The block was timed with a ``BUFx2_ASAP7_75t_L``
driving each clock pin, which gives about 20 ps at SS, and each 10 ps more at
a pin delays that whole tree by about 2 ps, which the insertion delay figures
do not include. ``make clock-report`` writes the insertion delay, skew and
slew of both clocks at SS, TT and FF in both modes to
``build/reports/clock_report.txt``, beside release 1.1's figures, and fails
on any clock pin over the limit. Release 1.1 set no limit, and its largest
clock slew was 90.2 ps at SS, at the input of the macros' write root buffer.

In scan shift your test controller drives both clock pins at 100 MHz with
aligned edges.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Each must stay low for at least 8
cycles of its own clock (Vanth-STB interface, section Resets). The block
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

.. list-table:: Port budgets and slack in ps, layout of run 16
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup slack, SS
     - hold slack, FF
   * - store inputs
     - ``clk_core``
     - input 450
     - 211.6
     - 17.5
   * - ``st_ready``, ``st_empty``
     - ``clk_core``
     - output 450
     - 313.9
     - 51.4
   * - load pipe 0, 1
     - ``clk_core``
     - input 555
     - 263.9, 270.1
     - 19.3, 19.5
   * - forwarded data 0, 1
     - ``clk_core``
     - output 500
     - 184.9, 200.1
     - 31.7, 28.6
   * - ``dr_ready``
     - ``clk_core``
     - input 500
     - 118.8
     - 30.8
   * - line drain outputs
     - ``clk_core``
     - output 445
     - 216.7
     - 38.6
   * - ``tg_ready``
     - ``clk_core``
     - input 500
     - 146.3
     - 30.1
   * - tag drain outputs
     - ``clk_core``
     - output 390
     - 201.3
     - 33.9
   * - AXI4-Lite inputs
     - ``clk_cfg``
     - input 1,000
     - 845.2
     - 12.2
   * - AXI4-Lite outputs
     - ``clk_cfg``
     - output 1,000
     - 943.8
     - 36.3
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - ``clk_core``
     - input 444
     - 400.5
     - 15.0
   * - ``scan_out``
     - ``clk_core``
     - output 444
     - 425.5
     - 33.5
   * - resets
     - own clock
     - input 444, 889
     - 287.1
     - not timed

These figures come from the clock report on the ECO's own parasitics.
Sign-off extracts its own and finds the worst hold of the block at an
AXI4-Lite input, 11.6 ps at FF (``axi_wdata[15]``).

The load pipes must never present the same granule offset (address bits 5:4)
in one cycle, which is the L1D's own bank rule. A load answered with retry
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
two loads every cycle, lines draining), on the netlist of the ECO layout,
with the activity of the sign-off run on that layout. Each macro counts its
Liberty power plus the 2.5 mW of the specification. The macros have a typical
view only, so every figure that includes them is an estimate. The typical
corner gives 71.39 mW here against sign-off's 71.46 mW.

.. list-table:: Workload power in mW, layout of run 16
   :header-rows: 1

   * - corner
     - total (estimate)
     - cells
     - macros, Liberty and 2.5 mW each (estimate)
     - leakage (estimate)
     - cell leakage
   * - SS, 0.63 V, 100 C
     - 70.21
     - 10.34
     - 59.87
     - 1.895
     - 0.864
   * - TT, 0.70 V, 25 C
     - 71.39
     - 11.52
     - 59.87
     - 1.126
     - 0.094
   * - FF, 0.77 V, 0 C
     - 74.85
     - 14.98
     - 59.87
     - 1.084
     - 0.053

For 128 instances this is about 9.1 W at TT under the workload, of which
7.7 W is the macros' estimate.

The specification allows 2% static drop per rail, and the plan shares it
equally between the block and your grid above the M9 straps (Vanth-STB plan,
section Floorplan). At the typical workload
power, with ideal supplies at every strap, the sign-off of run 16 measured the
drops below. Both rails are within the block's share, so
your grid may drop 1% (7.0 mV at 0.70 V) on each. Both figures rest on the
macros' power estimate.

.. list-table:: Static drop, layout of run 16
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
again by clock leaf cluster once the clock tree is built. The only
flops left out are the four synchronizer flops with asynchronous clear. One
lockup latch (``scan_lockup_0``, chain 4) sits where a chain passes from
``clk_cfg`` flops to ``clk_core`` flops.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, from ``scan_in[k]`` to ``scan_out[k]``
   * - lengths
     - 1,362 to 1,364 flops
   * - shift
     - 100 MHz on both clock pins, edges aligned
   * - ``scan_en``
     - 1 to shift, which selects every flop's scan input and opens every
       clock gate
   * - ``scan_mode``
     - 1 in every test mode, which holds both synchronized resets inactive
   * - functional mode
     - ``scan_en`` and ``scan_mode`` at 0

In shift the block has 4.71 ns of setup slack at SS and 11.6 ps of hold slack
at FF (sign-off of run 16).

Estimates
---------

The SRAM macros have a typical-only view, timed with a 10% derate at every
corner. These figures rest on it and are estimates:

- the timing of every path through a macro, among them the forwarded data and
  the line drain data
- the latency at the macro clock pins at SS and FF, which depends on the
  macros' pin capacitance
- the macros' power and leakage, and so the power totals and the static drop

Hand-off views
--------------

``make eco-handoff`` writes the views below into ``build/handoff`` from the
ECO layout, and ``make eco-check-views`` checks them against that layout
without building anything: the abstract's die, pins, edges, supply pins and open M7
stripes, and every port and clock of each timing model.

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
   * - constraints
     - ``vanth_stb_func.sdc``, ``vanth_stb_shift.sdc``
     - the block's constraints in each mode, standing alone
   * - rules report
     - ``vanth_stb_rules.txt``
     - clock-trunk layers, reserved M7 stripes and padding on the routed
       layout

Each timing model is written in a session of its own, with one corner loaded,
from the functional or shift constraints without their driving cells. Run 10
compared every model with flat timing of the final netlist and parasitics, port
group by port group (``make compare-models``). Repeated on the views of the
layout of run 16 (``make eco-compare-models``), input setup and hold agreed
exactly and clock to output within 0.8 ps, with two exceptions that you must
allow for:

- The models' delay arcs carry no derate, while their setup and hold arcs
  already hold the block's derated paths. Apply the core's 5% cell derate to
  the block's cell as to any other cell. Without it, clock to output was up
  to 32 ps optimistic in run 10.
- The models turn each reset input into a setup arc against its clock and
  credit it with the synchronizer's clock latency (235 ps at SS). The block's
  constraints bound the reset with a maximum delay that gives no such credit,
  so time the reset pins flat if you keep that bound.

No port reaches a macro without a register between them, so no port arc rests
on the macros' typical-only view, and on the layout of run 16 the models'
minimum period of ``clk_core`` rests on a register path too.

The hand-off constraints stand alone and source no file, so you can read
them with ``read_sdc`` together with the hand-off netlist and parasitics. Each
port budget counts from the mean register latency of its clock. The hand-off
copy names one register clock pin per clock as the ``-reference_pin`` of every
budget, the register nearest that mean at SS, TT and FF together, so the
timer takes the right latency at whichever corner you load. On the layout of
run 16 these are ``u_lines.g_entry[9].held[1]$_DFF_P_/CLK`` for
``clk_core`` (mean 261.2, 198.8 and 164.3 ps at SS, TT and FF) and
``u_cfg.watermark_q[2]$_DFFE_PP_/CLK`` for ``clk_cfg`` (275.1, 203.0 and
160.9 ps). The header of each file names the layout that they were measured
on. The pins exist in the flat netlist only, so with the timing models you
count the budgets from the block's clock pin plus that mean. The parasitics
are extracted from the routed DEF with the kit's wire and via resistances, as
sign-off extracts them.

Before timing the shift mode, drop the condition ``(ENA) + (!ENA * SE)``
from the clock-gate cells of the kit's SEQ libraries, as sign-off does. With
``scan_en`` held at 1 the timer cannot decide it and drops every register
behind a gate.

``make eco-check-views`` times these views in fresh OpenSTA sessions, SS for
setup and FF for hold, and holds each port item of the sign-off run to within
1 ps. For the layout of run 16 the run was ``signoff run
signoff/vanth_stb_no_forward.toml --only slack`` (signoff 1.6d), made by
``make eco-handoff``.

.. list-table:: Port slack in ps, sign-off run against the hand-off views, layout of run 16
   :header-rows: 1

   * - check, mode, corner
     - port
     - sign-off
     - hand-off views
     - difference
   * - recovery, func, SS
     - ``rst_core_n``
     - 295.44
     - 295.81
     - +0.37
   * - output setup, func, SS
     - ``fw0_data[92]``
     - 215.51
     - 215.13
     - -0.38
   * - hold, func, FF
     - ``axi_wdata[15]``
     - 11.60
     - 11.64
     - +0.04
   * - output hold, func, FF
     - ``fw1_data[42]``
     - 40.20
     - 40.16
     - -0.05
   * - recovery, shift, SS
     - ``rst_core_n``
     - 5628.80
     - 5629.21
     - +0.41
   * - output setup, shift, SS
     - ``tg_addr[12]``
     - 5518.80
     - 5518.38
     - -0.42
   * - hold, shift, FF
     - ``axi_wdata[15]``
     - 11.60
     - 11.64
     - +0.04
   * - output hold, shift, FF
     - ``fw1_data[42]``
     - 40.20
     - 40.16
     - -0.05

Changes from release 1.0
------------------------

Release 1.1 adds ``CTRL.NO_FORWARD`` (bit 1), with which software makes the
block retry every load that it could answer from its entries (Vanth-STB
interface, section Refusing to forward).

The change was made as a functional ECO on the routed layout of release 1.0.
It adds 70 cells (67 gates and 3 registers) in fill sites beside their loads,
with 57 fill cells in the gaps left over, and removes 8 gates that the patch
leaves dead and the 94 fill cells under the new cells. It swaps 12 cells of
1.0 on the new path from LVT to SLVT in their own footprint, and routes 279
nets again. No cell of 1.0 moves. The outline, pins and M8 and M9 straps are
those of 1.0, and the clock tree gains only the three new sinks. The three new
registers are scan flops on existing clock leaves, which makes chains 2, 3
and 4 one flop longer.

The block has no spare cells, so a change after tape-out cannot be made in
metal alone. The new cells of this ECO sit in fill sites, which changes the
base layers as well.

.. list-table:: Release 1.0 (run 13) against release 1.1 (run 16)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst setup slack, SS
     - +81.0 ps
     - +26.9 ps, ``u_load0.look_address[5]`` to ``u_load0.match_retry``
   * - worst hold slack, FF
     - +11.7 ps
     - +11.6 ps, ``axi_wdata[15]`` to ``u_cfg.w_data[15]``
   * - placed cells, cell area
     - 58,315, 8,691 um2
     - 58,377, 8,697 um2
   * - scan chain lengths
     - 1,362 to 1,363 flops
     - 1,362 to 1,364 flops

The hand-off changes too. Its constraints now stand alone instead of sourcing
a file of the sign-off tool, and its parasitics are extracted with the kit's
wire and via resistances, as sign-off extracts them (see Hand-off views).
