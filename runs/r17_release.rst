Run 17: release 1.1, cut off
============================

``make release SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
37435e9 on 2026-12-24, from 09:23 UTC, with other work on the machine. It ran ``make signoff``
to the end and then started the ECO's sign-off with ``--release`` on the
same layout at about 11:03. The machine was shut down during that last
step, so its verdict and log were lost with the build folder; run 18
repeats the whole release. What ``make signoff`` gave:

- It rebuilt release 1.0 from the released RTL and scripts, and
  ``make check-base`` found its final DEF equal to the DEF of runs 13 and 14
  (SHA-256 ``bc58bf6e95cd0d5bbbc8d387855fb455d9ca8e0aa677b393df2536bb639110cb``).
- The 1.0 hand-off views passed their check, and the 1.0 configuration gave
  SIGNOFF PASS (30 checks, 13 of 13 faults, its record matched).
- The layout ECO rebuilt the run 16 layout byte for byte (final DEF SHA-256
  ``ae8204a14399d6acd28ef0632fdf63c3c037f9783f90d018230966818a65f739``).
- The ECO's hand-off views passed their check, with every port item of
  sign-off within 1 ps in fresh timer sessions of the stand-alone
  constraints.
- The ECO's configuration gave SIGNOFF PASS with ``--record`` (30 checks, 12
  of 12 faults planted on the ECO layout), and wrote the rows of
  ``vanth_stb_no_forward`` in runs/signoff.csv.
- The project checks passed on the ECO layout: scan shift through all eight
  chains of 1,362 to 1,364 flops, four-state reset on the patched netlist and
  the ECO layout, design figures, rules report, clock report, power report
  and clock layers.

.. code-block:: text

   check-base: PASS  build/final/vanth_stb.def equals the release 1.0 layout (bc58bf6e...639110cb)
   SIGNOFF PASS vanth_stb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       12 of 12 items passed, 293 s
   SIGNOFF PASS vanth_stb_no_forward: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff: both sign-off runs and the project checks passed
   release: ECO sign-off run with the release bars on 8 cores
   (the machine was shut down here; no verdict)

Every figure of the ECO's sign-off equals run 16's but the bench's simulation
time, so the before-and-after table, the worst new path and the picture of
run 16 hold for this run. The ECO counted 70 cells added (127 with the fill
that refills the gaps, within the 150 that the ECO allows), 8 removed, 12
resized and none moved, and 279 nets routed again. Worst setup at SS is
+26.9 ps in function and +4.71 ns in shift, worst hold at FF +11.6 ps in both.

The runs/signoff.csv rows that this run wrote for ``vanth_stb_no_forward``
are committed with this record, so that run 18 checks the ECO's figures
against them.

Not run in this record: the release bars (cut off, above), a full-die DRC (the deck ran on its default 51 of
252 windows) and CI, which passed on a clean clone of 92bf413 (the same
code, with the tools' notes added) in 16 minutes on four cores with the
machine shared.
