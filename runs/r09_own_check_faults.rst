Run 9: faults under the own checks
==================================

``make signoff`` runs six checks of the project's own beside the sign-off
command: the rules report, the scan shift run, the four-state reset run, the
design figures, the clock layer check at the end of ``make final`` and the
floorplan check. Each of them now has at least one ``[[fault]]`` in the
sign-off configuration, so that the command's faults check sees it fail on a
bad layout and pass on a good one. The clock layer check got a target of its
own for this, ``make check-clock-layers``, which runs the same command as
``make final``.

Each fault is a short script in tests/faults that edits the built DEF in the
check's copy of the project. The check targets have no prerequisites, so make
runs the check on the damaged file and builds nothing again. Every script
prints what it changed, and every check was run once on a clean copy too.

The run was ``signoff run signoff/vanth_stb.toml --only faults -j 2`` at
commit 352042f on 2026-12-24, on a copy of the last built layout. It took
266 s::

    PASS  faults       10 of 10 items passed, 266 s
            note: the project is over 3 GB, so its copies lack 72 built files of over 1 MB; a fault's needs = [paths] adds some

The build folder was over 3 GB, as it is after ``make signoff``, so each copy
held only the large files that its fault lists under ``needs``. An earlier
run at commit b36c607, with a build folder under 3 GB, copied every file and
gave the same result.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - message
     - result
   * - 59 um segment of the clock root net moved from M5 to M4
     - ``make rules-report``
     - ``VIOLATION  clock trunk layers: trunk net clknet_0_clk_core (clk_core) has a M4 segment``
     - caught
   * - 5 um signal wire on M7 track 72, inside the second reserved stripe
     - ``make rules-report``
     - ``VIOLATION  reserved stripes: wire of _000179_ on M7 at x 4.608 to 4.640``
     - caught
   * - inverter moved against the east side of an AO32 cell
     - ``make rules-report``
     - ``VIOLATION  padding: _064078_ (AO32x1_ASAP7_75t_L) has 0 sites``
     - caught
   * - scan input of a chain flop fed from its own output
     - ``make scan-shift``
     - ``FAIL  trace: chain 4 branches or ends after u_drain.idle_cycles[0]``
     - caught
   * - scan enable of one chain flop tied low
     - ``make scan-shift``
     - ``FAIL  chain 3: 1363 flops, 144 of 256 bits wrong``
     - caught
   * - register behind ``st_empty`` fed from its own output, away from reset
     - ``make four-state``
     - ``FAIL  st_empty unknown in 148 cycles, first in cycle 19``
     - caught
   * - port ``st_valid`` moved to the east edge
     - ``make design-figures``
     - ``FAIL  pin edge store: 1 east, 193 west``
     - caught
   * - die 2% taller, aspect 1.3258
     - ``make design-figures``
     - ``FAIL  outline aspect: 132.732 x 175.981 um, 1.3258``
     - caught
   * - 59 um segment of the clock root net moved from M5 to M4
     - ``make check-clock-layers``
     - ``FAIL  trunk nets: ... longest 59.01 um on M4 (clknet_0_clk_core)``
     - caught
   * - SRAM ``g_bank[0].u_bank.u_low`` moved 2 um east of its column
     - ``make check-floorplan``
     - ``FAIL  macro column MY: ... at x [74.088, 76.088]``
     - caught

No check had to change to catch its fault. The broken chain link is found by
the chain trace before any simulation starts, so the scan enable fault was
added to show the shift simulation itself failing on chains that trace
correctly. The four-state fault damages only the layout's netlist, and the
synthesized netlist still passes (1 of 2 designs). The moved SRAM also fails
the macro halo item of the floorplan check, because its halo now covers
placed cells.

Not covered by this run: the hand-off view check, and the errors that the
flow's own scripts raise while they build the layout (macro count and port
edges at the floorplan, chain lengths at scan stitching, clock arrival after
the clock tree, unconnected supply pins after placement), which stop the flow
instead of reporting a result.
