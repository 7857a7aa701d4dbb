Run 14: release 1.0
===================

``make release`` ran on a clean clone of commit 2238c86 on 2026-12-24, from
05:02 to 06:00 UTC. It ran ``make signoff`` (synthesis, the layout to GDS, the
hand-off views, the whole sign-off and the project's own checks) and then the
sign-off again with ``--release`` on the same layout. Both gave SIGNOFF PASS,
and the release bars left nothing open:

.. code-block:: text

   signoff: sign-off run and project checks passed
   release: sign-off run with the release bars on 8 cores
   PASS  mutants      2 of 2 items passed, 916 s
   PASS  clocks       16 of 16 items passed, 970 s
   PASS  faults       12 of 12 items passed, 160 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vanth_stb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release: passed

The mutants are caught by the design's own bench alone, as the release bars
ask. The final DEF is byte for byte that of run 13, and every figure of the
two sign-off runs equals run 13's but the bench's simulation time. The
figures therefore match the README's table, which quotes run 13:

.. list-table::
   :header-rows: 1

   * - figure
     - README (run 13)
     - run 14
   * - worst setup slack, SS
     - +81.0 ps
     - +81.0 ps
   * - worst hold slack
     - +11.7 ps
     - +11.7 ps
   * - cell area, placed cells
     - 8,691 um2, 58,315
     - 8,691 um2, 58,315
   * - static drop, worst rail
     - 0.63%
     - 0.63%
   * - workload power, TT (estimate)
     - 71.45 mW
     - 71.45 mW
   * - workload figures
     - 1,000 stores, 2,000 loads, 250 lines, 250 tag lines per 1,000 cycles,
       latency 5
     - the same

Not run in this record: a full-die DRC (the deck ran on its default 51 of
252 windows) and CI, which ran on commit 5159e2f with the same flow and bench
(run 13 record).
