Run 13: make signoff on the closed layout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
7641c9a, the first commit with the clock tree, macro clocking, scan order and
hold repair changes of run 12 and the power grid of run 11, on 2026-12-24
from 04:21 to 04:57 UTC (36 minutes, the flow at 8 threads and the sign-off
at ``-j 8``). It rebuilt synthesis, the layout to GDS and the hand-off views,
ran the whole sign-off with ``--record``, and then the project's own checks.
The final DEF is byte for byte the one that the run 12 trials built from the
same flow files.

.. code-block:: text

   SIGNOFF PASS vanth_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       11 of 11 items passed, 168 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  clocks       16 of 16 items passed, 1070 s
   figures: ... cell_area_um2=8691.1 wire_length_um=5.1159e+05 power_mw=71.45 period_ns=1.111 setup_slack_ns=0.080987 hold_slack_ns=0.011682 ...
   views: PASS, 13 views
   PASS  scan shift: all 8 chains shift 1619 cycles on build/final/vanth_stb.def, lengths 1362 to 1363
   clock report: PASS, 0 faults
   power report: TT 71.37 mW against sign-off's 71.45 mW (-0.11%)
   signoff: sign-off run and project checks passed

The record check is not applicable in a recording run: it wrote 21 figures to
runs/signoff.csv, which this commit takes in. The faults check planted all
eleven faults under the project's own checks, and each was caught. A twelfth,
a clock slew limit that the tree does not meet, was added afterwards under the
clock report and caught in a faults-only run on this layout (12 of 12, 201 s).
The power report has none, because it reads the activity that the same
sign-off run writes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 13
   * - worst setup slack, SS (shift)
     - +84.8 ps (+4.72 ns)
     - +81.0 ps (+4.71 ns)
   * - worst hold slack, SS / TT / FF
     - +20.9 / +12.2 / +10.0 ps
     - +23.2 / +17.9 / +11.7 ps
   * - placed cells, cell area
     - 68,506, 9,541 um2
     - 58,315, 8,691 um2
   * - SLVT share
     - 0.8%
     - 1.4%
   * - static drop, VDD / VSS
     - 0.76% / 1.12%
     - 0.63% / 0.60%
   * - workload power, leakage at TT (estimates)
     - 71.94 mW, 1.135 mW
     - 71.45 mW, 1.125 mW
   * - clock latency, clock skew, port-register skew (sign-off)
     - 251, 51.4, 38.7 ps
     - 275, 34.0, 11.9 ps
   * - router markers, DRC (51 of 252 windows)
     - 0, pass
     - 0, pass
   * - mutants caught
     - 90%
     - 96.7%

CI (``make ci``) ran on a clean clone of commit 5159e2f, which holds the same
flow and bench, and passed its seven stages in about 10 minutes with the
machine shared.
