Run 28: checks for release 3.0, tried on release 2.1
====================================================

Release 3.0 adds three targets to the Vanth-STB plan (section Power):
workload power at TT of at most 50.0 mW, at most 1,321 hold buffers and at
most 8,864.9 um2 of cells. Power and cell area are sign-off goals in
``signoff/vanth_stb.toml``, which ``signoff validate`` accepts. The hold
buffers are a design figure. The power report now gives each macro clock pin
and each clock gate, and ``make compare-releases`` compares against a
committed port table of release 2.1. No 3.0 layout existed for this run, so
every check ran on release 2.1's layout and views from run 27 (final DEF of
the change, its extraction and the activity of its sign-off run), read in
place and left unchanged.

Hold buffers
------------

The design figures count the cells that hold repair names ``holdN``. The
other HB cells (206 port and repair buffers in 2.1) are not counted. On 2.1 the check
fails, and on release 1.1's layout (run 21) it passes at the bound:

.. code-block:: text

   FAIL  hold buffers: 2,277 (141.5 um2; 1966 HB1xp67, 112 HB2xp67, 111 HB3xp67, 85 HB4xp67, 1 BUFx4, 1 BUFx2, 1 BUFx3) (target at most 1,321)
   figures: 1 of 41 targets missed
   PASS  hold buffers: 1,321 (85.2 um2; 1071 HB1xp67, 118 HB4xp67, 64 HB3xp67, 62 HB2xp67, 3 BUFx2, 2 BUFx4, 1 BUFx6f) (target at most 1,321)

Both counts equal those of run 25's trace. The 1.1 layout also misses every
spare figure, because it has no spares.

Power report
------------

The session now follows each macro clock pin up through the tree's buffers
to its driving cell or port, and writes the pin's activity, each macro's and
each clock gate's own power, and the activity of each gate's enable and
gated clock. The script charges every pin with the macro view's 1.345 pJ for
each transition at the rate that the timer used, and fails when the pins
add up to more than the macros' internal power. On 2.1 (``make
power-report``, one thread a corner):

.. list-table::
   :header-rows: 1

   * - figure
     - before this run (run 27)
     - this run
   * - total at TT, and against sign-off's 71.41 mW
     - 71.30 mW (-0.15%)
     - 71.30 mW (-0.15%)
   * - sixteen macro clock pins at TT, all on ``clk_core`` ungated
     - not reported
     - 38.74 mW (2.421 mW each, 900.1 MHz)
   * - macros' internal power at TT, from the timer
     - not reported
     - 38.84 mW
   * - clock gates at TT: macro, other, spare
     - not reported
     - 0, 139 with 0.079 mW, 80 with 0.000 mW

The report failed on a copy of sign-off's report with ``power_mw`` raised by
20% (``TT power 71.30 mW is -16.79% from sign-off's 85.69 mW``), and on a
kit flop Liberty given in place of the macro's (``no energy ... or no
activity`` for every clock pin). Note that in 2.1 the timer takes the
macro pins' activity from the clock (the ``activity`` column reads
``clock``), while the pins behind a gate, such as those under
``u_cfg.u_aw_gate.u_cell``, take the workload's. The pins behind 3.0's macro
gates are expected to show ``user`` there.

Port table of release 2.1
-------------------------

``runs/release_2_1_ports.csv`` was written by ``make port-table`` from run
27's hand-off folder: 26,544 rows over both modes and all three corners at
20 ps and 5 fF. These are 2.1's views and not 2.0's. The hand-off netlist has
the SHA-256 of the change's final netlist (``fccf9a44...``), and all 37 pins
of the change's use list sit on their listed nets (12 spares, 12 new nets).
Run 24's hand-off netlist of 2.0 holds none of those nets.

``make compare-releases`` with run 27's views in place of 3.0's read the
table and found 44,112 values in both and none changed by more than 1 ps.
The group figures of the new comparison equal those of the old one on 2.0's
and 2.1's folders. It failed on a copy of the table cut to 20,000 lines
(``holds 19995 rows, but its header gives [26544]``) and on the full table
read at 30 ps (``was not read at 30 ps and 5 fF``).

Not run
-------

No 3.0 layout was built or signed off, so the goals, the hold buffer figure,
the macro gates' rows of the power report and the comparison of 3.0's views
are untried on 3.0. The comparison against a port table does not compare the
abstracts. Release 2.0 and 2.1 have 8,864.93 um2 of cells, which would miss
the goal of 8,864.9 um2 by 0.03 um2.
