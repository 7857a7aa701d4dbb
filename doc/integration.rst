Vanth-STB integration notes
===========================

Vanth-STB is placed once per core, 128 times on the die, between the
load-store unit and DTLB to its west and the L1D and tag cache to its east.
This page lists what the surrounding logic must provide and what you receive
at hand-off. The ports and their cycle behaviour are in the Vanth-STB
interface.

Clocks
------

Drive ``clk_core`` at 900 MHz and ``clk_cfg`` at half that rate from the
core's clock unit, with rising edges aligned at the block's pins. The block
times every path between the two clocks as one ``clk_core`` period, so a
phase error between the pins comes straight out of that period. Both pins are
on the south edge. In scan shift the test controller drives both pins at
100 MHz with ``scan_en`` and ``scan_mode`` at 1.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` may be asserted at any time, asynchronously,
and must stay low for at least 8 cycles of their own clock. The AXI4-Lite
master must share ``rst_cfg_n``, because a reset of ``clk_cfg`` alone drops a
transfer in progress and the master would otherwise wait for a response that
never comes. A reset of ``clk_core`` alone drops every buffered store, so the
load-store unit must be reset with it. The block forces its ready and valid
outputs to 0 from the fall of the pin, asynchronously, so the load-store
unit, the L1D and the tag cache must share ``rst_core_n`` to avoid capturing
a valid that changes inside their setup window. Loads presented while the
reset is active, and for up to five cycles after it is released, are not
answered.

L1D and tag cache
-----------------

The drains follow the valid/ready rule and never wait for ready before
raising valid, so ready may depend on valid. Two guarantees are needed from
the east side:

- A beat accepted in cycle ``d`` must be applied to every load presented in
  cycle ``d`` or later. The block stops forwarding an entry's bytes to loads
  presented from the cycle of its last beat on, so the L1D and tag cache must
  cover them from then.
- The L1D and the tag cache must apply beats in the order in which they accept
  them. The block offers a line's clear, data and set beats strictly in that
  order, one port at a time, so no cross-port ordering is needed beyond that.

Load pipes
----------

The load pipes must not present the same granule offset (address bits 5:4)
in one cycle, as for the L1D's banks. A load answered with retry must be
replayed with ``ldN_replay`` at 1, which guarantees that the drain does not
take its bank a second time. Every load is answered exactly five cycles after
it is presented.

Hand-off views
--------------

``make handoff`` writes the routed GDS, the LEF abstract, Liberty timing
models for the slow, typical and fast corners, the final netlist, extracted
parasitics and the SDC of each mode under ``build/handoff``. The timing models
rest on a typical-only view of the SRAM macro with a 10% derate, so their
figures are estimates. The block's supply pins are its M9 straps, and the
block places no shape in the reserved M7 stripes (16 tracks in every 64 from
the block origin), which are left for the core's own routes.
