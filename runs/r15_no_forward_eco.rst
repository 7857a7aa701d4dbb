Run 15: NO_FORWARD layout ECO
=============================

``make eco-layout THREADS=8`` took the routed release 1.0 database
(``6_final.odb``, rebuilt by make) to the 1.1 layout in ``build/eco/final``
in about two minutes on commit 6a9159d. The cone patch found the eight
registers that the RTL patch changes or adds, and ABC proved the patched
layout equal to the patched netlist in the first round:

.. code-block:: text

   new      register u_cfg.no_forward_q$_DFFE_PP_
   changed  register u_cfg.rdata_q[1]$_SDFF_PP0_
   new      register u_load0.match_refused$_DFF_P_
   changed  register u_load0.match_retry$_DFF_P_
   changed  register u_load0.read_drain_wanted$_DFF_P_
   new      register u_load1.match_refused$_DFF_P_
   changed  register u_load1.match_retry$_DFF_P_
   changed  register u_load1.read_drain_wanted$_DFF_P_
   new cells: 70 (3 registers), cut points: 115, dead gates removed: 8

Cause and fix
-------------

The first ECO layout failed equiv and rtl on both pipes' ``match_retry`` and
``match_refused``, although the random simulation of both netlists agreed.
A cut point had taken a layout net that compares only part of an entry's
line address for the line hit of entry 24. Random buses almost never differ
in a single bit, so the partial and the full comparator both read 0. A
pattern segment of buses nearly equal to one shared value now tells them
apart, and every patch is proved with ABC before the layout uses it, a
counterexample becoming a further pattern. The earlier, wrong layout is
refuted with a counterexample of four registers (CTRL bit 1 set, entry 24
valid and draining, line address bit 39 set).

The new forward path (``match_holder[2]``'s logic, two new gates, a 35 um
wire to ``match_retry``) first missed setup by 106 ps at SS. Aiming late
cells by their late pins, sizing the new cells before legalization and
swapping 12 cells of the released layout on that path from LVT to SLVT in
their own footprints closed it. The first chain link of
``u_load1.match_refused`` crossed two clock gates and set the worst hold of
the layout at +6.3 ps. Both chain neighbours are now on the new register's
own leaf.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 14)
     - 1.1 ECO (this run)
   * - worst setup slack, SS, both modes
     - +81.0 ps
     - +26.9 ps, u_load0.look_address[5] to u_load0.match_retry
   * - worst hold slack, FF, both modes
     - +11.7 ps
     - +11.6 ps, axi_wdata[15] to u_cfg.w_data[15]
   * - cells added (sign-off), fill included (patch report)
     -
     - 70, 127
   * - cells removed, resized, moved
     -
     - 8 dead gates (and 94 fill), 12 VT swaps, 0
   * - nets routed again (sign-off)
     -
     - 279
   * - cell area
     - 8,691 um2
     - 8,697 um2
   * - scan chain lengths
     - 1,362 to 1,363
     - 1,362 to 1,364 (chains 2, 3 and 4 gain one flop)

Sign-off of ``signoff/vanth_stb_no_forward.toml``, each group with its own
``--out``: frozen, equiv, rtl, slack, electrical, placement, grid, macros,
routing, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions, structure and crossings passed; antenna is not applicable. The
project's scan shift simulation passed on all eight chains, and the rules
report and the clock layer check are clean.

Not passed or not run
---------------------

- bench failed in this run on ``test=config``, because commit 6a9159d did
  not yet hold the bench and reference model patches (they came in with the
  merge of the specification, and the bench passed on the patched copy in
  CI and in run 16). The layout was not at fault: rtl passed.
- goals met cells_added (70, at most 150) and cells_moved (0), and every
  bench figure; die_area_um2 needs placement in the same run.
- drc ran on its default 51 of the die's 252 windows, which need not hold
  the new cells. Coverage, mutants, gatesim, power, ir, lock and the full
  sign-off were not run.
