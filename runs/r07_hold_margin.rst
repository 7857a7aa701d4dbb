Run 7: hold margin trial
========================

About 11,600 of the 68,506 placed cells of run 4 are hold buffers. The flow's
repair logs show where they come from: 6,323 endpoints missed hold after the
clock tree with the flow's margin of 15 ps, and the repair inserted 10,670
buffers there and 967 more after global routing. Most sit on scan inputs,
whose flop-to-flop paths carry no logic, and on the gates in front of the
macro pins.

A trial in a separate clone of commit d7d5612 lowered ``HOLD_SLACK_MARGIN``
from 15 to 10 ps and ran the flow and the timing checks
(``signoff run ... --only slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - margin 15 ps (run 4)
     - margin 10 ps (trial)
   * - endpoints repaired after the clock tree
     - 6,323
     - 3,558
   * - hold buffers inserted
     - 11,637
     - 9,197
   * - worst hold slack (corner)
     - +10.0 ps (FF)
     - +0.9 ps (TT)
   * - worst setup slack, SS
     - +84.8 ps
     - +99.7 ps

The trial passed, with 21% fewer hold buffers, but it left under 1 ps of
hold slack, so the gap between the flow's hold target and the sign-off's
result was 9.1 ps here against 5 ps in run 4. The block kept the 15 ps margin
for the time being. The buffer count stays an open item; a chain order that
follows the clock tree's leaf clusters would attack its cause. Run 12 takes
it up and derives the margin from these two gaps.
