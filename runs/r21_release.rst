Run 21: release 1.1 with the directed NF-1 case
================================================

``make release SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on a clean
clone of commit 9acabe2 on 2026-12-24, from 18:07 UTC, with an empty build
folder. 9acabe2 is run 18's release commit 07fe192 plus the patched bench's
directed case of run 20 and run records; the RTL, flow, constraints, layout
ECO and configurations are those of 07fe192. It ran ``make signoff`` and
then the ECO's sign-off with ``--release`` on the same layout:

- It rebuilt release 1.0, and ``make check-base`` found its final DEF equal
  to run 14's (SHA-256
  ``bc58bf6e95cd0d5bbbc8d387855fb455d9ca8e0aa677b393df2536bb639110cb``).
- The 1.0 hand-off views passed their check, and the 1.0 configuration gave
  SIGNOFF PASS (29 checks, 13 of 13 faults in 552 s, its record matched).
- The layout ECO rebuilt the layout of runs 16 to 18 byte for byte (final
  DEF SHA-256
  ``ae8204a14399d6acd28ef0632fdf63c3c037f9783f90d018230966818a65f739``).
- The ECO's hand-off views passed their check; the stand-alone constraints,
  read in fresh timer sessions, gave every port item of sign-off within
  0.42 ps.
- The ECO's configuration gave SIGNOFF PASS with ``--record`` (29 checks,
  12 of 12 faults in 542 s). Its bench passed all 12 runs with the new
  phase, coverage was 100% of 330 lines and 149 branches, and the mutation
  check caught 29 of 30 and 20 of 20 in control logic, with the same
  survivor as before (rtl/stb_drain.sv line 339). It wrote its 21 rows of
  runs/signoff.csv again, and they equal the committed rows (no change in
  the clone).
- The project checks passed on the ECO layout: scan shift through all eight
  chains of 1,362 to 1,364 flops for 1,620 cycles, four-state reset on the
  patched netlist and the ECO layout, design figures, rules report, clock
  report, power report and clock layers.
- The ECO's sign-off with the release bars gave SIGNOFF PASS (30 checks,
  with ``record`` comparing all 23 items against runs/signoff.csv, and 12
  of 12 faults), and ``make release`` ended with status 0 at 21:53 UTC.

``lock`` was not applicable in both configurations of this run: the clone
stood in a folder without the locked files beside it, so the check compared
nothing ("there is no ../shared/lock"). Run 18, in another folder, ran it and
passed. ``signoff lock`` in the working checkout passed on the same day
("0 of 12 locked files are missing or changed", LOCK PASS). This is why the
counts are one lower than run 18's.

.. code-block:: text

   check-base: PASS  build/final/vanth_stb.def equals the release 1.0 layout (bc58bf6e95cd0d5bbbc8d387855fb455d9ca8e0aa677b393df2536bb639110cb)
   PASS  faults       13 of 13 items passed, 552 s
   SIGNOFF PASS vanth_stb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  faults       12 of 12 items passed, 542 s
   SIGNOFF PASS vanth_stb_no_forward: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   PASS  scan shift: all 8 chains shift 1620 cycles on build/eco/final/vanth_stb.def, lengths 1362 to 1364
   signoff: both sign-off runs and the project checks passed
   release: ECO sign-off run with the release bars on 12 cores
   PASS  faults       12 of 12 items passed, 527 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vanth_stb_no_forward: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release: passed

The figures of the sign-off reports equal run 18's (the recorded rows did
not change), so the before-and-after table of runs/r18_release.rst, the
worst new path and the picture of the new cells (runs/r16_no_forward_signoff.rst,
runs/r16_eco_cells.png) hold for this run.

CI (``.ci/run``) passed on a clean clone of 9acabe2 with an empty HOME,
beside this run, with ``CI_CORES=3`` ("ci: 10 passed, 0 failed", 18:46 to
19:43 UTC). Not run: a full-die DRC (the deck ran on its 51 of 252 windows).
