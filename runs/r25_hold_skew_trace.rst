Run 25: hold buffers and clock skew of release 2.0 against 1.1
==============================================================

Release 2.0 (run 23, rebuilt byte for byte in run 24) carries 2,277 hold
buffers against 1,321 in release 1.1 (run 21), and its ``clk_core``
registers spread over 26.0 ps at FF against 15.1 ps. This run traces both
on the two routed layouts and on ten trial layouts. The 1.1 layout is the
ECO database of run 21, whose final DEF has SHA-256 ``ae8204a14399...``.
The 2.0 layout is run 24's, SHA-256 ``181b71df68268b8e...``.

``make hold-skew-trace`` (``scripts/hold_skew_trace.tcl`` in the router,
``scripts/hold_skew_trace.py`` to compare) reads each layout with its own
extraction in the functional mode. It maps every hold buffer to the worst hold
path through it and gives that path the class of the flow's own hold report
(ports, scan, macro, ``clk_core``, ``clk_cfg``, between). It also writes
the latency of every clock pin and tree cell, and tells the buffers of the
tree step from those of global routing by the tree step's database. Its
output is ``runs/r25_hold_skew_trace.txt``. Its timer reads setup and hold
slack somewhat differently from the sign-off (+81.5 ps setup at SS and
+9.9 ps hold at FF for 2.0, where the sign-off read +94.1 and +7.5 ps).

Where the extra buffers sit
---------------------------

.. list-table:: Hold buffers by class of the path they serve, tree step and global route
   :header-rows: 1

   * - class
     - 1.1 (run 21)
     - 2.0 (run 23)
   * - input ports
     - 686 (391, 295)
     - 702 (381, 321)
   * - scan shift (``SI``)
     - 95 (49, 46)
     - 114 (65, 49)
   * - macro inputs
     - 8 (8, 0)
     - 214 (174, 40)
   * - ``clk_core`` register to register
     - 532 (264, 268)
     - 1,247 (389, 858)
   * - ``clk_cfg`` and between the clocks
     - 0
     - 0
   * - all
     - 1,321 (712, 609)
     - 2,277 (1,009, 1,268)
   * - area
     - 85.2 um2
     - 141.5 um2

Of the 956 extra buffers, 715 serve functional paths inside ``clk_core``
and 206 serve the macros' write pins. The ports and the scan shift paths
stay where they were. With their hold buffers' delay taken off the path,
411 ``clk_core`` endpoints fall under the 12 ps margin in 2.0 against 225 in
1.1, and 194 write pins (108 ``wdata_in``, 86 ``wmask_in``) against none.

Macro write pins
----------------

The write pins lost their clock lead. The macro branch of 2.0 puts a column
buffer between the write root and the pin buffers, and the root may take
only a tap within 50 um. The nearest tap that meets the reach is
``clknet_2_1__f``, 45 ps later than the root net that 1.1 used:

.. list-table:: Write clock branch at FF (output arrival, ps)
   :header-rows: 1

   * - stage
     - 1.1
     - 2.0
   * - tap
     - ``clkbuf_0`` 15.9
     - ``clkbuf_2_1__f`` 60.8
   * - write root
     - 61.9
     - 77.9
   * - column buffers
     - none
     - 92.3 to 92.8
   * - pin buffers
     - 91.2 to 97.5
     - 114.8 to 117.9
   * - registers, mean
     - 167.0
     - 160.5
   * - write lead (registers less write clock pins)
     - 69.8
     - 41.6

The write paths start at ``u_store.g_bank[*].bank_data`` and
``bank_mask``, and with the macro's 50 ps hold and the registers' own spread
they keep no margin once the lead falls to about 40 ps. The macro class
follows the lead, though not exactly, because the launching registers'
spread counts too. The layouts with 2.0's branch have leads of 24 to 53 ps
and 14 to 1,202 macro buffers. Those with 1.1's branch have 63 to 77 ps and
8 to 258. Trial x2 (1.1's branch on 2.0's tree) brought the lead back to
77.2 ps and the class to 35 buffers, but its write branch reaches 80 ps at
SS against the 60 ps limit, which is why the column buffers were added.

Functional paths and the register skew
--------------------------------------

The functional buffers serve short paths between clock gates whose groups
arrive apart. At FF the means of the 135 gate groups span 14.2 ps in 2.0
against 7.9 ps, and the spread between groups makes up 10.6 of the 13.7 ps2
of register variance (2.8 of 4.3 in 1.1). The pairs below hold most of the
endpoints under the margin. In 2.0 the drain output gate (618 registers)
takes the early branch ``clkbuf_2_1__f`` with three buffer levels below the
gate, and the slot data gates take ``clkbuf_3_0__f``, 14 to 19 ps later, with
two. The sums do not meet: the drain outputs arrive at 163.4 ps on average
and the slot data at 156.7 to 158.0 ps. The store's write gates sit one
buffer level deeper, under ``clkbuf_leaf_15``, which also carries the
macros' read root.

.. list-table:: Launch minus capture latency at FF of the gate pairs of 2.0's endpoints under the margin
   :header-rows: 1

   * - launch gate
     - capture gate
     - endpoints
     - 1.1 (ps)
     - 2.0 (ps)
   * - ``u_drain`` slot data gates
     - ``u_drain.u_dr_gate``
     - 298
     - -0.2 to +2.3
     - -5.9 to -7.2
   * - ``u_store.u_in_gate``
     - ``u_store.g_bank[0,2].u_write_gate``
     - 43
     - -1.3, +0.2
     - -11.1, -12.2
   * - ``u_load0.u_answer_gate``
     - ``u_load0.u_out_gate``
     - 55
     - -5.1
     - -6.1

The spread is built at the tree step: the flow's own estimate there gives
22.7 ps of register skew at FF in 2.0 against 15.3 ps, and routing then
moves each register by the same scatter in both (standard deviation 1.96 and
1.94 ps).

Which change
------------

Each trial ran the flow from a placed database to the final layout in a
folder of its own (``build/trace/exp/x1`` to ``x10``), on four threads, in about four minutes each. Run 23's placed database with run 23's settings gave run 23's final
DEF byte for byte, so the trials differ from 2.0 by their edit alone.

.. list-table:: Trial layouts (all with 2.0's constraints)
   :header-rows: 1

   * - trial
     - placement
     - tree builder
     - macro branch
     - tree sizing
     - hold buffers
     - ``clk_core`` class
     - skew FF (ps)
     - slew SS (ps)
   * - 1.1 (run 21)
     - 1.1
     - 1.1
     - 1.1
     - none
     - 1,321
     - 532
     - 15.1
     - 90.2
   * - 2.0 (run 23)
     - 2.0
     - 2.0
     - 2.0
     - yes
     - 2,277
     - 1,247
     - 26.0
     - 54.4
   * - x1
     - 2.0
     - 1.1
     - 2.0
     - yes
     - 1,344
     - 405
     - 26.9
     - 61.8
   * - x2
     - 2.0
     - 2.0
     - 1.1
     - yes
     - 1,857
     - 1,023
     - 21.5
     - 80.3
   * - x3
     - 2.0
     - 2.0
     - 2.0
     - none
     - 2,137
     - 1,251
     - 26.7
     - 55.7
   * - x4
     - 2.0
     - 1.1
     - 1.1
     - none
     - 1,214
     - 396
     - 21.1
     - 108.8
   * - x5
     - 2.0
     - ``-max_slew 33``, own root
     - 2.0
     - yes
     - 1,144
     - 365
     - 23.8
     - 57.6
   * - x6
     - 2.0
     - ``-max_sink_slew 70``, BUFx16f root
     - 2.0
     - yes
     - 1,692
     - 839
     - 20.5
     - 54.0
   * - x7
     - 2.0 placed again without spares
     - 1.1
     - 1.1
     - none
     - 1,805
     - 857
     - 21.6
     - 92.8
   * - x8
     - 2.0 placed again without spares
     - 2.0
     - 2.0
     - yes
     - 2,617
     - 612
     - 19.7
     - 59.8
   * - x9
     - 1.1
     - 2.0
     - 2.0
     - yes
     - 1,858
     - 524
     - 20.3
     - 59.9
   * - x10
     - 1.1
     - 1.1
     - 1.1
     - none
     - 1,568
     - 524
     - 15.3
     - 90.2

The tree builder of 1.1 is ``-max_sink_slew 70`` with a root of its own
choice, that of 2.0 ``-max_slew 33 -root_buf BUFx16f``. x10 rebuilt 1.1's
tree step exactly (679 endpoints under the margin, 712 buffers). With 2.0's
60 ps clock limit in the constraints, the repair at global routing then
buffered the over-limit write root net, which left four of the eight write
clock pins about 30 ps later than the others and cost 250 macro buffers.

The register skew widened in two about equal parts. 2.0's clock settings
on 1.1's placement (x9) give 20.3 ps, and 1.1's settings on 2.0's placement
(x4) give 21.1 ps. No single setting carries it: the trials on 2.0's
netlist range from 19.7 to 26.9 ps whichever setting is changed. The
spare clusters did not displace the tree. Placed again without them (x7
against x4) the skew is 21.6 against 21.1 ps. The 103 leaf buffers within
2 um of a spare drive 25.0 um of leaf net on average, against 24.4 um for the
others, and the mean leaf net is shorter than 1.1's (24.5 against 26.8 um).
The fixed pins leave ``clk_core`` exactly where 1.1 had it
(53.868, 0.042 um), so the root is unchanged.

The functional class does not follow the register skew. Trial x1 has 26.9 ps
of skew and 405 buffers in the class, while x7 has 21.6 ps and 857. On 1.1's
placement it is 524 with either release's settings. On 2.0's placement
it ranges from 365 to 1,251 with the tree builder's arguments and the
sizing, and placed again without spares it gives 612 and 857. It is set by
the branch and depth that each gate of a short-path pair gets, and 2.0's
tree left the drain and store capture registers later than the registers
that feed them. None of the five changes causes that alone. It is a
draw of the tree builder, which balances all registers to one target and
does not know which gates exchange short paths.

Recovery and the base-layer fix
-------------------------------

The trials bound what a new tree can recover on 2.0's placement. Trial x5
(the tree builder without ``-root_buf``) meets the 60 ps limit (57.6 ps
at SS) with 1,144 hold buffers, 75.2 um2 against 141.5 um2, with +68.2 ps
setup at SS and +11.1 ps hold at FF on this run's timer, and 23.8 ps of
register skew at FF. That is 1,133 fewer buffers and 66 um2 (0.7% of the
cell area), but part of the gain is the draw described above. The part
that can be counted on is the macro class, about 200 buffers, which needs
a write lead of about 50 ps or more.

The fix needs the base layers, because it moves clock cells and their
connections, and it goes into the next base release's clock step:

- Hang the write root next to an early tap of the trunk, near the clock pin,
  and let it drive the long wire to the column buffers on M5 and M6. This
  keeps the lead near 1.1's 70 ps and the root's input slew short. Keep the
  column buffers, which hold the limit at the pins.
- After the tree is balanced, compare the gate groups that exchange short
  paths (the drain slot data gates and ``u_dr_gate``, ``u_in_gate`` and
  the store write gates, ``u_answer_gate`` and ``u_out_gate``) and move the
  later capture gate onto its launch gate's leaf net. Hang no macro root on a
  net that feeds a capture gate. Then build the tree with ``-root_buf``
  left to the builder, as in x5.
- Report the hold classes after global routing as well as at the tree step,
  so that a tree that costs more hold buffers is seen before sign-off.

Not run
-------

No trial was signed off. Their slack and slew figures come from this run's
timer on the flow's extraction. Power was not measured on any trial. The
gate moves proposed above were not tried, nor was a write root beside an
early tap. The scan shift mode was not traced apart: the scan class here is
the ``SI`` paths in the functional mode, which the flow repairs with
``scan_en`` free. The trials' flow folders are kept under
``build/trace/exp``, and ``make hold-skew-trace`` itself writes only
``build/checks/hold_skew_trace`` and its report. The absolute folder names in
runs/r25_hold_skew_trace.txt are those of the machine that ran the trace.
