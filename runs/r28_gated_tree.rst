Run 28: release 3.0's clock tree with gated macro branches
=========================================================

Release 3.0 gates each bank's read and write clocks (``stb_sram_bank``, one
``ICGx1`` for each port of a bank, two macros on each gate). This run builds
the tree for it. ``make synth THREADS=8`` gave 51,761 cells with 147 clock
gates, and ``make final`` on commit 32142d9 built the layout from
synthesis. It came out byte for byte the same with the flow at 8 and at 4
threads. The final DEF has SHA-256
``62aae5924ab9d18e...``. ``signoff run signoff/vanth_stb.toml --only timing -j 4``
timed it, and ``make clock-report`` read its clock pins.

Macro branches
--------------

The tree step takes the eight gates off the register clock together with
the macros' clock pins, so that the tree builder neither balances them nor
builds under them. Once the tree stands, each gate drives a BUFx16f beside
it, which drives a BUFx16f beside each of its bank's two clock pins, with a
repeater on a wire longer than 45 um. A port's four gates hang on one net of
the register tree. The flow tries every net driven within 50 um of the
macros' clock pins in three ways (the gates beside the net's driver, or in
the middle of the pins hung straight on the net or behind a root buffer),
builds each, and keeps the one whose pins come nearest the target at FF
with no branch pin over the 50 ps build target at SS.

The read pins were aimed at the registers' mean and the write pins 75 ps
ahead of it. The read gates went behind a root on ``clknet_leaf_0``, and
the write gates beside the driver of ``clknet_1_0__f``, the tree's first
branch, which reaches the middle of the block 45 to 50 ps after the clock
pin at FF. These placements of the write branch were tried on this run's
placement, at the tree step's estimate:

.. list-table:: Write branch tried at the tree step (FF, ps)
   :header-rows: 1

   * - gates
     - tap
     - write lead
     - why it fell short
   * - in the channel beside each bank, one buffer for both pins, root in
       the middle of the channel
     - ``clknet_1_0__f``
     - 26
     - 100 ps from the tap to the pins, 61 ps of slew at the far pin
   * - in the channel with a buffer at each pin, root in the middle of the
       channel
     - far end of ``clknet_0``
     - 32
     - 84 ps of slew at the root's input
   * - in the channel, root beside the tree's root buffer at the clock pin,
       two repeaters up to the channel
     - ``clknet_0``
     - 0.7
     - the 131 um wire took 67 ps through its repeaters
   * - beside the tap, each bank's wire repeated every 60 um
     - ``clknet_1_0__f``
     - 43.5
     - gate, buffer, repeater and pin buffer take 60 to 90 ps
   * - beside the tap, repeated every 45 um (chosen)
     - ``clknet_1_0__f``
     - 45.8
     - as above
   * - in the middle of the pins, straight on the tap
     - ``clknet_1_0__f``
     - 50.0
     - 56 ps of slew on the first branch's own pins, over the build target

A last repeater in the middle of each bank's two pins, in place of one
halfway along, was also tried. It put the write pins 4 ps later and 61 ps
of slew on the repeaters' inputs, so the search took the write gates off
``clknet_1_0__f`` and the lead fell to 0.8 ps. It was not kept.

On the final layout the write lead is 48.4 ps at FF, short of the 50 ps
asked. The registers reach 162.0 ps on average and the write pins 101.4 to
120.9 ps. The read pins come 12.3 ps ahead of the registers.

.. code-block:: text

   cts finish: macro rclk ports at 169.6 ps at the fast corner, target 171.6 ps, gates on clknet_leaf_0_clk_core through a root, largest slew 41.7 ps
   cts finish: macro wclk ports at 129.0 ps at the fast corner, target 99.8 ps, gates on clknet_1_0__f_clk_core beside it, largest slew 42.6 ps

Capture gates and hold repair
-----------------------------

After the tree is built, the capture gate of each pair that exchanges short
paths hangs on its launch gate's branch, on the launch gate's clock net or a
net above it, whichever brings its registers' mean arrival at FF nearest the
launch registers'. Hung on the launch gate's own net, ``u_dr_gate``'s 618
registers came 32 ps later than before, because the builder had given it a
deeper tree below, so the level is chosen by arrival. The drain output gate
went to ``clknet_2_1__f`` (2.7 to 0.8 ps from its launch registers) and the
first store write gate to ``u_in_gate``'s net (5.1 to 2.1 ps). The other
store write gates and both ``u_out_gate`` kept their nets, since no level of
the launch branch came nearer. The tree's own repair then evened the tree
out. No macro root or gate hangs on a net that feeds a capture gate, and the
builder picks its own root buffer.

With hold repaired at the tree step as before, the tree step inserted 1,171
hold buffers and global routing 777 more. The routed clock moves each
register by a few ps (standard deviation 2.6 ps at FF), so the endpoints
repaired to the 12 ps margin at the tree step took a second round of
buffers. Hold is now repaired once, after global routing, which gave 1,699.

``make hold-skew-trace`` on the final layout then named a pair that 2.1 did
not have: the store's skid registers launch into ``u_in_gate``'s registers
7.5 ps before these are clocked (84 endpoints under the margin), because the
first store write gate hung on ``u_in_gate``'s net and the tree's repair
came after the pairs were set. A third attempt set the pairs after the
macro branches and the repair, in two rounds, with the skid gate's pair
ahead of ``u_in_gate``'s. The ``clk_core`` endpoints under the margin at the
tree step fell from 177 to 64, but ``u_in_gate`` and three store write gates
went onto the skid gate's net, which made the skid registers later. They
capture the store's input ports, so the port endpoints rose from 391 to 461
and the layout took 2,183 hold buffers (1,307 of them on port paths). It was
not kept.

.. list-table:: Hold buffers after global routing, by the flow's report
   :header-rows: 1

   * - attempt
     - all
     - ports
     - scan
     - macro
     - ``clk_core``
     - between
   * - pairs set after the tree, hold repaired at the tree step and again
     - 1,948
     - 667
     - 97
     - 457
     - 708
     - 19
   * - the same, hold repaired once after global routing (kept)
     - 1,699
     - 757
     - 94
     - 235
     - 605
     - 8
   * - pairs set last in two rounds, skid gate's pair added
     - 2,183
     - 1,307
     - 88
     - 254
     - 524
     - 10

Release 2.1 against 3.0
-----------------------

Release 2.1's figures are those of run 23's layout, which 2.1 keeps apart
from 29 nets on M1 to M3 (runs 25 and 26). The hold buffers by class, the
write lead and the register skew come from ``make hold-skew-trace`` on both
final layouts with their own extraction, each buffer taking the class of
the worst hold path through it at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0 (this run)
   * - hold buffers, tree step, after global routing
     - 1,009, 2,277
     - 8, 1,699 (none added later)
   * - of these: ports, scan, macro, ``clk_core``, between the clocks
     - 702, 114, 214, 1,247, 0
     - 783, 94, 235, 577, 10
   * - endpoints under the 12 ps margin at the tree step, before hold repair
     - not recorded
     - 879 (391 ports, 256 macro, 177 ``clk_core``, 50 scan, 5 between)
   * - write lead, FF
     - 41.6 ps
     - 48.4 ps (59.7 at TT, 79.9 at SS)
   * - ``clk_core`` register skew, SS, TT, FF
     - 33.3, 26.7, 26.0 ps
     - 42.7, 25.9, 23.2 ps
   * - worst setup, SS, func and shift
     - +94.1 ps, +4,686.0 ps
     - +120.4 ps, +4,683.3 ps
   * - worst hold, SS, TT and FF, func and shift
     - +11.1 (2.0), +6.6 and +8.0 ps
     - +6.9, +12.4 and +7.7 ps
   * - largest clock slew, SS (limit 60 ps)
     - 54.4 ps
     - 58.9 ps, at ``clkbuf_leaf_4__011447_/A`` in a gated tree
   * - largest slew at a macro gate's clock pin, at a macro clock pin, SS
     - no macro gates, not recorded
     - 29.5 ps (flow), 23.0 ps
   * - cell area, spares included, taps, fill and macros left out (limit
       8,864.9 um2)
     - 8,864.9 um2, 141.5 of it hold buffers
     - 8,832.6 um2, 109.8 of it hold buffers
   * - routed wire length
     - 517,402 um
     - 518,096 um

The timing group of the sign-off passed all eight of its checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 584 s
   PASS  slack        42 of 42 items passed, 586 s
   PASS  clocks       16 of 16 items passed, 1433 s
   figures: period_ns=1.111 setup_slack_ns=0.12039 hold_slack_ns=0.006854 timed_endpoints=48454 exceptions=12 excepted_endpoints=16 max_delays_ns=13.333
   SIGNOFF PARTIAL vanth_stb (not signed off): 8 passed; not run: lock, design, bench, ...

The worst setup path now runs from ``u_load1.look_address[23]`` to
``u_load1.match_older_mask[2]``. The read address paths into the macros,
2.1's worst at +94.1 ps, no longer carry hold buffers, though the read pins
come 12 ps ahead of the registers. The worst hold is a scan input port at
SS and a configuration register at FF.

Gate enables
------------

Every gate's enable meets setup at SS and hold at FF in the functional mode,
on the flow's timer at each step (ps). A read gate's clock comes 90 to
100 ps ahead of the registers at SS and its enable is combinational from
match-stage and drain-slot registers, so it keeps less.

.. list-table::
   :header-rows: 1

   * - gate
     - setup, tree step
     - setup, global route
     - setup, final
     - hold FF, final
     - clock slew SS, final
   * - ``g_bank[0]`` read
     - 288.7
     - 258.2
     - 279.7
     - 147.9
     - 26.8
   * - ``g_bank[1]`` read
     - 281.6
     - 249.6
     - 270.9
     - 148.3
     - 26.7
   * - ``g_bank[2]`` read
     - 257.9
     - 252.7
     - 262.4
     - 147.4
     - 26.7
   * - ``g_bank[3]`` read
     - 277.9
     - 274.9
     - 285.6
     - 157.4
     - 26.7
   * - ``g_bank[0]`` write
     - 538.7
     - 533.6
     - 546.1
     - 207.9
     - 29.5
   * - ``g_bank[1]`` write
     - 464.1
     - 465.6
     - 477.6
     - 226.7
     - 29.5
   * - ``g_bank[2]`` write
     - 533.5
     - 527.1
     - 543.1
     - 214.4
     - 29.4
   * - ``g_bank[3]`` write
     - 466.1
     - 461.6
     - 481.0
     - 224.6
     - 29.5

.. image:: r28_gated_tree.png
   :alt: Routed layout of release 3.0 with the gated macro branches

The picture is the flow's final image, reduced to 560 pixels
(``convert -resize 560x -colors 48``).

The layout keeps the rest of the release's figures. ``make rules-report``
is clean (389 trunk nets on M5 and M6, 737 leaf nets on M2 to M4, no shape
in a reserved M7 stripe, padding on all 21,604 qualifying cells), and
``make design-figures`` passes its 40 targets: eight chains of 1,363 flops,
all 960 spares in their 80 clusters and off the chains, 2.4% SLVT, and the
outline, pins and supply pins of the start layout. The flow's own drop
analysis gives 4.90 mV on VDD and 4.91 mV on VSS (0.78% of 0.63 V), against
4.78 and 4.72 mV for 2.1 on the same analysis.

Open and not run
----------------

- Hold buffers: 1,699 against the goal of 1,321, after the three attempts
  above. Port paths carry 783 of them, most into the store's skid registers
  (182 endpoints under the margin) and the load pipes' address registers
  (91), which sit within 4 ps of the registers' mean clock while the
  inputs are held to 0 from it. The remaining ``clk_core`` pairs are the skid and
  input gates (launch 7.5 ps ahead) and both answer and output gates (4.8
  and 5.7 ps).
- Write lead: 48.4 ps against 50 ps, after the placements above.
- Only the timing group of the sign-off ran. Its power, IR drop, DRC, LVS
  and function checks, and the project's scan shift, four-state and power
  reports, were not run on this layout, so the workload power of about
  45 mW is not measured here.
- The gate enables are timed by the flow, not by the sign-off.
