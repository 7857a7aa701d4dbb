Run 3: first route and whole sign-off
=====================================

The design of commit bcc5673 (44 entries, 51,973 synthesized cells) was taken
through clock tree, routing, fill and GDS, and the whole sign-off was run on
it (``signoff run signoff/vanth_stb.toml -j 8``). Timing, clocks, DRC, LVS,
routing, equivalence, gate-level runs and mutants passed at the first try.
Four checks failed::

    FAIL  structure    3 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
            fail constant_output: ... axi_bresp[0], axi_rresp[0]
            fail unread_input: 22 unread inputs ... axi_araddr[0], axi_araddr[1], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2351 crossings with no [[crossing]] entry: rst_cfg_n ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.6327 % (at most 2), 32.4 mV at g_bank[0].u_bank.u_low
            fail drop/VSS: 4.5157 % (at most 2), 31.6 mV at g_bank[0].u_bank.u_low
    ERROR record       runs/signoff.csv has no row for vanth_stb

The structure and crossing items were configuration: the lockup latch, the
two constant response bits and the unused address, data and strobe bits are
now listed with their reasons, the two resets have reset entries, and the
fixed phase of ``clk_cfg`` to ``clk_core`` is stated as related clocks.

The drop sat at the macros. Each macro's 2.5 mW entered its M4 pins through
one thin M5 strap and then ran along M7 and M8 to the nearest M9 strap, 20 um
away. The grid now has M5 straps at 1.08 um and doubled M6 straps over each
macro, one VDD and one VSS M7 strap in every 64-track period outside the
reserved stripes, and M8 and M9 straps every 10 um. The next run dropped
1.18%, and then one hold endpoint missed by 0.85 ps at the typical corner
(``scan_in[2]`` to a scan input), because the flow repaired only at the slow
and fast corners. Repair now runs at all three.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3a
     - run 3b
     - run 3c
   * - setup slack, SS (ps)
     - +62.5
     - +75.0
     - +84.8
   * - hold slack, worst corner (ps)
     - +11.2
     - -0.85 (TT)
     - +10.0
   * - IR drop, worst rail
     - 4.63%
     - 1.18%
     - 1.12%
   * - router markers
     - 0
     - 0
     - 0
   * - placed cells
     - 68,059
     - 68,613
     - 68,506
   * - utilization
     - 53.1%
     - 53.4%
     - 53.4%
   * - power (workload)
     - 71.9 mW
     - 72.0 mW
     - 71.9 mW

Run 3c failed only the record, which needs a run with ``--record``. About
11,600 of the placed cells are hold buffers, most on scan inputs at the
chain ends and on gates that feed the macro pins, from a hold margin of 15 ps
in the flow, of which sign-off sees 10 ps left. That margin is a candidate
for a later cut. The block's own drop of 1.12% is within the specification's
2% but above the plan's own budget of 1%.
