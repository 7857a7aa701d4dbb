Run 26: release 2.1 made in metal and signed off in the working checkout
=========================================================================

Release 2.1 adds ``CTRL.NO_CAP_FORWARD`` to release 2.0 as a metal-only
change on 2.0's spare cells. This run built it in the working checkout on
the layout of run 24 (final DEF SHA-256 181b71df...58441e6b, which
``make eco-layout`` checks before it starts), at commits 13f77a6 to 01405ad.
The layout it made has the final DEF SHA-256 9a435df1...; the release run 27
rebuilds it from a clean clone.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make eco-layout ECO_NAME=no_cap_forward``
     - spare patch proved against the patched netlist, 42 pins moved, 26
       routes on M2 and M3 in 9 s, 6 min 24 s in all
   * - ``make eco-handoff``
     - 14 views passed their check, ports within 1.0 ps of sign-off
   * - ``signoff run signoff/vanth_stb_no_cap_forward.toml --record -j 8``
     - 29 checks passed, faults 17 of 18 (see below), figures recorded
   * - the same with ``--only faults,goals,frozen`` after the fix
     - faults 18 of 18 and frozen passed (goals cannot run under
       ``--only``, which leaves out the bench figures that it bounds)
   * - ``make eco-checks``
     - scan shift, four-state, rules report, design figures, clock report,
       clock layers and change paths passed
   * - ``make eco-compare-models``, ``make eco-compare-releases
       OTHER_VIEWS=`` (run 24's views)
     - every port group within 1.0 ps of flat timing but the reset arcs
       (+226.3 ps, as in 2.0); 432 figures against 2.0's models

The spare patch's stop was seen once on a bad input: with a copy of the
specification whose spare bound reads 3.0 um, it stopped with "the change
does not fit: the nearest free SDFHx1_ASAP7_75t_L to register
u_cfg.no_cap_forward_q$_DFFE_PP_ is 8.6 um away, beyond the bound of 3.0 um"
and exit status 1, before any wire was drawn.

The first sign-off failed one fault. The clock layer check read
``build/final``, release 2.0's DEF, whatever layout it was asked to check,
so the planted trunk on M4 in the 2.1 DEF went unseen and the check had also
passed 2.0's layout in place of 2.1's. The check now reads
``CLOCK_LAYERS_DEF``, which the 2.1 checks set to the changed layout, and it
was then seen to fail on the planted fault and pass on 2.1's layout.

.. code-block:: text

   PASS  frozen       23 of 23 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 578 s
   PASS  slack        42 of 42 items passed, 722 s
   PASS  rtl          6 of 6 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1438 s
   FAIL  faults       17 of 18 items passed, 542 s
   figures: ... cell_area_um2=8864.9 ... power_mw=71.406 period_ns=1.111 setup_slack_ns=0.094132 hold_slack_ns=0.006566

The change
----------

The spare patch found the registers whose next state the RTL change moves
(the new ``u_cfg.no_cap_forward_q``, ``u_cfg.rdata_q[2]`` and the retry and
refusal flops of both load pipes) and mended each at one input pin. The
``NO_FORWARD`` inputs of the retry and refusal gates take
``NO_FORWARD | (NO_CAP_FORWARD & look_cap)`` of their pipe, and the
``CTRL`` read-data gate of bit 2 takes the new bit. The new register is the
spare flop of cluster 04_00, on the leaf net of the ``CTRL`` register's clock
gate and ahead of ``u_cfg.timeout_q[12]`` in its chain. Its x1 output stays
in the cluster, and a spare ``INVx2`` beside it drives the two load-pipe
functions, about 100 um away.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs 23, 24)
     - release 2.1 (run 26)
   * - spares used
     - none
     - 12: 1 flop, 6 inverters, 3 AO21, 1 AO22, 1 NAND2
   * - spares free
     - 960
     - 948 (79 flops, 80 clock gates, 154 inverters, 80 buffers, 79 NAND2,
       80 NOR2, 80 OR2, 77 AO21, 79 AO22, 80 OA21), and 80 ties
   * - nets rerouted
     - none
     - 29 (12 new, 17 joined or cut); 60,338 nets keep 2.0's exact wiring
   * - layers changed (masks)
     - none
     - M1, V1, M2, V2, M3 (5); sign-off's frozen check finds no change on
       V0, V3 to V9, M4 to M9 and Pad
   * - cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0 (sign-off's frozen figures)
   * - setup slack at SS, func and shift
     - +94.1 ps, +4,686.0 ps
     - +94.1 ps, +4,686.0 ps
   * - hold slack at TT and FF, func and shift
     - +6.7 and +7.5 ps in both
     - +6.6 and +8.0 ps in both
   * - worst setup through the change, SS func
     - none
     - +671.3 ps, ``u_load1.look_cap`` through ``spare_04_06_ao21`` to
       ``u_load1.match_retry``
   * - worst hold through the change, FF
     - none
     - +20.3 ps, ``u_cfg.timeout_q[13]`` to ``spare_04_00_flop/SI``
   * - new clock pin (``spare_04_00_flop/CLK``)
     - none
     - slew 21.6, 15.9 and 13.3 ps at SS, TT and FF; latency equal to its
       neighbours' within 0.1 ps
   * - largest clock slew, SS
     - 54.4 ps (flow parasitics)
     - 50.7 ps (the change's own extraction)
   * - scan chains
     - 8 of 1,362 or 1,363 flops
     - 8 of 1,362 to 1,364 flops
   * - workload power at TT
     - 71.40 mW
     - 71.41 mW
   * - static drop, VDD and VSS
     - 0.63%, 0.60%
     - 0.63%, 0.60%
   * - free spare distance, largest kind
     - 18.6 um (every spare)
     - 30.5 um (inverters near the south edge, where the change used them)

The setup and hold slack come from sign-off. The paths through the change
come from ``make eco-change-paths``, which times each used spare pin in its
own session with a 5% derate each way, and the slews from the clock report.
Hold was met without a delay spare or a longer route. The project checks on
2.1 read the extraction of the route step, not the flow's, so the largest
clock slew moves from 54.4 to 50.7 ps between the two reports without a
clock wire changing.

.. image:: r26_eco_change.png

The picture marks the used spares in red and draws the new wiring by layer;
r26_eco_change_zoom.png shows the configuration block and the load pipes.

Not run
-------

The full-die DRC, as for every release (51 of 252 windows). A trial of a
second change on the remaining spares. The goals check with the fix, which
only a whole sign-off runs; run 27 runs it.
