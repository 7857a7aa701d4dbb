Run 18: release 1.1
===================

``make release SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on a clean
clone of commit 07fe192 on 2026-12-24, from 12:24 to 15:31 UTC, on a
replaced machine with an empty build folder. It repeats run 17, which a
machine shutdown cut off during its last step. It ran ``make signoff`` and
then the ECO's sign-off with ``--release`` on the same layout:

- It rebuilt release 1.0 from the released RTL and scripts, and
  ``make check-base`` found its final DEF equal to the DEF of runs 13, 14
  and 17 (SHA-256
  ``bc58bf6e95cd0d5bbbc8d387855fb455d9ca8e0aa677b393df2536bb639110cb``).
- The 1.0 hand-off views passed their check, and the 1.0 configuration gave
  SIGNOFF PASS (30 checks, 13 of 13 faults, its record matched).
- The layout ECO rebuilt the layout of runs 16 and 17 byte for byte (final
  DEF SHA-256
  ``ae8204a14399d6acd28ef0632fdf63c3c037f9783f90d018230966818a65f739``).
- The ECO's hand-off views passed their check, with every port item of
  sign-off within 1 ps in fresh timer sessions of the stand-alone
  constraints.
- The ECO's configuration gave SIGNOFF PASS with ``--record`` (30 checks,
  12 of 12 faults planted on the ECO layout). It wrote its 21 rows of
  runs/signoff.csv again, and they equal run 17's rows that the commit
  holds (no change in the clone).
- The project checks passed on the ECO layout: scan shift through all eight
  chains of 1,362 to 1,364 flops for 1,620 cycles, four-state reset on the
  patched netlist and the ECO layout, design figures, rules report, clock
  report, power report and clock layers.
- The ECO's sign-off with the release bars gave SIGNOFF PASS (31 checks, with ``record`` comparing all 23 items
  against runs/signoff.csv, and 12 of 12 faults), and
  ``make release`` ended with status 0.

.. code-block:: text

   check-base: PASS  build/final/vanth_stb.def equals the release 1.0 layout (bc58bf6e95cd0d5bbbc8d387855fb455d9ca8e0aa677b393df2536bb639110cb)
   PASS  faults       13 of 13 items passed, 403 s
   SIGNOFF PASS vanth_stb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       12 of 12 items passed, 579 s
   SIGNOFF PASS vanth_stb_no_forward: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  scan shift: all 8 chains shift 1620 cycles on build/eco/final/vanth_stb.def, lengths 1362 to 1364
   signoff: both sign-off runs and the project checks passed
   release: ECO sign-off run with the release bars on 12 cores
   PASS  faults       12 of 12 items passed, 477 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vanth_stb_no_forward: 31 passed; not applicable: antenna, rebuilt, levels
   release: passed

``record`` was not applicable in the ``--record`` run because that run
writes the rows instead of comparing them; the release bars compare them, and
passed. The release bars' mutation check left the one survivor of the
default draw that the README lists (rtl/stb_drain.sv line 339, the valid
term of the younger staging slot in the youngest-line select).

Figures of this run (sign-off reports of both configurations):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved
     -
     - 70 (127 with fill), 8, 12, 0
   * - nets routed again
     -
     - 279
   * - worst setup, SS, func / shift
     - +81.0 ps / +4.708 ns
     - +26.9 ps / +4.708 ns
   * - worst hold, FF, func and shift
     - +11.7 ps
     - +11.6 ps
   * - cell area
     - 8,691 um2
     - 8,697 um2
   * - placed cells
     - 58,315
     - 58,377
   * - workload power, TT
     - 71.45 mW
     - 71.46 mW
   * - static drop
     - 0.63%
     - 0.63%
   * - clock skew, registers / ports
     - 34.0 / 11.9 ps
     - 34.0 / 11.9 ps
   * - scan chains
     - 8 of 1,362 or 1,363 flops
     - 8 of 1,362 to 1,364 flops

These equal runs 16 and 17, so the worst new path and the picture of where
the new cells sit (runs/r16_no_forward_signoff.rst, runs/r16_eco_cells.png)
hold for this run.

Not run in this record: a full-die DRC (the deck ran on its 51 of 252
windows). CI (``.ci/run``, which runs ``make ci``) passed on a clean clone
of 0a751d5, the commit of this record, with an empty HOME and eight cores,
in about 40 minutes ("ci: 10 passed, 0 failed").
