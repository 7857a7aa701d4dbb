Run 12: hold and clock skew at their causes
===========================================

Run 4 carried 11,637 hold buffers, 17% of its 68,506 placed cells, and its
clock tree spread the registers' latency over 51 ps at SS against the tree's
own target of 30 ps. This run reads the tree and the hold endpoints, puts the
fixes that they justify into the flow, and rebuilds the layout. The figures
after the change come from the whole sign-off of commit 7641c9a (run 13),
whose layout the trials below led to. The trials ran in a separate checkout
with the flow at 8 threads, the same as the committed flow.

Hold endpoints by class
-----------------------

The clock tree step now repairs setup first and then reports every endpoint
under the hold margin by class, before hold repair (``hold_classes.tcl``). On
the flow of run 4, with its 15 ps margin, the report read:

.. code-block:: text

   hold classes: 6307 endpoints under 15.0 ps of hold slack
     class     endpoints  worst (ps)  skew, worst 20  worst endpoint
     scan           4291       -28.2   -50.5   -30.6  u_lines.g_entry[15].valid$_DFF_P_/SI
     macro          1079       -43.3   -39.3   -38.3  g_bank[0].u_bank.u_low/wdata_in[16]
     ports           370       -32.8  -282.8  -280.3  u_load1.look_address[17]$_DFF_P_/D
     clk_core        567         1.0   -27.2   -22.9  u_load1.read_tag_row[0]$_DFF_P_/D
     clk_cfg           0
     between           0

Skew is launch minus capture latency with the hold uncertainty of 8 ps, so
-8.8 ps is a pair on one leaf buffer. No path inside ``clk_cfg`` or between
the two clocks fell under the margin, since ``clk_cfg``'s tree is delayed at
its root to meet ``clk_core``'s registers. The four classes have four causes:

- Scan: the chains are stitched after global placement, and 6,112 times a
  chain passed from one leaf buffer to another. A shift path has no logic, so
  the clock path that two flops do not share, with its 5% OCV, decides hold.
- Macro inputs: the write data, mask and address come straight from
  registers that switch 31 ps after their clock at FF, and the macro's
  typical view asks for 50 ps of hold. Clocked with the registers, each of the
  1,080 write pins needed about five buffers.
- Ports: the specification gives no hold budget, so every input is held to 0
  from the registers' mean latency, and its first register sits 10 to 30 ps
  later.
- Functional paths inside ``clk_core``: the gated branches sat up to 40 ps
  apart. Most of that came from the macros' sixteen clock buffers, which hung
  on leaf and trunk nets with their long wires and delayed the clock gates on
  the same nets, one of the tag queue's by 44 ps. The tag queue's gates
  arrived 30 to 50 ps after the rest at SS.

Fixes
-----

- The chains are ordered again once the tree stands, stretch by stretch
  between lockup latches, leaf cluster by leaf cluster in the tree's order,
  with each flop kept in its chain (``scan_reorder.tcl``). Leaf changes along
  the chains fell from 6,075 to 1,008 in run 13, and lengths and lockup
  latches are unchanged.
- Each kind of macro clock port hangs on one root buffer with a strong buffer
  beside each pin. The read ports are aimed at the registers' mean at SS and
  the write ports go as early as the first tree buffer's net allows, 45 ps
  ahead of the registers at FF. In the flow's extraction of run 13 the write
  paths keep over 600 ps of setup at SS and the write pins 36 ps of hold at
  FF, without hold buffers. The taps' delay is measured as built and the tap
  chosen again.
- The built tree is evened out once more before the macros are hung on it.
- Setup repair runs before hold repair, because its sizing speeds up short
  paths. Hold repair may use the kit's hold buffers from the tree on.
- The hold margin is derived from this block's own gap between the flow's
  final hold target and the sign-off's result: 5 ps in run 4 (15 ps gave
  +10.0) and 9.1 ps in run 7 (10 ps gave +0.9). 12 ps covers the larger gap
  with 3 ps to spare.

On the layout of run 13, with the new power grid and the 12 ps margin, the
report read:

.. code-block:: text

   hold classes: 679 endpoints under 12.0 ps of hold slack
     class     endpoints  worst (ps)  skew, worst 20  worst endpoint
     scan             48        -0.8   -20.7   -15.1  u_store.g_bank[0].bank_mask[60]$_DFF_P_/SI
     macro             5         6.4   -40.2   -32.8  g_bank[1].u_bank.u_low/raddr_in[2]
     ports           379       -35.0  -295.7  -292.5  u_load0.look_address[37]$_DFF_P_/D
     clk_core        247         1.3   -30.8   -24.3  u_core_reset.release_second$_DFF_PN0_/D
     clk_cfg           0
     between           0

Results
-------

What holds the remaining hold buffers is the ports class: every input is held
to 0 from the registers' mean latency, which the specification leaves open,
and the functional class, where the skew left between clusters meets short
paths. The macro class is down to five read address pins. Global routing
adds the rest: 258 endpoints fell under the margin with the routed
parasitics, and repair added 609 buffers there.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (8331ba0)
     - run 13 (7641c9a)
   * - hold buffers (tree step, global route)
     - 11,637 (10,670, 967)
     - 1,321 (712, 609)
   * - placed cells (sign-off)
     - 68,506
     - 58,315
   * - hold buffers, share of placed cells
     - 17.0%
     - 2.3%
   * - cell area
     - 9,541 um2
     - 8,691 um2
   * - leakage, TT
     - 1.135 mW
     - 1.125 mW
   * - workload power, TT (estimate)
     - 71.94 mW
     - 71.45 mW
   * - ``clk_core`` register latency, SS: min, mean, max, skew
     - 241.2, 253.4, 293.0, 51.8 ps
     - 253.7, 266.7, 283.9, 30.2 ps
   * - ``clk_core`` register latency, TT
     - 176.6, 186.0, 210.4, 33.8 ps
     - 194.4, 202.5, 213.6, 19.3 ps
   * - ``clk_core`` register latency, FF
     - 138.8, 148.1, 163.8, 25.0 ps
     - 159.6, 167.0, 174.7, 15.0 ps
   * - ``clk_cfg`` register latency, SS, TT, FF: mean and skew
     - 252.0 / 3.6, 185.2 / 3.5, 146.0 / 3.2 ps
     - 276.3 / 5.1, 203.9 / 4.5, 161.6 / 4.0 ps
   * - sign-off clock skew, port-register skew
     - 51.4 ps, 38.7 ps
     - 34.0 ps, 11.9 ps
   * - worst setup slack, SS (shift)
     - +84.8 ps (+4.72 ns)
     - +81.0 ps (+4.71 ns)
   * - worst hold slack (corner)
     - +10.0 ps (FF)
     - +11.7 ps (FF)
   * - static drop, worst rail
     - 1.12%
     - 0.63% (run 11)

The latencies come from ``make clock-report`` on each layout, midway between
early and late arrival with the flow's parasitics. The sign-off's clock skew
figure counts differently and reads 34.0 ps, and the tree's own spread at the
registers meets its 30 ps target at TT and FF and is 0.2 ps over it at SS.
The mean latency rose by 13 to 19 ps. Its cause was not traced.

The worst setup path at SS, run 4, ended at
``u_load1.match_mask[11]`` from ``u_load1.look_address[27]`` with +84.8 ps.
In run 13 it is the same comparator path of the other pipe:

.. code-block:: text

   Startpoint: u_load0.look_address[26]$_DFF_P_
   Endpoint: u_load0.match_older_mask[3]$_DFF_P_
     0.2774 ^ u_load0.look_address[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.2425   data arrival time
     1.3570 ^ u_load0.match_older_mask[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0300   clock uncertainty
     0.0117   clock reconvergence pessimism
    -0.0152   library setup time
     0.0810   slack (MET)

The worst hold path at FF, run 4, ran from ``scan_in[4]`` to
``u_cfg.rresp_error`` with +10.0 ps. In run 13 it is an AXI4-Lite input, held
to 0 from the mean latency of ``clk_cfg``:

.. code-block:: text

   Startpoint: axi_wdata[15] (input port clocked by clk_cfg)
   Endpoint: u_cfg.w_data[15]$_DFF_P_
     0.1502 ^ u_cfg.w_data[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1967   data arrival time
     0.1721 ^ u_cfg.w_data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0080   clock uncertainty
     0.0050   library hold time
     0.0117   slack (MET)

With the 12 ps margin the sign-off's hold slack came out at +11.7 ps, so the
gap between the flow's target and the sign-off on this clock structure is
0.3 ps, against 5 and 9.1 ps before.

Trials and what was dropped
---------------------------

- Moving each clock gate whose registers sat more than 6 ps from the mean
  onto another tree net moved 122 of 134 gates and made the functional hold
  worse (skew to -128 ps on its worst paths). Its target also mixed late and
  midway arrivals. Once the macro buffers' load was found to be the cause of
  the late gates, the gate balancing was dropped.
- The write root on the clock port's own net gave the earliest write clock,
  but its wire slowed the edge at the root, and the tree's mean latency at SS
  rose from 264 to 307 ps. The root now hangs on the first tree buffer's net.
- Freeing the hold buffers for the whole flow put them into the port buffers
  and three leaf buffers of the tree, so they are freed only from the tree's
  hold repair on.

Not done
--------

- The largest clock slew on the tree is 90 ps at SS, at the input of the write
  root, which sits at the macro column's centre on a long wire from its tap.
  The constraints set no limit on clock paths, and the sign-off's slew check
  at the registers' clock pins reads 30.2 ps at TT.
- The hold classes at global routing are not reported by the flow; the counts
  above come from the flow's repair log.

