Run 24: release 2.0
===================

``make release SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on a clean
clone of commit a5cbdca on 2026-12-25, from 02:54 UTC, with an empty build
folder and the locked files beside the clone. a5cbdca holds the code of run
23 and its recorded rows of runs/signoff.csv; later commits add documents and
records only. In order:

- Synthesis and the flow rebuilt run 23's layout byte for byte (final DEF
  SHA-256
  ``181b71df68268b8e41f2a020eece00e8cd959d71171ffd47ec6adad458441e6b``),
  and the clock layer check passed.
- The hand-off views passed their check (14 views, with the spare map and
  the supply pins of the abstract held to the start layout).
- The sign-off with ``--record`` gave SIGNOFF PASS (30 checks). ``lock``
  passed (the RTL equals the locked 1.1 RTL), ``frozen`` held pins, pin
  order and outline to 1.1's, the bench passed 16 of 16 items, coverage was
  full, the mutation check caught 29 of 30 and 20 of 20 in control logic
  with the survivor known from 1.1 (rtl/stb_drain.sv line 339), and the
  faults check passed all 17 planted faults. The rows it wrote equal the
  committed rows of run 23 (no change in the clone).
- The project checks passed: scan shift through all eight chains of 1,362
  or 1,363 flops for 1,619 cycles, four-state reset on the synthesized and
  the final netlist (19 of 19 control outputs known), rules report, design
  figures (spares, distances, supply pins), clock report, power report and
  clock layers.
- The sign-off with the release bars then gave SIGNOFF PASS with nothing
  open (31 checks, ``record`` comparing all 23 items against
  runs/signoff.csv, 17 of 17 faults), and ``make release`` ended with
  status 0 at 04:50 UTC.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  faults       17 of 17 items passed, 457 s
   SIGNOFF PASS vanth_stb: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  scan shift: all 8 chains shift 1619 cycles on build/final/vanth_stb.def, lengths 1362 to 1363
   PASS  supply pins VDD: 13 shapes on M9, as in the start layout (target equal to the start layout's)
   PASS  spare distance oa21: 18.6 um Manhattan, from input185 at (2.5, 120.0) (target at most 20.0 um)
   clock report: PASS, 0 faults
   power report: PASS, 0 faults
   signoff: the sign-off run and the project checks passed
   release: sign-off run with the release bars on 12 cores
   PASS  faults       17 of 17 items passed, 522 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vanth_stb: 31 passed; not applicable: antenna, rebuilt, levels
   release: passed

The layout is run 23's, so run 23's figures and its 1.1 against 2.0 table
stand for the release (runs/r23_release_2_0.rst). CI (.ci/run with an empty
home folder and three cores) passed on a clean clone of 2fa2897, which has
the code of a5cbdca, in 19 minutes (8 passed, 0 failed).
